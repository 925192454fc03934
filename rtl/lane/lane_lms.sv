// Sign-sign LMS: for each active, unfrozen tap the count of symbols whose error sign
// agrees with the tap's decision sign, scaled by 2^step, moves a 20-bit accumulator
// whose top nine bits are the coefficient. A ring write loads the accumulator instead.
// Each coefficient c also leaves as its four terms -c * level (3c, c, -c, -3c by decision
// code), so that the products are a plain select.
module lane_lms #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n_clk,
  input  logic               scan_en,
  input  logic               word_valid_e2,
  input  logic [TAPS*48-1:0] window,
  input  logic [TAPS-1:0]    window_active,
  input  logic [23:0]        err_sign,
  input  logic [TAPS-1:0]    freeze,
  input  logic [3:0]         step,
  input  logic [TAPS-1:0]    load,
  input  logic [8:0]         load_value,
  output logic [TAPS*9-1:0]  coefficient,
  output logic [TAPS*44-1:0] term
);

  // decision signs wait for their error signs, from c + 3 to c + 7
  localparam int WAIT = 4;

  logic [23:0] sign_delay [WAIT][TAPS];
  logic [TAPS-1:0] tag_delay [WAIT];
  logic [TAPS-1:0] update;
  logic signed [5:0] count [TAPS];
  logic [3:0]  step_limited;
  logic        lms_clk;
  logic        gate_enable;
  logic        refresh;
  logic signed [19:0] accumulator [TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      for (int k = 0; k < 24; k++) begin
        sign_delay[0][j][k] <= window[48*j + 2*k + 1];
      end
    end
    for (int s = 1; s < WAIT; s++) begin
      sign_delay[s] <= sign_delay[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      for (int s = 0; s < WAIT; s++) begin
        tag_delay[s] <= '0;
      end
    end else begin
      tag_delay[0] <= window_active & {TAPS{word_valid_e2}};
      for (int s = 1; s < WAIT; s++) begin
        tag_delay[s] <= tag_delay[s-1];
      end
    end
  end

  // count at c + 8: 2 x agreements - 24
  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      update <= '0;
    end else begin
      update <= tag_delay[WAIT-1] & ~freeze;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      logic [4:0] agree;
      agree = 5'd0;
      for (int k = 0; k < 24; k++) begin
        agree = agree + 5'(err_sign[k] ^ sign_delay[WAIT-1][j][k]);
      end
      count[j] <= 6'(signed'({1'b0, agree, 1'b0})) - 6'sd24;
    end
    step_limited <= (step > 4'd11) ? 4'd11 : step;
  end

  // accumulators at c + 9 and coefficients at c + 10, behind one clock gate
  assign gate_enable = !rst_n_clk || (|update) || (|load) || refresh;

  xtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lms_clk)
  );

  always_ff @(posedge lms_clk) begin
    if (!rst_n_clk) begin
      refresh <= 1'b0;
    end else begin
      refresh <= (|update) || (|load);
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic signed [20:0] delta;
    logic signed [20:0] total;

    logic signed [10:0] next_coefficient;

    assign delta = 21'(count[j]) <<< step_limited;
    assign total = 21'(accumulator[j]) + delta;
    assign next_coefficient = 11'(signed'(accumulator[j][19:11]));

    // A ring write wins over an update in the same cycle.
    always_ff @(posedge lms_clk) begin
      if (!rst_n_clk) begin
        accumulator[j] <= 20'sd0;
      end else if (load[j]) begin
        accumulator[j] <= {load_value, 11'd0};
      end else if (update[j]) begin
        if (total[20] != total[19]) begin
          accumulator[j] <= total[20] ? -20'sd524288 : 20'sd524287;
        end else begin
          accumulator[j] <= total[19:0];
        end
      end
    end

    always_ff @(posedge lms_clk) begin
      if (!rst_n_clk) begin
        coefficient[9*j +: 9] <= 9'd0;
        term[44*j +: 44] <= '0;
      end else begin
        coefficient[9*j +: 9] <= accumulator[j][19:11];
        term[44*j +: 11] <= next_coefficient + (next_coefficient <<< 1);
        term[44*j + 11 +: 11] <= next_coefficient;
        term[44*j + 22 +: 11] <= -next_coefficient;
        term[44*j + 33 +: 11] <= -next_coefficient - (next_coefficient <<< 1);
      end
    end
  end

endmodule
