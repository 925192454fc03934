// Correlation search on the lane's last memory, behind its own clock gate
module lane_search (
  input  logic        clk,
  input  logic        rst_n_clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  base,
  input  logic [7:0]  steps,
  input  logic [9:0]  dwell,
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic [6:0]  word_count,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [47:0] read_data,
  input  logic [23:0] err_sign,
  output logic        busy,
  output logic        done,
  output logic [3:0]  peak_valid,
  output logic [43:0] peak_delay,
  output logic [63:0] peak_value
);

  logic search_clk;
  logic gate_enable;

  assign gate_enable = !rst_n_clk || start || busy;

  xtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  // the memory is read at c + 2 and the error signs are registered at c + 7
  xtc_search_core #(
    .SHORTEST (144),
    .LATENCY  (5)
  ) u_core (
    .clk          (search_clk),
    .rst_n        (rst_n_clk),
    .start        (start),
    .base         (base),
    .steps        (steps),
    .dwell        (dwell),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_count   (word_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .error_sign   (err_sign),
    .busy         (busy),
    .done         (done),
    .peak_valid   (peak_valid),
    .peak_delay   (peak_delay),
    .peak_value   (peak_value)
  );

endmodule
