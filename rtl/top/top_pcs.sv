// Decision words to the PCS, registered two cycles after the lanes' decision registers
module top_pcs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] decision_word,
  input  logic [3:0]   dec_valid,
  output logic [191:0] pcs_data,
  output logic [3:0]   pcs_valid
);

  logic [3:0] valid_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
      pcs_valid <= '0;
    end else begin
      valid_in <= dec_valid;
      pcs_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    pcs_data <= decision_word;
  end

endmodule
