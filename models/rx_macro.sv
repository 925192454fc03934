// Receive macro model: clk_out follows refclk, and each rising edge launches the feed's
// current word 355 ps later, as the macro's timing views state
module rx_macro (
  input  logic         refclk,
  output logic         clk_out,
  output logic [767:0] smp_data,
  output logic [3:0]   smp_valid
);

  assign clk_out = refclk;

  initial begin
    smp_data = '0;
    smp_valid = '0;
  end

  always @(posedge clk_out) begin
    logic [767:0] data_next;
    logic [3:0]   valid_next;
    data_next = rx_macro_feed::data;
    valid_next = rx_macro_feed::valid;
    #0.355;
    smp_data = data_next;
    smp_valid = valid_next;
  end

endmodule
