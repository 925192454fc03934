// Reset synchronizer: assertion reaches the output after two edges, and so does release.
// In test mode the output is held released, so that scan shift and capture never see a reset
// and the raw reset input has no path around the two stages in functional mode.
module xtc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2 | test_mode;

endmodule
