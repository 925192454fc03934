// Crossbar from the eight aligned copies to the eight crosstalk tap inputs (victim v is lane v / 2, tap v mod 2)
module top_crossbar (
  input  logic [7:0][47:0] aligned,
  input  logic [7:0]       active,
  input  logic [7:0][2:0]  select,
  output logic [7:0][47:0] window,
  output logic [7:0]       window_valid
);

  for (genvar victim = 0; victim < 8; victim++) begin : g_victim
    assign window[victim] = aligned[select[victim]];
    assign window_valid[victim] = active[select[victim]];
  end

endmodule
