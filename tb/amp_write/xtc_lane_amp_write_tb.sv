`timescale 1ns/1ps

// Lane testbench for AMP writes while full-rate words flow: every word is sliced with one A
module xtc_lane_amp_write_tb;

  localparam int NODES = 1;
  localparam int RETRIES = 40;
  localparam int RETURN_TIMEOUT = 24;
  localparam int MAX_REPORTED = 20;
  localparam int MAX_CYCLES = 40000;
  localparam int RANDOM_WRITES = 80;
  localparam int RESET_VALUE = 32;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS = 30.0;
  localparam real LAUNCH_DELAY = 0.355;
  localparam real WATCHDOG_NS = 60000.0;

  // The clk side applies a write at most four edges after the ring edge that samples byte 3,
  // and a word can show it from the decision edge after that. Words that decide later than
  // this must use the new A.
  localparam int SETTLE_CYCLES = 8;

  localparam logic [7:0] ADDRESS_AMP = 8'h04;

  // clocks
  real  clk_period = 0.888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.888;
    end
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // device under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [191:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic [47:0]  dec_data;
  logic         dec_valid;
  logic [23:0]  err_sign;
  logic         err_valid;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [3:0]   scan_out;

  xtc_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .err_sign       (err_sign),
    .err_valid      (err_valid),
    .agg_data       (96'd0),
    .agg_valid      (2'b00),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // AMP values in the order written, the reset value first, each with the clk cycle in which
  // the ring edge that sampled its byte 3 fell
  int amp_value [$];
  int amp_cycle [$];

  // verdict
  int errors = 0;
  int words_checked = 0;
  int words_switched = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    int closest;
    closest = 0;
    for (int w = 2; w < amp_cycle.size(); w++) begin
      if ((closest == 0) || (amp_cycle[w] - amp_cycle[w - 1] < closest)) begin
        closest = amp_cycle[w] - amp_cycle[w - 1];
      end
    end
    if (errors == 0) begin
      $display("%0d AMP writes, the closest two %0d clk cycles apart", amp_value.size() - 1, closest);
      $display("%0d words checked, %0d of them decided with a new A inside a write's window",
               words_checked, words_switched);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("AMP write testbench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    finish_bench();
  end

  // Words are launched 355 ps after each rising edge, as the macro does.
  int           cycle = 0;
  bit           traffic = 1'b0;
  bit           launched_valid [MAX_CYCLES];
  logic [191:0] launched_data [MAX_CYCLES];
  bit           dec_seen [MAX_CYCLES];
  logic [47:0]  dec_word [MAX_CYCLES];
  bit           err_seen [MAX_CYCLES];
  logic [23:0]  err_word [MAX_CYCLES];

  always @(posedge clk) begin
    logic [191:0] samples;
    bit           valid;
    cycle = cycle + 1;
    valid = traffic;
    if (cycle >= MAX_CYCLES - 10) begin
      fail("run longer than the bench's record");
      finish_bench();
    end
    for (int part = 0; part < 6; part++) begin
      samples[32*part +: 32] = $urandom;
    end
    launched_valid[cycle] = valid;
    launched_data[cycle] = samples;
    #(LAUNCH_DELAY);
    rx_valid = valid;
    rx_data = valid ? samples : '0;
  end

  // outputs, sampled in mid cycle
  always @(negedge clk) begin
    dec_seen[cycle] = (dec_valid === 1'b1);
    dec_word[cycle] = dec_data;
    err_seen[cycle] = (err_valid === 1'b1);
    err_word[cycle] = err_sign;
    if ((cycle >= 8) && (dec_valid !== launched_valid[cycle - 6])) begin
      fail($sformatf("dec_valid is %b at cycle %0d, word launched at %0d: %b", dec_valid, cycle,
                     cycle - 6, launched_valid[cycle - 6]));
    end
    if ((cycle >= 8) && (err_valid !== launched_valid[cycle - 7])) begin
      fail($sformatf("err_valid is %b at cycle %0d, word launched at %0d: %b", err_valid, cycle,
                     cycle - 7, launched_valid[cycle - 7]));
    end
  end

  // ring collector, half a ring_clk cycle after each rising edge
  int          ring_edges = 0;
  bit          collecting = 1'b0;
  logic [31:0] assembling = '0;
  int          assembling_length = 0;
  int          assembling_edge = 0;
  logic [31:0] received [$];
  int          received_length [$];
  int          received_edge [$];

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
  end

  always @(negedge ring_clk) begin
    if (collecting) begin
      if (ring_out_valid === 1'b1) begin
        if (assembling_length == 0) begin
          assembling_edge = ring_edges;
        end
        assembling[8*assembling_length +: 8] = ring_out_data;
        assembling_length++;
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      if ((assembling_length == 4) || ((ring_out_valid !== 1'b1) && (assembling_length != 0))) begin
        received.push_back(assembling);
        received_length.push_back(assembling_length);
        received_edge.push_back(assembling_edge);
        assembling = '0;
        assembling_length = 0;
      end
    end
  end

  // Sends one frame with the accepted bit clear and waits for it to come round. Bytes change at
  // the falling edge, and byte3_cycle is the clk cycle of the rising edge that samples byte 3.
  task automatic ring_frame(input logic write, input logic [7:0] address, input logic [15:0] data,
                            output logic [31:0] frame, output int byte3_cycle, output bit returned);
    logic [31:0] sent;
    int sent_edge;
    int waited;
    sent = {data, 1'b0, address[6:0], 3'd0, write, 4'b0000};
    byte3_cycle = 0;
    for (int b = 0; b < 4; b++) begin
      @(negedge ring_clk);
      if (b == 0) begin
        sent_edge = ring_edges;
      end
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*b +: 8];
    end
    @(posedge ring_clk);
    byte3_cycle = cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while ((received.size() == 0) && (waited < RETURN_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    returned = 1'b0;
    frame = '0;
    if (received.size() == 0) begin
      fail($sformatf("frame %h did not come back", sent));
      return;
    end
    frame = received.pop_front();
    if (received_length.pop_front() != 4) begin
      fail($sformatf("frame %h came back cut short as %h", sent, frame));
      return;
    end
    if (received_edge.pop_front() - sent_edge != NODES) begin
      fail($sformatf("frame %h came back after an unexpected number of ring_clk cycles", sent));
    end
    if ((frame[7:5] !== 3'd0 - 3'(NODES)) || (frame[4:0] !== sent[4:0]) || (frame[14:8] !== sent[14:8])) begin
      fail($sformatf("frame %h came back as %h", sent, frame));
      return;
    end
    if ((frame[15] !== 1'b0) && (frame[15] !== 1'b1)) begin
      fail($sformatf("frame %h came back with the accepted bit unknown: %h", sent, frame));
      return;
    end
    returned = 1'b1;
  endtask

  // An AMP write, sent again until the node takes it. The node refuses clk registers while a
  // write crosses and until a later snapshot, so writes sent one after another are as close
  // as the ring allows.
  task automatic write_amp(input int value);
    logic [31:0] frame;
    int byte3_cycle;
    bit returned;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ring_frame(1'b1, ADDRESS_AMP, 16'(value), frame, byte3_cycle, returned);
      if (!returned) begin
        return;
      end
      if (frame[31:16] !== 16'(value)) begin
        fail($sformatf("AMP write of %0d came back with its data changed: %h", value, frame));
      end
      if (frame[15] === 1'b1) begin
        amp_value.push_back(value);
        amp_cycle.push_back(byte3_cycle);
        return;
      end
    end
    fail($sformatf("AMP write of %0d never accepted", value));
  endtask

  task automatic read_amp(output logic [15:0] value);
    logic [31:0] frame;
    int byte3_cycle;
    bit returned;
    value = 'x;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ring_frame(1'b0, ADDRESS_AMP, 16'h0000, frame, byte3_cycle, returned);
      if (!returned) begin
        return;
      end
      if (frame[15] === 1'b1) begin
        value = frame[31:16];
        return;
      end
    end
    fail("AMP read never accepted");
  endtask

  // specification arithmetic for one word and one A
  function automatic int level(input logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b10: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic void slice(input logic [191:0] samples, input int amp,
                                output logic [47:0] decision, output logic [23:0] error);
    for (int k = 0; k < 24; k++) begin
      int y;
      logic [1:0] code;
      y = 4 * int'($signed(samples[8*k +: 8]));
      if (y < -8 * amp) code = 2'b00;
      else if (y < 0) code = 2'b01;
      else if (y < 8 * amp) code = 2'b10;
      else code = 2'b11;
      decision[2*k +: 2] = code;
      error[k] = (y - 4 * amp * level(code)) < 0;
    end
  endfunction

  // first symbol of a word that differs from the arithmetic with A, for the report
  function automatic string first_difference(input logic [191:0] samples, input int amp,
                                             input logic [47:0] decision, input logic [23:0] error);
    logic [47:0] expected_decision;
    logic [23:0] expected_error;
    slice(samples, amp, expected_decision, expected_error);
    for (int k = 0; k < 24; k++) begin
      int y;
      y = 4 * int'($signed(samples[8*k +: 8]));
      if ((decision[2*k +: 2] !== expected_decision[2*k +: 2]) || (error[k] !== expected_error[k])) begin
        return $sformatf("symbol %0d with y = %0d is decided %0d with err_sign %b, where A = %0d decides %0d, e = %0d, err_sign %b",
                         k, y, level(decision[2*k +: 2]), error[k], amp, level(expected_decision[2*k +: 2]),
                         y - 4 * amp * level(expected_decision[2*k +: 2]), expected_error[k]);
      end
    end
    return "no symbol differs";
  endfunction

  // Every word must match the arithmetic with one A in both its decisions and its error signs.
  // Before a write's window that is the old value, after it the new one, and within it either,
  // but once a word has used the new value no later word goes back.
  task automatic check_words(input int first_cycle, input int last_cycle);
    int settled;
    int used;
    settled = 0;
    used = 0;
    for (int c = first_cycle; c <= last_cycle; c++) begin
      int decision_cycle;
      int possible;
      int matched;
      logic [47:0] expected_decision;
      logic [23:0] expected_error;
      string message;
      if (!launched_valid[c]) begin
        continue;
      end
      decision_cycle = c + 6;
      while ((settled + 1 < amp_value.size()) && (amp_cycle[settled + 1] + SETTLE_CYCLES <= decision_cycle)) begin
        settled++;
      end
      possible = settled;
      while ((possible + 1 < amp_value.size()) && (amp_cycle[possible + 1] < decision_cycle)) begin
        possible++;
      end
      if (used < settled) begin
        used = settled;
      end
      words_checked++;
      if (!dec_seen[decision_cycle] || !err_seen[decision_cycle + 1]) begin
        fail($sformatf("no output for the word launched at cycle %0d", c));
        continue;
      end
      matched = -1;
      for (int index = used; index <= possible; index++) begin
        slice(launched_data[c], amp_value[index], expected_decision, expected_error);
        if ((dec_word[decision_cycle] === expected_decision) && (err_word[decision_cycle + 1] === expected_error)) begin
          matched = index;
          break;
        end
      end
      if (matched < 0) begin
        message = $sformatf("word launched at cycle %0d: dec %012h err %06h fits no single A.", c,
                            dec_word[decision_cycle], err_word[decision_cycle + 1]);
        for (int index = used; index <= possible; index++) begin
          slice(launched_data[c], amp_value[index], expected_decision, expected_error);
          message = {message, $sformatf(" A = %0d gives dec %012h err %06h: %s.", amp_value[index],
                                        expected_decision, expected_error,
                                        first_difference(launched_data[c], amp_value[index],
                                                         dec_word[decision_cycle], err_word[decision_cycle + 1]))};
        end
        fail(message);
        continue;
      end
      if (matched > settled) begin
        words_switched++;
      end
      used = matched;
    end
  endtask

  // writes: 12 and 67 both ways, values at the slicer's limits, then random values
  int   sequence_values [$] = '{12, 67, 12, 40, 12, 63, 0, 255, 1, 30, 12, 67, 20, 45, 8, 60, 128, 12};
  logic [15:0] read_value;

  initial begin
    for (int w = 0; w < RANDOM_WRITES; w++) begin
      int value;
      value = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 63);
      sequence_values.push_back(value);
    end
    amp_value.push_back(RESET_VALUE);
    amp_cycle.push_back(0);
    $display("clk period %0.3f ns", clk_period);

    // both resets, then words in every cycle from the second clk edge after release on
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    traffic = 1'b1;
    repeat (4) @(posedge ring_clk);
    collecting = 1'b1;
    repeat (2) @(posedge ring_clk);

    // Half the writes follow one another as closely as the node allows, the others after a
    // random pause, so that the crossing meets the words at every phase.
    foreach (sequence_values[w]) begin
      if (w % 2 == 1) begin
        repeat ($urandom_range(0, 12)) @(posedge ring_clk);
      end
      write_amp(sequence_values[w]);
    end
    repeat (4) @(posedge ring_clk);

    @(posedge clk);
    traffic = 1'b0;
    repeat (16) @(posedge clk);

    read_amp(read_value);
    if (read_value !== 16'(amp_value[amp_value.size() - 1])) begin
      fail($sformatf("AMP reads %h after the last write of %0d", read_value, amp_value[amp_value.size() - 1]));
    end
    if (amp_value.size() - 1 != sequence_values.size()) begin
      fail($sformatf("%0d of %0d AMP writes taken", amp_value.size() - 1, sequence_values.size()));
    end

    check_words(1, cycle - 8);
    finish_bench();
  end

endmodule
