// Crosstalk search. Three memories side by side hold every lane's decision word for each common-valid
// word, and the search core correlates one victim lane's error signs with one aggressor lane's decisions.
// The rows are read at c+1 and the victim's error signs registered at c+8, seven cycles later.
module top_xsearch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [5:0]   word_pointer,
  input  logic [6:0]   fill_count,
  input  logic         write_valid,
  input  logic [5:0]   write_pointer,
  input  logic [191:0] decision_word,
  input  logic [95:0]  err_sign,
  input  logic         start,
  input  logic [1:0]   start_victim,
  input  logic [1:0]   start_aggressor,
  input  logic [7:0]   base,
  input  logic [7:0]   steps,
  input  logic [9:0]   dwell,
  output logic         busy,
  output logic         done,
  output logic [3:0]   peak_valid,
  output logic [43:0]  peak_delay,
  output logic [63:0]  peak_value
);

  logic        search_clk;
  logic [1:0]  victim;
  logic [1:0]  aggressor;
  logic [23:0] error_sign;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [2:0]  memory_read;
  logic [191:0] row;
  logic [47:0] aggressor_word;

  // The gate is open while a sweep runs and during reset, so the core takes its reset.
  xtc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || start || !rst_n),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  // victim and aggressor of the running sweep
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      victim <= 2'd0;
      aggressor <= 2'd0;
    end else if (start) begin
      victim <= start_victim;
      aggressor <= start_aggressor;
    end
  end

  always_ff @(posedge search_clk) begin
    error_sign <= err_sign[24*victim +: 24];
  end

  // search row: memory k holds row bits 64k+63:64k
  assign memory_read[0] = read_enable && (aggressor <= 2'd1);
  assign memory_read[1] = read_enable && ((aggressor == 2'd1) || (aggressor == 2'd2));
  assign memory_read[2] = read_enable && (aggressor >= 2'd2);

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    xtc_history_ram #(
      .WIDTH (64)
    ) u_ram (
      .clk   (clk),
      .wen   (write_valid),
      .waddr (write_pointer),
      .wdata (decision_word[64*memory +: 64]),
      .ren   (memory_read[memory]),
      .raddr (read_address),
      .rdata (row[64*memory +: 64])
    );
  end

  assign aggressor_word = row[48*aggressor +: 48];

  xtc_search_core #(
    .SHORTEST (264),
    .LATENCY  (7)
  ) u_core (
    .clk          (search_clk),
    .rst_n        (rst_n),
    .start        (start),
    .base         (base),
    .steps        (steps),
    .dwell        (dwell),
    .word_valid   (word_valid),
    .word_index   (word_pointer),
    .word_count   (fill_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (aggressor_word),
    .error_sign   (error_sign),
    .busy         (busy),
    .done         (done),
    .peak_valid   (peak_valid),
    .peak_delay   (peak_delay),
    .peak_value   (peak_value)
  );

endmodule
