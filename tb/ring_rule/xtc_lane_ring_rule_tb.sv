`timescale 1ns/1ps

// Lane testbench for the ring rule: a frame whose accepted bit arrives set is passed on, never taken
module xtc_lane_ring_rule_tb;

  localparam int NODES = 1;
  localparam int RETRIES = 20;
  localparam int RETURN_TIMEOUT = 24;
  localparam int MAX_REPORTED = 20;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS = 30.0;
  localparam real WATCHDOG_NS = 50000.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_AMP = 8'h04;
  // Bit 6 of the unmapped address is set, so that a node that tests the wrong bit of byte 1
  // refuses it.
  localparam logic [7:0] ADDRESS_UNMAPPED = 8'h7F;
  localparam logic [15:0] LANE_ID = 16'h584C;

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
    .rx_data        (192'd0),
    .rx_valid       (1'b0),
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

  // verdict
  int errors = 0;
  int probes = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%0d frames with the accepted bit set passed through unchanged", probes);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("ring rule testbench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    finish_bench();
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

  // Sends one frame and waits for it to come round. Bytes change at the falling edge.
  task automatic ring_frame(input logic [2:0] hop, input logic write, input logic accepted,
                            input logic [7:0] address, input logic [15:0] data,
                            output logic [31:0] sent, output logic [31:0] frame, output bit returned);
    int sent_edge;
    int waited;
    sent = {data, accepted, address[6:0], hop, write, 4'b0000};
    if (received.size() != 0) begin
      fail($sformatf("%0d frames on ring_out that nobody sent", received.size()));
      received.delete();
      received_length.delete();
      received_edge.delete();
    end
    for (int b = 0; b < 4; b++) begin
      @(negedge ring_clk);
      if (b == 0) begin
        sent_edge = ring_edges;
      end
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*b +: 8];
    end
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
    returned = 1'b1;
  endtask

  // normal accesses, sent with the bit clear and repeated until taken
  task automatic ring_access(input logic [2:0] hop, input logic write, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] value, output bit taken);
    logic [31:0] sent;
    logic [31:0] frame;
    bit          returned;
    value = '0;
    taken = 1'b0;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ring_frame(hop, write, 1'b0, address, data, sent, frame, returned);
      if (!returned) begin
        return;
      end
      if ((frame[7:5] !== hop - 3'(NODES)) || (frame[4:0] !== sent[4:0]) || (frame[14:8] !== sent[14:8])) begin
        fail($sformatf("frame %h came back as %h", sent, frame));
        return;
      end
      if (write && (frame[31:16] !== data)) begin
        fail($sformatf("write frame %h came back with its data changed: %h", sent, frame));
      end
      if (frame[15] === 1'b1) begin
        value = frame[31:16];
        taken = 1'b1;
        return;
      end
      if (frame[15] !== 1'b0) begin
        fail($sformatf("frame %h came back with the accepted bit unknown: %h", sent, frame));
        return;
      end
    end
    if (write) begin
      fail($sformatf("write of hop %0d address 0x%02h never accepted", hop, address));
    end else begin
      fail($sformatf("read of hop %0d address 0x%02h never accepted", hop, address));
    end
  endtask

  // A frame that arrives with the bit set must leave as a frame for another node does.
  task automatic send_accepted(input string name, input logic [2:0] hop, input logic write,
                               input logic [7:0] address, input logic [15:0] data);
    logic [31:0] sent;
    logic [31:0] frame;
    logic [31:0] expected;
    bit          returned;
    string       kind;
    probes++;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    ring_frame(hop, write, 1'b1, address, data, sent, frame, returned);
    expected = {data, 1'b1, address[6:0], hop - 3'(NODES), write, 4'b0000};
    if (returned && (frame !== expected)) begin
      fail($sformatf("%s: %s frame %h with the accepted bit set came back as %h, expected %h",
                     name, kind, sent, frame, expected));
    end
  endtask

  // One register of one node: a known value, a read and a write with the bit set, then the value again
  task automatic check_register(input string node, input string register, input logic [2:0] hop,
                                input logic [7:0] address, input bit writable, input logic [15:0] value);
    string       name;
    logic [15:0] read_value;
    logic [15:0] other;
    bit          taken;
    name = $sformatf("%s %s (0x%02h)", node, register, address);
    other = ~value;
    if (writable) begin
      ring_access(hop, 1'b1, address, value, read_value, taken);
    end
    ring_access(hop, 1'b0, address, 16'h0000, read_value, taken);
    if (taken && (read_value !== value)) begin
      fail($sformatf("%s reads %h before the frames with the bit set, expected %h", name, read_value, value));
    end

    // The read above shows that the node takes frames for this register now, so a node that
    // ignored the bit would take the next two.
    send_accepted(name, hop, 1'b0, address, other);
    send_accepted(name, hop, 1'b1, address, other);

    ring_access(hop, 1'b0, address, 16'h0000, read_value, taken);
    if (taken && (read_value !== value)) begin
      fail($sformatf("%s reads %h after the frames with the bit set, expected %h", name, read_value, value));
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("clk period %0.3f ns", clk_period);

    // both resets, then the first frame at the third ring edge after release
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    collecting = 1'b1;
    repeat (2) @(posedge ring_clk);

    check_register("lane", "ID", 3'd0, ADDRESS_ID, 1'b0, LANE_ID);
    check_register("lane", "SCRATCH", 3'd0, ADDRESS_SCRATCH, 1'b1, 16'h3A51);
    check_register("lane", "unmapped", 3'd0, ADDRESS_UNMAPPED, 1'b0, 16'h0000);
    check_register("lane", "AMP", 3'd0, ADDRESS_AMP, 1'b1, 16'h005A);

    repeat (8) @(posedge ring_clk);
    if (received.size() != 0) begin
      fail($sformatf("%0d frames on ring_out that nobody sent", received.size()));
    end
    finish_bench();
  end

endmodule
