// Samples that the testbench hands to the receive macro model for its next launch
package rx_macro_feed;

  logic [767:0] data = '0;
  logic [3:0]   valid = '0;

endpackage
