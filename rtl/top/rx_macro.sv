// Receive macro, black box: ports only
module rx_macro (
  input  logic         refclk,
  output logic         clk_out,
  output logic [767:0] smp_data,
  output logic [3:0]   smp_valid
);
endmodule
