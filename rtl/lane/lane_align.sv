// Tap windows: the word read for this word and the one read for the previous word,
// shifted to the tap's symbol offset; the crosstalk windows come aligned from the top.
module lane_align #(
  parameter int REFLECTION_TAPS = 4
) (
  input  logic                             clk,
  input  logic                             word_valid,
  input  logic [REFLECTION_TAPS*48-1:0]    tap_read_data,
  input  logic [REFLECTION_TAPS-1:0]       tap_active,
  input  logic [REFLECTION_TAPS*5-1:0]     tap_shift,
  input  logic [95:0]                      agg_data,
  input  logic [1:0]                       agg_valid,
  input  logic [1:0]                       xtap_enable,
  output logic [(REFLECTION_TAPS+2)*48-1:0] window,
  output logic [REFLECTION_TAPS+1:0]       window_active
);

  localparam int TAPS = REFLECTION_TAPS;

  logic [95:0] agg_data_in;
  logic [1:0]  agg_valid_in;
  logic [TAPS-1:0] active;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic [47:0] current;
    logic [47:0] previous;
    logic [95:0] both;
    logic [95:0] shifted;

    // symbol k of the window is symbol 24 + k - r of {current, previous}
    assign current = tap_read_data[48*j +: 48];
    assign both = {current, previous};
    assign shifted = both >> {tap_shift[5*j +: 5], 1'b0};

    always_ff @(posedge clk) begin
      if (word_valid) begin
        previous <= current;
      end
      window[48*j +: 48] <= shifted[47:0];
      active[j] <= tap_active[j];
    end
  end

  always_ff @(posedge clk) begin
    agg_data_in <= agg_data;
    agg_valid_in <= agg_valid;
  end

  assign window[48*TAPS +: 96] = agg_data_in;
  assign window_active = {agg_valid_in & xtap_enable, active};

endmodule
