// Decision history: word counts, the memories and the read side of the reflection
// taps. Each tap reads word m - q at its delay D = 24q + r and is active for word m only
// when its delay is in range, m >= q + 1 and the previous valid word was read at the same delay.
module lane_history #(
  parameter int REFLECTION_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n_clk,
  input  logic                         sample_valid,
  input  logic [REFLECTION_TAPS*11-1:0] tap_delay,
  input  logic [REFLECTION_TAPS-1:0]   tap_enable,
  input  logic                         decision_valid,
  input  logic [47:0]                  decision_data,
  input  logic                         search_read_enable,
  input  logic [5:0]                   search_read_address,
  output logic [5:0]                   word_index,
  output logic [6:0]                   word_count,
  output logic [REFLECTION_TAPS*48-1:0] tap_read_data,
  output logic [REFLECTION_TAPS-1:0]   tap_active,
  output logic [REFLECTION_TAPS*5-1:0] tap_shift,
  output logic [47:0]                  search_read_data
);

  localparam int TAPS = REFLECTION_TAPS;

  logic [5:0]  write_index;
  logic [6:0]  quotient [TAPS];
  logic [4:0]  shift [TAPS];
  logic        in_range [TAPS];
  logic        enabled [TAPS];
  logic [6:0]  last_quotient [TAPS];
  logic [4:0]  last_shift [TAPS];
  logic [TAPS-1:0] read_enable;
  logic [5:0]  read_address [TAPS];

  // word counts at e0; word_count stops at 127, above every q
  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      word_index <= 6'd0;
      word_count <= 7'd0;
      write_index <= 6'd0;
    end else begin
      if (sample_valid) begin
        word_index <= word_index + 6'd1;
        if (word_count != 7'd127) begin
          word_count <= word_count + 7'd1;
        end
      end
      if (decision_valid) begin
        write_index <= write_index + 6'd1;
      end
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic [10:0] delay;
    logic [6:0]  next_quotient;
    logic [1:0]  next_phase;
    logic [3:0]  pair_sum;
    logic [2:0]  pair_sum_folded;

    // D / 24 as (D / 8) / 3, with / 3 by multiplication and mod 3 from the bit pairs
    assign delay = tap_delay[11*j +: 11];
    assign next_quotient = 7'((16'(delay[10:3]) * 16'd171) >> 9);
    assign pair_sum = 4'(delay[4:3]) + 4'(delay[6:5]) + 4'(delay[8:7]) + 4'(delay[10:9]);
    assign pair_sum_folded = 3'(pair_sum[1:0]) + 3'(pair_sum[3:2]);

    always_comb begin
      case (pair_sum_folded)
        3'd1, 3'd4: next_phase = 2'd1;
        3'd2, 3'd5: next_phase = 2'd2;
        default: next_phase = 2'd0;
      endcase
    end

    // The enable is taken with the delay, so that a write of both applies to the same word.
    always_ff @(posedge clk) begin
      quotient[j] <= next_quotient;
      enabled[j] <= tap_enable[j];
      shift[j] <= 5'd24 - {next_phase, delay[2:0]};
      in_range[j] <= (delay >= 11'd144) && (delay <= 11'd1559);
    end

    always_ff @(posedge clk) begin
      if (!rst_n_clk) begin
        last_quotient[j] <= 7'd0;
        last_shift[j] <= 5'd0;
      end else if (sample_valid) begin
        last_quotient[j] <= quotient[j];
        last_shift[j] <= shift[j];
      end
    end

    // Out of range no read is issued, so a short delay never reads the address being written.
    assign read_enable[j] = sample_valid && in_range[j];
    assign read_address[j] = word_index - quotient[j][5:0];

    always_ff @(posedge clk) begin
      tap_active[j] <= enabled[j] && in_range[j] && (word_count > quotient[j])
                       && (quotient[j] == last_quotient[j]) && (shift[j] == last_shift[j]);
      tap_shift[5*j +: 5] <= shift[j];
    end

    xtc_history_ram #(
      .WIDTH (48)
    ) u_ram (
      .clk   (clk),
      .wen   (decision_valid),
      .waddr (write_index),
      .wdata (decision_data),
      .ren   (read_enable[j]),
      .raddr (read_address[j]),
      .rdata (tap_read_data[48*j +: 48])
    );
  end

  xtc_history_ram #(
    .WIDTH (48)
  ) u_search_ram (
    .clk   (clk),
    .wen   (decision_valid),
    .waddr (write_index),
    .wdata (decision_data),
    .ren   (search_read_enable),
    .raddr (search_read_address),
    .rdata (search_read_data)
  );

endmodule
