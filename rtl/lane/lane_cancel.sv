// Cancellation and slicing: per symbol y = 4x - sum of c_j * level(d_j) over the active
// taps, formed as two partial sums and a final sum, then sliced against -8A, 0 and +8A.
// Each tap's term is selected by its decision code from the four that LMS keeps ready.
// The error sign compares y with the level of its own decision.
module lane_cancel #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n_clk,
  input  logic [191:0]       sample_data,
  input  logic               sample_valid,
  input  logic [TAPS*48-1:0] window,
  input  logic [TAPS-1:0]    window_active,
  input  logic [TAPS*44-1:0] term,
  input  logic [7:0]         amp,
  output logic               word_valid_e1,
  output logic               word_valid_e2,
  output logic [47:0]        dec_data,
  output logic               dec_valid,
  output logic [23:0]        err_sign,
  output logic               err_valid
);

  localparam int FIRST_HALF = TAPS / 2;

  logic [191:0] sample_e1;
  logic [191:0] sample_e2;
  logic         word_valid_e3;
  logic         word_valid_e4;
  logic [7:0]   amp_word;
  logic [9:0]   amp_triple;

  logic signed [13:0] partial_first [24];
  logic signed [13:0] partial_second [24];
  logic signed [13:0] sum [24];
  logic [23:0]  error_next;
  logic [23:0]  error_stage;

  // word valid along the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      word_valid_e1 <= 1'b0;
      word_valid_e2 <= 1'b0;
      word_valid_e3 <= 1'b0;
      word_valid_e4 <= 1'b0;
      dec_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      word_valid_e1 <= sample_valid;
      word_valid_e2 <= word_valid_e1;
      word_valid_e3 <= word_valid_e2;
      word_valid_e4 <= word_valid_e3;
      dec_valid <= word_valid_e4;
      err_valid <= dec_valid;
    end
  end

  // AMP and its triple are taken at the same edge, so that a word's decisions and error
  // signs all use one AMP while the register changes.
  always_ff @(posedge clk) begin
    sample_e1 <= sample_data;
    sample_e2 <= sample_e1;
    amp_word <= amp;
    amp_triple <= 10'd3 * 10'(amp);
  end

  for (genvar k = 0; k < 24; k++) begin : g_symbol
    logic signed [13:0] selected [TAPS];
    logic signed [13:0] first_next;
    logic signed [13:0] second_next;
    logic [12:0] magnitude;
    logic        negative;
    logic        above_4;
    logic        above_8;
    logic        above_12;

    always_comb begin
      for (int j = 0; j < TAPS; j++) begin
        logic [1:0] code;
        code = window[48*j + 2*k +: 2];
        selected[j] = 14'sd0;
        if (window_active[j]) begin
          selected[j] = 14'(signed'(term[44*j + 11*code +: 11]));
        end
      end
    end

    always_comb begin
      first_next = 14'(signed'({sample_e2[8*k +: 8], 2'b00}));
      for (int j = 0; j < FIRST_HALF; j++) begin
        first_next = first_next + selected[j];
      end
      second_next = 14'sd0;
      for (int j = FIRST_HALF; j < TAPS; j++) begin
        second_next = second_next + selected[j];
      end
    end

    always_ff @(posedge clk) begin
      partial_first[k] <= first_next;
      partial_second[k] <= second_next;
      sum[k] <= partial_first[k] + partial_second[k];
    end

    // slicer on |y| folded by sign: |y| >= 4A reads as floor(|y| / 4) >= A
    assign negative = sum[k][13];
    assign magnitude = sum[k][12:0] ^ {13{negative}};
    assign above_4 = magnitude[12:2] >= 11'(amp_word);
    assign above_8 = magnitude[12:3] >= 10'(amp_word);
    assign above_12 = magnitude[12:2] >= 11'(amp_triple);
    assign error_next[k] = !(negative ^ (above_8 ? above_12 : above_4));

    always_ff @(posedge clk) begin
      dec_data[2*k +: 2] <= {!negative, negative ^ above_8};
    end
  end

  // error signs leave one cycle after their decisions
  always_ff @(posedge clk) begin
    error_stage <= error_next;
    err_sign <= error_stage;
  end

endmodule
