// Four-state reset check of the cluster: no control output is unknown once the resets end
module xtc_cluster_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.888;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 0.3;
  localparam real RESET_NS = 24.0;
  localparam real WATCHDOG_NS = 30000.0;

  // Edges counted from each reset's assertion and release, as the specification's Resets section
  // gives them
  localparam int CLK_QUIET_EDGES = 5;
  localparam int CLK_RELEASE_EDGES = 4;
  localparam int RING_QUIET_EDGES = 4;
  localparam int RING_RELEASE_EDGES = 2;

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int GAP_PERIOD = 61;
  localparam int NODES = 5;
  localparam int BURST = 8;
  localparam int RETRIES = 60;
  localparam int MAX_REPORTED = 20;

  localparam logic [15:0] TOP_ID = 16'h5854;
  localparam logic [15:0] LANE_ID = 16'h584C;

  logic         rx_refclk = 1'b0;
  logic         rst_n;
  logic [191:0] pcs_data;
  logic [3:0]   pcs_valid;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_out;

  xtc_cluster dut (
    .rx_refclk      (rx_refclk),
    .rst_n          (rst_n),
    .pcs_data       (pcs_data),
    .pcs_valid      (pcs_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // verdict
  int errors = 0;
  int unknown_pcs = 0;
  int unknown_ring = 0;
  int pcs_words = 0;
  int frames_accepted = 0;

  // From an all-X start pcs_valid is unknown until the reset reaches it. A run that never shows this
  // did not start from X, so it proves nothing and fails.
  bit started_unknown = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clocks
  always #(CLK_PERIOD_NS / 2.0) rx_refclk = ~rx_refclk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_bench();
  end

  // edges since each reset was asserted and released
  int clk_edges_asserted = 0;
  int clk_edges_released = -1;
  int ring_edges_asserted = 0;
  int ring_edges_released = -1;

  always @(posedge rx_refclk) begin
    clk_edges_asserted++;
    if (clk_edges_released >= 0) clk_edges_released++;
  end

  always @(posedge ring_clk) begin
    ring_edges_asserted++;
    if (ring_edges_released >= 0) ring_edges_released++;
  end

  // pcs_* checks, half a cycle after each rising edge
  always @(negedge rx_refclk) begin
    if (clk_edges_released >= CLK_RELEASE_EDGES) begin
      if ($isunknown(pcs_valid)) begin
        unknown_pcs++;
        fail($sformatf("pcs_valid is %b after the clk reset ended", pcs_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (pcs_valid[lane] === 1'b1) pcs_words++;
        if (pcs_valid[lane] === 1'b1 && $isunknown(pcs_data[48*lane +: 48])) begin
          unknown_pcs++;
          fail($sformatf("pcs_data of lane %0d is %h while its pcs_valid is high", lane, pcs_data[48*lane +: 48]));
        end
      end
    end else if (clk_edges_asserted >= CLK_QUIET_EDGES && pcs_valid !== 4'b0000) begin
      unknown_pcs++;
      fail($sformatf("pcs_valid is %b during the clk reset", pcs_valid));
    end else if ($isunknown(pcs_valid)) begin
      started_unknown = 1;
    end
  end

  // ring_out_* checks and the frame collector
  logic [31:0] returned [$];
  logic [31:0] assembling;
  int          assembled = 0;

  always @(negedge ring_clk) begin
    if (ring_edges_released >= RING_RELEASE_EDGES) begin
      if ($isunknown(ring_out_valid)) begin
        unknown_ring++;
        fail($sformatf("ring_out_valid is %b after the ring reset ended", ring_out_valid));
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        unknown_ring++;
        fail($sformatf("ring_out_data is %b while ring_out_valid is high", ring_out_data));
      end
    end else if (ring_edges_asserted >= RING_QUIET_EDGES && ring_out_valid !== 1'b0) begin
      unknown_ring++;
      fail($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
    end

    if (ring_out_valid === 1'b1) begin
      assembling[8*assembled +: 8] = ring_out_data;
      assembled++;
      if (assembled == 4) begin
        returned.push_back(assembling);
        assembled = 0;
      end
    end else begin
      assembled = 0;
    end
  end

  // Samples for the macro model. Data is unknown while valid is low, which the lanes must not take.
  bit traffic = 0;
  int traffic_cycle = 0;

  always @(negedge rx_refclk) begin
    if (traffic && (traffic_cycle % GAP_PERIOD) != GAP_PERIOD - 1) begin
      for (int byte_index = 0; byte_index < 96; byte_index++) begin
        rx_macro_feed::data[8*byte_index +: 8] = 8'($urandom);
      end
      rx_macro_feed::valid = 4'b1111;
    end else begin
      rx_macro_feed::data = 'x;
      rx_macro_feed::valid = 4'b0000;
    end
    if (traffic) traffic_cycle++;
  end

  // ring host
  function automatic logic [31:0] frame(input int hop, input logic write, input logic [6:0] address,
                                        input logic [15:0] data);
    return {data, 1'b0, address, 3'(hop), write, 4'b0000};
  endfunction

  // Sends frames back to back and sends again each one that comes back refused.
  task automatic ring_burst(input logic [31:0] frames [$]);
    logic [31:0] waiting [$];
    logic [31:0] sent [$];
    logic [31:0] back;
    int          tries;
    waiting = frames;
    tries = 0;
    while (waiting.size() != 0) begin
      if (tries == RETRIES) begin
        fail($sformatf("%0d frames never accepted, the first %h", waiting.size(), waiting[0]));
        return;
      end
      tries++;
      returned.delete();
      foreach (waiting[index]) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = waiting[index][8*byte_index +: 8];
        end
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      repeat (NODES + 2) @(negedge ring_clk);
      if (returned.size() != waiting.size()) begin
        fail($sformatf("%0d frames sent, %0d came back", waiting.size(), returned.size()));
        return;
      end
      sent = waiting;
      waiting.delete();
      foreach (sent[index]) begin
        back = returned[index];
        if (back[15] !== 1'b1) begin
          waiting.push_back(sent[index]);
          continue;
        end
        frames_accepted++;
        if (sent[index][14:8] == 7'h00 && !sent[index][4]) begin
          if (back[31:16] !== (sent[index][7:5] == 3'd0 ? TOP_ID : LANE_ID)) begin
            fail($sformatf("ID read as %h by frame %h", back[31:16], sent[index]));
          end
        end
      end
      repeat (4) @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(input int hop, input logic [6:0] address, input logic [15:0] data);
    logic [31:0] frames [$];
    frames.push_back(frame(hop, 1'b1, address, data));
    ring_burst(frames);
  endtask

  // Every mapped register of every node, in bursts
  task automatic read_all();
    logic [31:0] frames [$];
    logic [6:0]  top_addresses [$] = '{7'h00, 7'h01, 7'h02, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16,
                                      7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F, 7'h20,
                                      7'h21, 7'h22, 7'h23, 7'h24, 7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C, 7'h2D,
                                      7'h2E, 7'h2F};
    logic [6:0]  lane_addresses [$] = '{7'h00, 7'h01, 7'h04, 7'h05, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15,
                                       7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h20, 7'h21, 7'h22, 7'h23,
                                       7'h24, 7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C, 7'h2D, 7'h2E, 7'h2F};
    logic [6:0]  addresses [$];
    for (int node = 0; node < NODES; node++) begin
      frames.delete();
      addresses = (node == 0) ? top_addresses : lane_addresses;
      foreach (addresses[index]) begin
        frames.push_back(frame(node, 1'b0, addresses[index], 16'h0000));
        if (frames.size() == BURST) begin
          ring_burst(frames);
          frames.delete();
        end
      end
      if (frames.size() != 0) ring_burst(frames);
    end
  endtask

  task automatic finish_bench();
    if (!started_unknown) fail("pcs_valid was never unknown in reset, so the run did not start from X");
    $display("%0.1f ns: %0d pcs words, %0d frames accepted; unknown samples: pcs %0d, ring %0d", $realtime,
             pcs_words, frames_accepted, unknown_pcs, unknown_ring);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("XCHECK FAIL");
      $error("four-state reset check failed");
    end
    $finish;
  endtask

  // sequence
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    rx_macro_feed::data = 'x;
    rx_macro_feed::valid = 4'b0000;

    // both resets at their minimum length from an unknown state
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clk_edges_released = 0;
    ring_edges_released = 0;

    // idle words, with the first frames right after the ring reset ends
    wait (ring_edges_released >= RING_RELEASE_EDGES);
    begin
      logic [31:0] frames [$];
      for (int node = 0; node < NODES; node++) frames.push_back(frame(node, 1'b0, 7'h00, 16'h0000));
      ring_burst(frames);
    end
    ring_write(0, 7'h01, 16'hA5C3);
    read_all();

    // Taps, a crosstalk copy and both searches run while the memories still hold unknown words.
    ring_write(1, 7'h10, 16'h8000 | 16'd144);
    ring_write(1, 7'h18, 16'h0040);
    ring_write(0, 7'h10, 16'h8000 | 16'd264);
    ring_write(0, 7'h1A, 16'h0000);
    ring_write(2, 7'h14, 16'h8000);
    ring_write(1, 7'h21, 16'd144);
    ring_write(1, 7'h22, 16'd2);
    ring_write(1, 7'h20, 16'h0001);
    ring_write(0, 7'h21, 16'd264);
    ring_write(0, 7'h22, 16'd1);
    ring_write(0, 7'h20, 16'h0005);
    while (clk_edges_released < CLK_RELEASE_EDGES + IDLE_CYCLES) @(posedge rx_refclk);

    // traffic, and every register read again while it runs
    traffic = 1;
    while (traffic_cycle < TRAFFIC_CYCLES) @(posedge rx_refclk);
    read_all();
    finish_bench();
  end

endmodule
