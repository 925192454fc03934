// Cluster testbench: feeds the receive macro model and the register ring, checks pcs_* and register reads
module xtc_cluster_tb;

  localparam int LANES = 4;
  localparam int NODES = 5;
  localparam longint unsigned RING_LATENCY = 64'(NODES);
  localparam longint unsigned SLOTS = 32;
  localparam longint unsigned OUTPUT_LATENCY = 8;
  localparam longint unsigned RESET_RELEASE_EDGES = 4;
  localparam int MAX_LINES = 4096;
  localparam int MAX_RING = 1024;
  localparam int FRAME_QUEUE = 64;
  localparam int RETRIES = 200;
  localparam int RETURN_TIMEOUT = 100;
  localparam int MAX_REPORTED = 20;
  localparam real RESET_NS = 24.0;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_AMP = 8'h04;
  localparam logic [7:0] REG_LMS_CTRL = 8'h05;
  localparam logic [7:0] REG_TAP_CTRL = 8'h10;
  localparam logic [7:0] REG_XTAP_CTRL = 8'h14;
  localparam logic [7:0] REG_COEF = 8'h18;
  localparam logic [7:0] REG_XCOEF = 8'h1C;
  localparam logic [7:0] REG_SEARCH_BASE = 8'h21;
  localparam logic [7:0] REG_SEARCH_STEPS = 8'h22;
  localparam logic [7:0] REG_SEARCH_DWELL = 8'h23;
  localparam logic [7:0] REG_SEARCH_STATUS = 8'h24;
  localparam logic [7:0] REG_SEARCH_CTRL = 8'h20;
  localparam logic [7:0] REG_PEAK_DELAY = 8'h28;
  localparam logic [7:0] REG_PEAK_VALUE = 8'h29;
  localparam logic [7:0] REG_COPY_CTRL = 8'h10;
  localparam logic [7:0] REG_XBAR_SEL = 8'h18;
  localparam logic [7:0] REG_XS_CTRL = 8'h20;
  localparam logic [7:0] REG_UNMAPPED = 8'h3F;
  localparam logic [7:0] REG_TOP_UNMAPPED = 8'h26;
  localparam logic [15:0] TOP_ID = 16'h5854;
  localparam logic [15:0] LANE_ID = 16'h584C;

  typedef enum logic [1:0] {ABSENT, REQUIRED, OPTIONAL} presence_t;
  typedef enum logic [1:0] {FEED_IDLE, FEED_CASE, FEED_CLEAN} feed_mode_t;

  // cluster ports
  logic         rx_refclk;
  logic         rst_n;
  logic [191:0] pcs_data;
  logic [3:0]   pcs_valid;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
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
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // error count and verdict
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("cluster testbench failed");
    end
    $finish;
  endtask

  // clocks
  real period_ns = 0.888;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  initial begin
    rx_refclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever #(period_ns / 2.0) rx_refclk = ~rx_refclk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The scan clock toggles only while test_mode is high.
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (test_mode) scan_clk = ~scan_clk;
    end
  end

  // The ring host follows the clock that the ring runs on, which is scan_clk in test mode.
  logic scan_host = 1'b0;
  wire  host_clk = scan_host ? scan_clk : ring_clk;

  always @(posedge host_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_time = $realtime;
  end

  // case files
  logic [31:0]  case_meta [8];
  logic [771:0] case_samples [MAX_LINES];
  logic [71:0]  expect_file [MAX_LINES];
  logic [47:0]  expect_words [LANES][MAX_LINES];
  logic [31:0]  case_ring [MAX_RING];
  logic [31:0]  case_regs [MAX_RING];
  int           case_lines = 0;
  int           case_writes = 0;
  int           case_reads = 0;
  int           expected_count [LANES];
  logic [31:0]  case_flags = '0;
  string        case_name = "";

  // what the feed launches at the coming edge, and what each lane must show for it
  feed_mode_t   feed_mode = FEED_IDLE;
  int           case_line = 0;
  int           word_index [LANES];
  presence_t    plan_presence [LANES];
  logic [47:0]  plan_word [LANES][2];
  logic [7:0]   lane_amp [LANES][2];
  logic         clean_probes = 1'b0;
  logic         steady_samples = 1'b0;
  logic         valid_may_differ = 1'b0;

  // expectations by launch edge
  presence_t    slot_presence [SLOTS][LANES];
  logic [47:0]  slot_word [SLOTS][LANES][2];
  longint unsigned clk_resume_edge = 0;
  longint unsigned optional_from = NEVER;
  longint unsigned optional_until = 0;
  longint unsigned drop_from = NEVER;
  longint unsigned drop_until = 0;
  longint unsigned checks_from = NEVER;

  // output statistics
  longint unsigned words_total [LANES];
  longint unsigned first_word_edge [LANES];
  longint unsigned last_word_edge [LANES];
  longint unsigned count_from_edge = 0;

  // ring host state
  logic [7:0]   send_bytes [16];
  logic [31:0]  received_frame [FRAME_QUEUE];
  int           received_length [FRAME_QUEUE];
  int           received_head = 0;
  int           received_tail = 0;
  longint unsigned received_edge [FRAME_QUEUE];
  longint unsigned sent_edge [4];
  logic [31:0]  assembling = '0;
  int           assembling_length = 0;
  longint unsigned assembling_edge = 0;
  longint unsigned ring_quiet_from = NEVER;
  longint unsigned ring_quiet_until = 0;
  longint unsigned ring_checks_from = NEVER;
  logic         ring_broken = 1'b0;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      expected_count[lane] = 0;
      word_index[lane] = 0;
      plan_presence[lane] = ABSENT;
      plan_word[lane][0] = '0;
      plan_word[lane][1] = '0;
      lane_amp[lane][0] = 8'd32;
      lane_amp[lane][1] = 8'd32;
      words_total[lane] = 0;
      first_word_edge[lane] = 0;
      last_word_edge[lane] = 0;
    end
    for (int slot = 0; slot < int'(SLOTS); slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_presence[slot][lane] = ABSENT;
        slot_word[slot][lane][0] = '0;
        slot_word[slot][lane][1] = '0;
      end
    end
    for (int i = 0; i < 16; i++) send_bytes[i] = '0;
    for (int i = 0; i < FRAME_QUEUE; i++) begin
      received_frame[i] = '0;
      received_length[i] = 0;
      received_edge[i] = 0;
    end
    for (int i = 0; i < 4; i++) sent_edge[i] = 0;
  end

  // slicer with no active tap, as the specification defines it
  function automatic logic [47:0] slice_word(input logic [191:0] samples, input logic [7:0] amp);
    logic [47:0] word;
    int y;
    int threshold;
    threshold = 8 * int'(amp);
    for (int k = 0; k < 24; k++) begin
      y = 4 * int'($signed(samples[8*k +: 8]));
      if (y < -threshold) word[2*k +: 2] = 2'b00;
      else if (y < 0) word[2*k +: 2] = 2'b01;
      else if (y < threshold) word[2*k +: 2] = 2'b10;
      else word[2*k +: 2] = 2'b11;
    end
    return word;
  endfunction

  // PAM4 levels at 32 sample units with a little noise. Probes sit between the
  // outer thresholds of AMP 32 to 56, so they show which amplitude a lane uses.
  // Steady samples are all +32, which AMP 32 slices as +1 with an error of exactly 0.
  function automatic logic [7:0] clean_sample();
    int value;
    if (steady_samples) return 8'd32;
    if (clean_probes && $urandom_range(3, 0) == 0) begin
      value = 72 + 16 * int'($urandom_range(2, 0));
      if ($urandom_range(1, 0) == 1) value = -value;
    end else begin
      value = 32 * (2 * int'($urandom_range(3, 0)) - 3) + int'($urandom_range(24, 0)) - 12;
    end
    return value[7:0];
  endfunction

  // feed
  function automatic void feed_idle();
    rx_macro_feed::valid = '0;
    rx_macro_feed::data = '0;
    for (int lane = 0; lane < LANES; lane++) plan_presence[lane] = ABSENT;
  endfunction

  function automatic void feed_case_line();
    logic [771:0] line;
    if (case_line >= case_lines) begin
      feed_idle();
      return;
    end
    line = case_samples[case_line];
    rx_macro_feed::valid = line[771:768];
    rx_macro_feed::data = line[767:0];
    for (int lane = 0; lane < LANES; lane++) begin
      plan_presence[lane] = ABSENT;
      if (line[768 + lane]) begin
        if (word_index[lane] < expected_count[lane]) begin
          plan_presence[lane] = REQUIRED;
          plan_word[lane][0] = expect_words[lane][word_index[lane]];
          plan_word[lane][1] = expect_words[lane][word_index[lane]];
        end else begin
          fail($sformatf("%s: line %0d is valid on lane %0d beyond its %0d expected words",
                         case_name, case_line, lane, expected_count[lane]));
        end
        word_index[lane]++;
      end
    end
    case_line++;
  endfunction

  function automatic void feed_clean_word();
    logic [767:0] data;
    for (int i = 0; i < 96; i++) data[8*i +: 8] = clean_sample();
    rx_macro_feed::valid = 4'hF;
    rx_macro_feed::data = data;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_presence[lane] = REQUIRED;
      plan_word[lane][0] = slice_word(data[192*lane +: 192], lane_amp[lane][0]);
      plan_word[lane][1] = slice_word(data[192*lane +: 192], lane_amp[lane][1]);
    end
  endfunction

  // The model reads the feed at the rising edge, so the feed changes on the falling edge.
  always @(negedge rx_refclk) begin
    case (feed_mode)
      FEED_CASE: feed_case_line();
      FEED_CLEAN: feed_clean_word();
      default: feed_idle();
    endcase
  end

  // record the launch of every edge
  realtime launch_time = 0.0;

  always @(posedge rx_refclk) begin
    logic [3:0] launched;
    int slot;
    cycle = cycle + 1;
    clk_edge_time = $realtime;
    slot = int'(cycle % SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      slot_presence[slot][lane] = (cycle < clk_resume_edge) ? ABSENT : plan_presence[lane];
      slot_word[slot][lane][0] = plan_word[lane][0];
      slot_word[slot][lane][1] = plan_word[lane][1];
    end
    launched = rx_macro_feed::valid;
    if (launched != 4'h0) launch_time = $realtime;
    assert (valid_may_differ || launched == 4'h0 || launched == 4'hF)
    else fail($sformatf("smp_valid bits differ (%b) at edge %0d", launched, cycle));
  end

  // check pcs_* against the word launched OUTPUT_LATENCY edges earlier
  function automatic void check_outputs(input longint unsigned edge_index);
    longint unsigned launch;
    int slot;
    presence_t presence;
    logic [47:0] seen;
    if (edge_index <= OUTPUT_LATENCY) return;
    launch = edge_index - OUTPUT_LATENCY;
    slot = int'(launch % SLOTS);
    if ($isunknown(pcs_valid)) begin
      fail($sformatf("pcs_valid is unknown (%b) at edge %0d", pcs_valid, edge_index));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      presence = slot_presence[slot][lane];
      if (edge_index >= optional_from && edge_index <= optional_until && presence == REQUIRED) begin
        presence = OPTIONAL;
      end
      if (edge_index >= drop_from && edge_index <= drop_until) begin
        presence = ABSENT;
      end
      seen = pcs_data[48*lane +: 48];
      if (pcs_valid[lane] === 1'b1) begin
        if (last_word_edge[lane] < count_from_edge) first_word_edge[lane] = edge_index;
        last_word_edge[lane] = edge_index;
        words_total[lane]++;
        if (presence == ABSENT) begin
          fail($sformatf("lane %0d: pcs word at edge %0d, but no word was taken at edge %0d",
                         lane, edge_index, launch));
        end else if (seen !== slot_word[slot][lane][0] && seen !== slot_word[slot][lane][1]) begin
          fail($sformatf("lane %0d: word launched at edge %0d decided %h, expected %h",
                         lane, launch, seen, slot_word[slot][lane][0]));
        end
      end else if (presence == REQUIRED) begin
        fail($sformatf("lane %0d: no pcs word at edge %0d for the word launched at edge %0d",
                       lane, edge_index, launch));
      end
    end
  endfunction

  always @(negedge rx_refclk) begin
    if (cycle >= checks_from && !test_mode) check_outputs(cycle);
  end

  // In test mode every register runs on scan_clk, so the outputs move only at its rising edge.
  logic scan_watch = 1'b0;

  always @(pcs_data or pcs_valid or ring_out_data or ring_out_valid) begin
    if (scan_watch && scan_clk !== 1'b1) begin
      fail("an output moved while scan_clk was low in test mode");
    end
  end

  // ring collector: four bytes in a row make a frame, a shorter run is a cut frame
  function automatic void push_frame();
    if (received_tail - received_head >= FRAME_QUEUE) begin
      fail("ring frame queue overflow");
    end else begin
      received_frame[received_tail % FRAME_QUEUE] = assembling;
      received_length[received_tail % FRAME_QUEUE] = assembling_length;
      received_edge[received_tail % FRAME_QUEUE] = assembling_edge;
      received_tail++;
    end
    assembling = '0;
    assembling_length = 0;
  endfunction

  always @(negedge host_clk) begin
    if (ring_cycle >= ring_checks_from) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_until && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high during ring reset (ring edge %0d)", ring_cycle));
      end
      if (ring_out_valid === 1'b1) begin
        if (assembling_length == 0) assembling_edge = ring_cycle;
        assembling[8*assembling_length +: 8] = ring_out_data;
        assembling_length++;
        if (assembling_length == 4) push_frame();
      end else if (assembling_length != 0) begin
        push_frame();
      end
    end
  end

  // waiting
  task automatic wait_clk(input int count);
    repeat (count) @(posedge rx_refclk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // Waits on the counter itself, so it returns at the target edge after the count has moved.
  task automatic wait_ring_edge(input longint unsigned target);
    while (ring_cycle < target) @(ring_cycle);
  endtask

  task automatic wait_case_line(input int line);
    while (case_line < line && feed_mode == FEED_CASE) @(posedge rx_refclk);
  endtask

  // Moves on until the present instant lies at least 0.1 ns from the rising edges of both clocks.
  task automatic clear_of_edges();
    realtime clk_phase;
    realtime ring_phase;
    clk_phase = $realtime - clk_edge_time;
    ring_phase = $realtime - ring_edge_time;
    while (clk_phase < 0.1 || clk_phase > period_ns - 0.1 ||
           ring_phase < 0.1 || ring_phase > RING_PERIOD_NS - 0.1) begin
      #0.05;
      clk_phase = $realtime - clk_edge_time;
      ring_phase = $realtime - ring_edge_time;
    end
  endtask

  // Resets. In the cluster rst_n passes the top's synchronizer and then the
  // lane's, four flip-flops in all, so the registers first see an assertion at
  // the fifth rising edge after it. A word in flight may still reach pcs_* up
  // to the fourth edge, and none after.
  task automatic assert_clk_reset();
    longint unsigned last_edge;
    last_edge = cycle;
    rst_n = 1'b0;
    clk_resume_edge = NEVER;
    optional_from = last_edge + 1;
    optional_until = last_edge + 4;
    drop_from = last_edge + 5;
    drop_until = last_edge + OUTPUT_LATENCY;
    if (checks_from == NEVER) checks_from = last_edge + 5;
  endtask

  // The lanes leave reset at the fourth rising edge after the release, so the
  // word launched at that edge is the first one taken.
  task automatic release_clk_reset();
    rst_n = 1'b1;
    clk_resume_edge = cycle + RESET_RELEASE_EDGES;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_quiet_from = ring_cycle + 4;
    ring_quiet_until = NEVER;
    if (ring_checks_from == NEVER) ring_checks_from = ring_cycle + 4;
  endtask

  // returns the ring edge at which the synchronized reset ends
  task automatic release_ring_reset(output longint unsigned end_edge);
    ring_rst_n = 1'b1;
    end_edge = ring_cycle + 2;
    ring_quiet_until = end_edge;
  endtask

  task automatic pulse_both_resets(output longint unsigned ring_end_edge);
    clear_of_edges();
    assert_clk_reset();
    assert_ring_reset();
    #(RESET_NS);
    release_clk_reset();
    release_ring_reset(ring_end_edge);
  endtask

  // ring host
  function automatic logic [31:0] make_frame(input int hop, input logic write, input logic [7:0] address,
                                             input logic [15:0] data, input logic accepted = 1'b0);
    logic [2:0] hop_field;
    hop_field = hop[2:0];
    return {data, accepted, address[6:0], hop_field, write, 4'b0000};
  endfunction

  // Byte 0 of each frame in the burst notes the edge count at which it is driven.
  task automatic ring_send(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge host_clk);
      if (i % 4 == 0) sent_edge[i / 4] = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = send_bytes[i];
    end
    @(negedge host_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic load_frame(input int position, input logic [31:0] frame);
    for (int i = 0; i < 4; i++) send_bytes[position + i] = frame[8*i +: 8];
  endtask

  function automatic int frames_waiting();
    return received_tail - received_head;
  endfunction

  task automatic flush_frames();
    received_head = received_tail;
  endtask

  task automatic ring_receive(output logic [31:0] frame, output int length, output longint unsigned arrival);
    int waited;
    waited = 0;
    while (frames_waiting() == 0 && waited < RETURN_TIMEOUT) begin
      @(negedge host_clk);
      waited++;
    end
    if (frames_waiting() == 0) begin
      frame = '0;
      length = 0;
      arrival = NEVER;
    end else begin
      frame = received_frame[received_head % FRAME_QUEUE];
      length = received_length[received_head % FRAME_QUEUE];
      arrival = received_edge[received_head % FRAME_QUEUE];
      received_head++;
    end
  endtask

  // One register stage a node, so byte 0 leaves five ring_clk cycles after it entered.
  function automatic void check_latency(input logic [31:0] sent, input int index, input longint unsigned arrival);
    if (arrival != NEVER && arrival - sent_edge[index] != RING_LATENCY) begin
      fail($sformatf("frame %h came back after %0d ring_clk cycles, expected %0d", sent,
                     arrival - sent_edge[index], RING_LATENCY));
    end
  endfunction

  // A frame comes back with the hop count less one for each of the five nodes.
  function automatic void check_returned(input logic [31:0] sent, input logic [31:0] returned, input int length);
    logic [2:0] hop_back;
    hop_back = sent[7:5] - 3'(NODES);
    if (length != 4) begin
      fail($sformatf("frame %h came back with %0d bytes", sent, length));
    end else if (returned[7:5] !== hop_back || returned[4] !== sent[4] || returned[3:0] !== 4'b0000 ||
                 returned[14:8] !== sent[14:8] || (sent[15] && returned[15] !== 1'b1)) begin
      fail($sformatf("frame %h came back as %h", sent, returned));
    end else if ((sent[4] || !returned[15]) && returned[31:16] !== sent[31:16]) begin
      fail($sformatf("frame %h came back with its data changed: %h", sent, returned));
    end
  endfunction

  task automatic ring_access(input int hop, input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic accepted, output logic [15:0] read_data);
    logic [31:0] frame;
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    accepted = 1'b0;
    read_data = '0;
    if (frames_waiting() != 0) begin
      fail($sformatf("%0d unexplained frames on ring_out", frames_waiting()));
      flush_frames();
    end
    frame = make_frame(hop, write, address, data);
    load_frame(0, frame);
    ring_send(4);
    ring_receive(returned, length, arrival);
    if (length == 0) begin
      fail($sformatf("frame %h did not come back", frame));
      ring_broken = 1'b1;
      return;
    end
    check_returned(frame, returned, length);
    check_latency(frame, 0, arrival);
    accepted = returned[15];
    read_data = returned[31:16];
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic accepted;
    logic [15:0] unused;
    for (int attempt = 0; attempt < RETRIES && !ring_broken; attempt++) begin
      ring_access(hop, 1'b1, address, data, accepted, unused);
      if (accepted) return;
    end
    fail($sformatf("write of %h to hop %0d address 0x%02h never accepted", data, hop, address));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic accepted;
    data = '0;
    for (int attempt = 0; attempt < RETRIES && !ring_broken; attempt++) begin
      ring_access(hop, 1'b0, address, 16'h0000, accepted, data);
      if (accepted) return;
    end
    fail($sformatf("read of hop %0d address 0x%02h never accepted", hop, address));
  endtask

  task automatic ring_check(input int hop, input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] data;
    ring_read(hop, address, data);
    if (data !== expected) begin
      fail($sformatf("hop %0d address 0x%02h reads %h, expected %h", hop, address, data, expected));
    end
  endtask

  task automatic ring_expect_refused(input int hop, input logic write, input logic [7:0] address,
                                     input logic [15:0] data);
    logic accepted;
    logic [15:0] unused;
    ring_access(hop, write, address, data, accepted, unused);
    if (accepted !== 1'b0) begin
      fail($sformatf("%s of hop %0d address 0x%02h accepted, expected refused",
                     write ? "write" : "read", hop, address));
    end
  endtask

  task automatic ring_expect_taken(input int hop, input logic write, input logic [7:0] address,
                                   input logic [15:0] data);
    logic accepted;
    logic [15:0] unused;
    ring_access(hop, write, address, data, accepted, unused);
    if (accepted !== 1'b1) begin
      fail($sformatf("%s of hop %0d address 0x%02h refused, expected taken at once",
                     write ? "write" : "read", hop, address));
    end
  endtask

  // Bits that a configuration register reads back, or 0 where the value is
  // not a plain copy of the last write (IDs, starts, status, coefficients).
  function automatic logic [15:0] config_mask(input int hop, input logic [7:0] address);
    if (hop == 0) begin
      if (address >= REG_COPY_CTRL && address < REG_COPY_CTRL + 8) return 16'h87FF;
      if (address >= REG_XBAR_SEL && address < REG_XBAR_SEL + 8) return 16'h0007;
      if (address == REG_XS_CTRL) return 16'h003C;
    end else begin
      if (address == REG_AMP) return 16'h00FF;
      if (address == REG_LMS_CTRL) return 16'h03FF;
      if (address >= REG_TAP_CTRL && address < REG_TAP_CTRL + 4) return 16'h87FF;
      if (address >= REG_XTAP_CTRL && address < REG_XTAP_CTRL + 2) return 16'h8000;
    end
    if (address == REG_SEARCH_BASE) return 16'h07F8;
    if (address == REG_SEARCH_STEPS) return 16'h00FF;
    if (address == REG_SEARCH_DWELL) return 16'h03FF;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] reset_value(input int hop, input logic [7:0] address);
    if (hop != 0 && address == REG_AMP) return 16'd32;
    if (hop != 0 && address == REG_LMS_CTRL) return 16'h0004;
    return 16'h0000;
  endfunction

  // Reads every configuration register that the case wrote, expecting the
  // last value written, or the reset value when cleared is set.
  task automatic check_case_config(input logic cleared);
    logic [15:0] mask;
    logic later;
    int hop;
    for (int i = 0; i < case_writes; i++) begin
      hop = int'(case_ring[i][31:24]);
      mask = config_mask(hop, case_ring[i][23:16]);
      later = 1'b0;
      for (int j = i + 1; j < case_writes; j++) begin
        if (case_ring[j][31:16] == case_ring[i][31:16]) later = 1'b1;
      end
      if (mask != 0 && !later) begin
        ring_check(hop, case_ring[i][23:16],
                   cleared ? reset_value(hop, case_ring[i][23:16]) : (case_ring[i][15:0] & mask));
      end
    end
  endtask

  // cases
  task automatic load_case(input string name);
    string directory;
    logic [771:0] line_mark;
    logic [71:0] word_mark;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    line_mark = '1;
    word_mark = '1;
    for (int i = 0; i < 8; i++) case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "meta.hex"}, case_meta);
    if (case_meta[0] == 32'hFFFF_FFFF || case_meta[7] == 32'hFFFF_FFFF) begin
      fail($sformatf("%s: meta.hex missing or short", name));
      finish_bench();
    end
    case_lines = int'(case_meta[0]);
    case_writes = int'(case_meta[1]);
    case_reads = int'(case_meta[2]);
    case_flags = case_meta[7];
    if (case_lines < 1 || case_lines > MAX_LINES || case_writes > MAX_RING || case_reads > MAX_RING) begin
      fail($sformatf("%s: sizes in meta.hex out of range", name));
      finish_bench();
    end
    if (case_flags[0]) begin
      fail($sformatf("%s is a lane case", name));
      finish_bench();
    end

    for (int i = 0; i < MAX_LINES; i++) case_samples[i] = line_mark;
    $readmemh({directory, "samples.hex"}, case_samples);
    if (case_samples[case_lines - 1] == line_mark) begin
      fail($sformatf("%s: samples.hex missing or shorter than %0d lines", name, case_lines));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      expected_count[lane] = int'(case_meta[3 + lane]);
      if (expected_count[lane] > MAX_LINES) begin
        fail($sformatf("%s: %0d words expected on lane %0d", name, expected_count[lane], lane));
        finish_bench();
      end
      for (int i = 0; i < MAX_LINES; i++) expect_file[i] = word_mark;
      if (expected_count[lane] > 0) begin
        $readmemh($sformatf("%sexpect_lane%0d.hex", directory, lane), expect_file);
        if (expect_file[expected_count[lane] - 1] == word_mark) begin
          fail($sformatf("%s: expect_lane%0d.hex missing or short", name, lane));
        end
      end
      for (int i = 0; i < MAX_LINES; i++) expect_words[lane][i] = expect_file[i][47:0];
    end

    for (int i = 0; i < MAX_RING; i++) begin
      case_ring[i] = 32'hFFFF_FFFF;
      case_regs[i] = 32'hFFFF_FFFF;
    end
    if (case_writes > 0) begin
      $readmemh({directory, "ring.hex"}, case_ring);
      if (case_ring[case_writes - 1] == 32'hFFFF_FFFF) fail($sformatf("%s: ring.hex missing or short", name));
    end
    if (case_reads > 0) begin
      $readmemh({directory, "regs.hex"}, case_regs);
      if (case_regs[case_reads - 1] == 32'hFFFF_FFFF) fail($sformatf("%s: regs.hex missing or short", name));
    end
    for (int i = 0; i < case_writes; i++) begin
      if (int'(case_ring[i][31:24]) > NODES - 1 || case_ring[i][23] !== 1'b0) begin
        fail($sformatf("%s: ring.hex line %0d has hop %0d and address 0x%02h", name, i, case_ring[i][31:24],
                       case_ring[i][23:16]));
      end
    end
  endtask

  // Both resets, the case's writes, quiet, then one line a cycle from line 0.
  task automatic start_case(input string name);
    longint unsigned ring_end_edge;
    load_case(name);
    valid_may_differ = case_flags[1];
    pulse_both_resets(ring_end_edge);
    wait_ring_edge(ring_end_edge + 1);
    flush_frames();
    ring_broken = 1'b0;
    for (int i = 0; i < case_writes; i++) begin
      ring_write(int'(case_ring[i][31:24]), case_ring[i][23:16], case_ring[i][15:0]);
    end
    wait_ring(64);
    @(posedge rx_refclk);
    for (int lane = 0; lane < LANES; lane++) word_index[lane] = 0;
    count_from_edge = cycle + 1;
    case_line = 0;
    feed_mode = FEED_CASE;
  endtask

  task automatic wait_case_end();
    int waited;
    waited = 0;
    while (case_line < case_lines && waited < case_lines + 64) begin
      @(posedge rx_refclk);
      waited++;
    end
    if (case_line < case_lines) fail($sformatf("%s: feed stalled at line %0d", case_name, case_line));
    feed_mode = FEED_IDLE;
  endtask

  // After the last line: two status snapshots, then the reads of regs.hex.
  task automatic finish_case();
    logic [15:0] data;
    wait_case_end();
    wait_clk(64);
    wait_ring(16);
    for (int i = 0; i < case_reads; i++) begin
      ring_read(int'(case_regs[i][31:24]), case_regs[i][23:16], data);
      if (data !== case_regs[i][15:0]) begin
        fail($sformatf("%s: hop %0d address 0x%02h reads %h, the model expects %h", case_name,
                       case_regs[i][31:24], case_regs[i][23:16], data, case_regs[i][15:0]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_index[lane] != expected_count[lane]) begin
        fail($sformatf("%s: lane %0d has %0d valid lines and %0d expected words", case_name, lane,
                       word_index[lane], expected_count[lane]));
      end
    end
    $display("%s: %0d lines, %0d writes, %0d reads checked", case_name, case_lines, case_writes, case_reads);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case();
  endtask

  // clean traffic with known amplitudes
  task automatic start_clean(input logic probes);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_amp[lane][0] = 8'd32;
      lane_amp[lane][1] = 8'd32;
    end
    clean_probes = probes;
    valid_may_differ = 1'b0;
    @(posedge rx_refclk);
    feed_mode = FEED_CLEAN;
  endtask

  task automatic stop_traffic();
    @(posedge rx_refclk);
    feed_mode = FEED_IDLE;
    wait_clk(2 * int'(OUTPUT_LATENCY));
  endtask

  // exactly count clean words, then quiet
  task automatic feed_words(input int count);
    @(posedge rx_refclk);
    feed_mode = FEED_CLEAN;
    repeat (count) @(posedge rx_refclk);
    feed_mode = FEED_IDLE;
  endtask

  // runs
  task automatic run_workload();
    longint unsigned span;
    longint unsigned words;
    int rate;
    int lowest;
    longint unsigned base [LANES];
    start_case("cl_workload");
    for (int lane = 0; lane < LANES; lane++) base[lane] = words_total[lane];
    finish_case();
    lowest = 24;
    for (int lane = 0; lane < LANES; lane++) begin
      words = words_total[lane] - base[lane];
      span = last_word_edge[lane] - first_word_edge[lane] + 1;
      rate = (words == 0 || last_word_edge[lane] < count_from_edge) ? 0 : int'((24 * words) / span);
      $display("lane %0d: %0d words in %0d cycles", lane, words, span);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE lane_symbols_per_cycle %0d", lowest);
  endtask

  task automatic run_xsearch();
    for (int aggressor = 0; aggressor < LANES; aggressor++) begin
      run_case($sformatf("cl_xsearch_a%0d", aggressor));
    end
  endtask

  task automatic run_mismatch();
    run_case("cl_mismatch");
    ring_write(0, REG_STATUS, 16'h0001);
    wait_ring(16);
    ring_check(0, REG_STATUS, 16'h0000);
  endtask

  // A ring reset in mid-traffic leaves the datapath running, so every
  // decision still matches the model. A frame sent during the reset is lost,
  // and the first frame after it ends is taken.
  task automatic ring_reset_in_traffic();
    longint unsigned start_edge;
    longint unsigned end_edge;
    clear_of_edges();
    assert_ring_reset();
    start_edge = ring_cycle;
    fork
      begin
        #(RESET_NS);
        release_ring_reset(end_edge);
      end
      begin
        wait_ring_edge(start_edge + 3);
        load_frame(0, make_frame(0, 1'b1, REG_SCRATCH, 16'h1234));
        ring_send(4);
      end
    join
    wait_ring_edge(end_edge);
    ring_expect_taken(0, 1'b1, REG_SCRATCH, 16'hA5C3);
    ring_check(0, REG_SCRATCH, 16'hA5C3);
    ring_check(0, REG_ID, TOP_ID);
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_SCRATCH, 16'h0000);
    check_case_config(1'b0);
  endtask

  // A clk reset in mid-traffic clears the configuration, so the words after it
  // are sliced with AMP 32 and no tap. The ring refuses a clk register during
  // the reset and takes a ring register.
  task automatic clk_reset_in_traffic();
    longint unsigned start_edge;
    clear_of_edges();
    assert_clk_reset();
    start_edge = ring_cycle;
    fork
      begin
        #(RESET_NS);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_amp[lane][0] = 8'd32;
          lane_amp[lane][1] = 8'd32;
        end
        clean_probes = 1'b0;
        feed_mode = FEED_CLEAN;
        release_clk_reset();
      end
      begin
        wait_ring_edge(start_edge + 3);
        ring_expect_refused(0, 1'b0, REG_COPY_CTRL, 16'h0000);
      end
    join
    ring_expect_taken(2, 1'b1, REG_SCRATCH, 16'h0F0F);
    ring_check(2, REG_SCRATCH, 16'h0F0F);
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_AMP, 16'd32);
    check_case_config(1'b1);
    ring_check(0, REG_STATUS, 16'h0000);
  endtask

  task automatic both_resets_in_traffic();
    longint unsigned end_edge;
    pulse_both_resets(end_edge);
    wait_ring_edge(end_edge);
    ring_expect_taken(0, 1'b1, REG_SCRATCH, 16'h5AA5);
    ring_check(0, REG_SCRATCH, 16'h5AA5);
    ring_check(2, REG_SCRATCH, 16'h0000);
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_AMP, 16'd32);
    ring_check(0, REG_STATUS, 16'h0000);
  endtask

  task automatic run_reset();
    start_case("cl_loops_full");
    wait_case_line(case_lines / 3);
    ring_reset_in_traffic();
    finish_case();

    start_case("cl_loops_full");
    wait_case_line(case_lines / 3);
    clk_reset_in_traffic();
    wait_clk(100);
    both_resets_in_traffic();
    wait_clk(100);
    stop_traffic();
  endtask

  task automatic run_ring();
    longint unsigned end_edge;
    logic [15:0] data;
    logic [7:0] address;
    int hop;

    pulse_both_resets(end_edge);
    wait_ring_edge(end_edge + 1);
    flush_frames();

    // identity, scratch and reset values
    ring_check(0, REG_ID, TOP_ID);
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_ID, LANE_ID);
    for (int node = 0; node < NODES; node++) ring_write(node, REG_SCRATCH, 16'h1111 * 16'(node + 1));
    for (int node = 0; node < NODES; node++) ring_check(node, REG_SCRATCH, 16'h1111 * 16'(node + 1));
    ring_check(0, REG_STATUS, 16'h0000);
    ring_check(0, REG_COPY_CTRL + 3, 16'h0000);
    ring_check(1, REG_AMP, 16'd32);
    ring_check(1, REG_LMS_CTRL, 16'h0004);
    ring_check(2, REG_TAP_CTRL + 1, 16'h0000);
    ring_check(3, REG_SEARCH_STATUS, 16'h0000);

    // field widths
    ring_write(3, REG_TAP_CTRL, 16'hFFFF);
    ring_check(3, REG_TAP_CTRL, 16'h87FF);
    ring_write(4, REG_AMP, 16'hFF28);
    ring_check(4, REG_AMP, 16'h0028);
    ring_write(4, REG_LMS_CTRL, 16'hFFFF);
    ring_check(4, REG_LMS_CTRL, 16'h03FF);
    ring_write(1, REG_XTAP_CTRL + 1, 16'hFFFF);
    ring_check(1, REG_XTAP_CTRL + 1, 16'h8000);
    ring_write(1, REG_TAP_CTRL + 3, 16'h7FFF);
    ring_check(1, REG_TAP_CTRL + 3, 16'h07FF);
    ring_check(1, REG_XTAP_CTRL, 16'h0000);
    ring_write(2, REG_SEARCH_BASE, 16'hFFFF);
    ring_check(2, REG_SEARCH_BASE, 16'h07F8);
    ring_write(2, REG_SEARCH_DWELL, 16'hFFFF);
    ring_check(2, REG_SEARCH_DWELL, 16'h03FF);
    ring_write(0, REG_COPY_CTRL + 7, 16'h7FFF);
    ring_check(0, REG_COPY_CTRL + 7, 16'h07FF);
    ring_write(0, REG_XBAR_SEL + 5, 16'hFFFF);
    ring_check(0, REG_XBAR_SEL + 5, 16'h0007);
    ring_write(0, REG_XS_CTRL, 16'hFFFE);
    ring_check(0, REG_XS_CTRL, 16'h003C);

    // coefficients read back sign-extended from 9 bits; no valid word, so no update
    ring_write(1, REG_COEF, 16'h01F0);
    ring_write(3, REG_XCOEF + 1, 16'hFE55);
    ring_write(4, REG_COEF + 3, 16'h0100);
    wait_ring(32);
    ring_check(1, REG_COEF, 16'hFFF0);
    ring_check(3, REG_XCOEF + 1, 16'h0055);
    ring_check(4, REG_COEF + 3, 16'hFF00);
    ring_check(4, REG_XCOEF, 16'h0000);

    // A read right behind an accepted write is refused until the new value
    // shows, so the first read taken never returns the old one.
    for (int i = 0; i < 6; i++) begin
      ring_write(i % 4 + 1, REG_TAP_CTRL + 8'(i % 4), 16'h8100 + 16'(i));
      ring_check(i % 4 + 1, REG_TAP_CTRL + 8'(i % 4), 16'h8100 + 16'(i));
      ring_write(0, REG_COPY_CTRL + 8'(i), 16'h0200 + 16'(i));
      ring_check(0, REG_COPY_CTRL + 8'(i), 16'h0200 + 16'(i));
    end
    for (int i = 0; i < 6; i++) ring_write(i % 4 + 1, REG_TAP_CTRL + 8'(i % 4), 16'h0000);

    // unmapped address taken, reads 0, keeps nothing; a frame for no node is not taken
    ring_expect_taken(2, 1'b1, REG_UNMAPPED, 16'hBEEF);
    ring_check(2, REG_UNMAPPED, 16'h0000);
    ring_expect_refused(6, 1'b0, REG_ID, 16'h0000);
    send_preset_frame(make_frame(6, 1'b0, REG_ID, 16'h1357, 1'b1));

    // two ring-register writes back to back, then two reads
    load_frame(0, make_frame(0, 1'b1, REG_SCRATCH, 16'hC001));
    load_frame(4, make_frame(4, 1'b1, REG_SCRATCH, 16'hC004));
    ring_send(8);
    expect_back_to_back(make_frame(0, 1'b1, REG_SCRATCH, 16'hC001), 1'b1,
                        make_frame(4, 1'b1, REG_SCRATCH, 16'hC004), 1'b1);
    load_frame(0, make_frame(0, 1'b0, REG_SCRATCH, 16'h0000));
    load_frame(4, make_frame(4, 1'b0, REG_ID, 16'h0000));
    ring_send(8);
    expect_back_to_back_reads(16'hC001, LANE_ID);
    ring_check(4, REG_SCRATCH, 16'hC004);

    // a second clk write right behind a first is refused, and taken on retry
    load_frame(0, make_frame(2, 1'b1, REG_AMP, 16'd40));
    load_frame(4, make_frame(2, 1'b1, REG_LMS_CTRL, 16'h0005));
    ring_send(8);
    expect_back_to_back(make_frame(2, 1'b1, REG_AMP, 16'd40), 1'b1,
                        make_frame(2, 1'b1, REG_LMS_CTRL, 16'h0005), 1'b0);
    ring_write(2, REG_LMS_CTRL, 16'h0005);
    ring_check(2, REG_AMP, 16'd40);
    ring_check(2, REG_LMS_CTRL, 16'h0005);

    // a read right behind a clk write to the same node is refused as well
    load_frame(0, make_frame(3, 1'b1, REG_AMP, 16'd48));
    load_frame(4, make_frame(3, 1'b0, REG_AMP, 16'h0000));
    ring_send(8);
    expect_back_to_back(make_frame(3, 1'b1, REG_AMP, 16'd48), 1'b1,
                        make_frame(3, 1'b0, REG_AMP, 16'h0000), 1'b0);
    ring_check(3, REG_AMP, 16'd48);

    // clk domain in reset: its registers are refused, ring registers are taken
    clear_of_edges();
    assert_clk_reset();
    wait_ring(4);
    ring_expect_refused(1, 1'b1, REG_AMP, 16'd56);
    ring_expect_refused(1, 1'b0, REG_AMP, 16'h0000);
    ring_expect_refused(0, 1'b0, REG_STATUS, 16'h0000);
    ring_expect_refused(0, 1'b1, REG_COPY_CTRL, 16'h8200);
    ring_expect_refused(0, 1'b0, REG_PEAK_DELAY, 16'h0000);
    ring_expect_refused(0, 1'b0, REG_PEAK_VALUE + 8'd6, 16'h0000);
    ring_expect_taken(1, 1'b1, REG_SCRATCH, 16'h7E57);
    ring_expect_taken(0, 1'b0, REG_ID, 16'h0000);
    ring_expect_taken(0, 1'b0, REG_UNMAPPED, 16'h0000);
    ring_expect_taken(0, 1'b1, REG_TOP_UNMAPPED, 16'h1234);
    reads_after_clk_reset(0, REG_COPY_CTRL, 16'h0000, 0);
    ring_check(1, REG_AMP, 16'd32);
    ring_check(2, REG_AMP, 16'd32);
    ring_check(1, REG_SCRATCH, 16'h7E57);
    ring_check(0, REG_SCRATCH, 16'hC001);
    ring_check(0, REG_TOP_UNMAPPED, 16'h0000);

    // the same with the reads starting one to three ring cycles later, then twice on a lane
    for (int delay = 1; delay < 6; delay++) begin
      hop = (delay < 4) ? 0 : 3;
      address = (hop == 0) ? REG_COPY_CTRL : REG_AMP;
      ring_write(hop, address, (hop == 0) ? 16'h0200 : 16'd48);
      clear_of_edges();
      assert_clk_reset();
      #(RESET_NS);
      reads_after_clk_reset(hop, address, reset_value(hop, address), delay % 4);
    end

    // frames cut short are passed on and not acted on
    send_cut_frame(make_frame(0, 1'b1, REG_SCRATCH, 16'hDEAD), 3);
    send_cut_frame(make_frame(3, 1'b1, REG_AMP, 16'd44), 3);
    send_cut_frame(make_frame(1, 1'b1, REG_SCRATCH, 16'hDEAD), 2);
    send_cut_frame(make_frame(4, 1'b1, REG_SCRATCH, 16'hDEAD), 1);
    ring_check(0, REG_SCRATCH, 16'hC001);
    ring_check(3, REG_AMP, 16'd32);
    ring_check(1, REG_SCRATCH, 16'h7E57);
    ring_check(4, REG_SCRATCH, 16'hC004);

    // each lane slices with its own AMP
    for (int lane = 0; lane < LANES; lane++) ring_write(lane + 1, REG_AMP, 16'd32 + 16'd8 * 16'(lane));
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_AMP, 16'd32 + 16'd8 * 16'(lane));
    start_clean(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_amp[lane][0] = 8'd32 + 8'd8 * 8'(lane);
      lane_amp[lane][1] = 8'd32 + 8'd8 * 8'(lane);
    end
    wait_clk(200);

    // A frozen tap with coefficient 0 adds nothing, so the slicer checks still hold.
    ring_write(4, REG_COEF, 16'h0000);
    ring_write(4, REG_LMS_CTRL, 16'h001B);
    ring_write(4, REG_TAP_CTRL, 16'h8090);
    wait_clk(300);
    ring_check(4, REG_COEF, 16'h0000);

    // searches over random symbols: four distinct peaks in range, in order of magnitude
    ring_write(2, REG_SEARCH_BASE, 16'd144);
    ring_write(2, REG_SEARCH_STEPS, 16'd2);
    ring_write(2, REG_SEARCH_DWELL, 16'd15);
    ring_write(2, REG_SEARCH_CTRL, 16'h0001);
    ring_write(0, REG_SEARCH_BASE, 16'd264);
    ring_write(0, REG_SEARCH_STEPS, 16'd2);
    ring_write(0, REG_SEARCH_DWELL, 16'd15);
    ring_write(0, REG_XS_CTRL, 16'h0025);
    wait_ring(48);
    check_peaks(2, 144, 2, 16);
    check_peaks(0, 264, 2, 16);
    ring_check(0, REG_XS_CTRL, 16'h0024);

    // a restart clears the peaks and runs with the settings written meanwhile
    ring_write(2, REG_SEARCH_STEPS, 16'd177);
    ring_write(2, REG_SEARCH_DWELL, 16'd7);
    ring_write(2, REG_SEARCH_CTRL, 16'h0001);
    wait_ring(80);
    ring_check(2, REG_SEARCH_STATUS, 16'h0001);
    ring_read(2, REG_PEAK_DELAY, data);
    if (data[15] !== 1'b1) fail("lane 1 search: no peak after 40 groups");
    ring_write(2, REG_SEARCH_DWELL, 16'd1023);
    ring_write(2, REG_SEARCH_CTRL, 16'h0001);
    wait_ring(24);
    ring_check(2, REG_SEARCH_STATUS, 16'h0001);
    ring_check(2, REG_PEAK_DELAY, 16'h0000);
    stop_traffic();
  endtask

  // Reads sent one after another from the end of a clk reset on. The node
  // refuses them until its first snapshot after the reset, and every read that
  // it takes shows the reset value.
  task automatic reads_after_clk_reset(input int hop, input logic [7:0] address, input logic [15:0] cleared,
                                       input int delay);
    logic [31:0] frame;
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    @(posedge ring_clk);
    clear_of_edges();
    release_clk_reset();
    wait_ring(delay);
    frame = make_frame(hop, 1'b0, address, 16'h0000);
    for (int i = 0; i < 4; i++) load_frame(4 * i, frame);
    ring_send(16);
    for (int i = 0; i < 4; i++) begin
      ring_receive(returned, length, arrival);
      check_returned(frame, returned, length);
      check_latency(frame, i, arrival);
      if (length == 4 && returned[15] === 1'b1 && returned[31:16] !== cleared) begin
        fail($sformatf("read %0d of hop %0d address 0x%02h from the end of a clk reset shows %h, reset value %h",
                       i, hop, address, returned[31:16], cleared));
      end
    end
    ring_check(hop, address, cleared);
  endtask

  task automatic check_peaks(input int hop, input int base, input int steps, input int dwell);
    logic [15:0] delay [4];
    logic [15:0] value;
    int magnitude;
    int previous;
    ring_check(hop, REG_SEARCH_STATUS, 16'h0002);
    previous = 24 * dwell;
    for (int k = 0; k < 4; k++) begin
      ring_read(hop, REG_PEAK_DELAY + 8'(2 * k), delay[k]);
      ring_read(hop, REG_PEAK_VALUE + 8'(2 * k), value);
      magnitude = int'($signed(value));
      if (magnitude < 0) magnitude = -magnitude;
      if (delay[k][15] !== 1'b1 || int'(delay[k][10:0]) < base || int'(delay[k][10:0]) >= base + 8 * steps ||
          delay[k][14:11] !== 4'h0) begin
        fail($sformatf("hop %0d peak %0d: delay register %h outside %0d to %0d", hop, k, delay[k],
                       base, base + 8 * steps - 1));
      end
      if (magnitude > previous) begin
        fail($sformatf("hop %0d peak %0d: value %0d above the entry before it", hop, k, $signed(value)));
      end
      for (int j = 0; j < k; j++) begin
        if (delay[j] === delay[k]) fail($sformatf("hop %0d: peaks %0d and %0d share delay %h", hop, j, k, delay[k]));
      end
      previous = magnitude;
    end
  endtask

  task automatic expect_back_to_back(input logic [31:0] first, input logic first_taken,
                                     input logic [31:0] second, input logic second_taken);
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    ring_receive(returned, length, arrival);
    check_returned(first, returned, length);
    check_latency(first, 0, arrival);
    if (length == 4 && returned[15] !== first_taken) begin
      fail($sformatf("first of two frames %h: accepted bit %b, expected %b", first, returned[15], first_taken));
    end
    ring_receive(returned, length, arrival);
    check_returned(second, returned, length);
    check_latency(second, 1, arrival);
    if (length == 4 && returned[15] !== second_taken) begin
      fail($sformatf("second of two frames %h: accepted bit %b, expected %b", second, returned[15], second_taken));
    end
  endtask

  task automatic expect_back_to_back_reads(input logic [15:0] first_data, input logic [15:0] second_data);
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    ring_receive(returned, length, arrival);
    if (length != 4 || returned[15] !== 1'b1 || returned[31:16] !== first_data) begin
      fail($sformatf("first of two reads came back as %h (%0d bytes)", returned, length));
    end
    check_latency(returned, 0, arrival);
    ring_receive(returned, length, arrival);
    if (length != 4 || returned[15] !== 1'b1 || returned[31:16] !== second_data) begin
      fail($sformatf("second of two reads came back as %h (%0d bytes)", returned, length));
    end
    check_latency(returned, 1, arrival);
  endtask

  // A frame that arrives accepted leaves accepted, with its data untouched.
  task automatic send_preset_frame(input logic [31:0] frame);
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    load_frame(0, frame);
    ring_send(4);
    ring_receive(returned, length, arrival);
    check_returned(frame, returned, length);
    check_latency(frame, 0, arrival);
    if (length == 4 && returned[31:16] !== frame[31:16]) begin
      fail($sformatf("frame %h that nobody takes came back as %h", frame, returned));
    end
  endtask

  task automatic send_cut_frame(input logic [31:0] frame, input int count);
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    load_frame(0, frame);
    ring_send(count);
    ring_receive(returned, length, arrival);
    if (length != count) begin
      fail($sformatf("frame %h cut after %0d bytes came back with %0d", frame, count, length));
    end
    check_latency(frame, 0, arrival);
  endtask

  // outcomes of the crossing run, by reset domain (0 ring, 1 clk)
  int crossing_applied [2] = '{0, 0};
  int crossing_dropped [2] = '{0, 0};

  // Resets during a write crossing: the write to lane 0's AMP is either
  // applied or dropped, and the value read back afterwards is the one that the
  // lane slices with.
  task automatic crossing_point(input logic clk_domain, input real offset_ns, inout logic [7:0] current);
    logic [7:0] target;
    logic [15:0] data;
    longint unsigned end_edge;
    target = (current == 8'd40) ? 8'd48 : 8'd40;
    lane_amp[0][0] = current;
    lane_amp[0][1] = target;
    load_frame(0, make_frame(1, 1'b1, REG_AMP, 16'(target)));
    fork
      ring_send(4);
      begin
        #(offset_ns);
        clear_of_edges();
        if (clk_domain) begin
          assert_clk_reset();
          lane_amp[0][0] = 8'd32;
          #(RESET_NS);
          release_clk_reset();
        end else begin
          assert_ring_reset();
          #(RESET_NS);
          release_ring_reset(end_edge);
        end
      end
    join
    wait_ring(int'(RING_LATENCY) + 2);
    flush_frames();
    ring_read(1, REG_AMP, data);
    if (data[7:0] !== lane_amp[0][0] && data[7:0] !== target) begin
      fail($sformatf("%s reset %0.1f ns into a write: AMP reads %0d, expected %0d or %0d",
                     clk_domain ? "clk" : "ring", offset_ns, data, lane_amp[0][0], target));
    end
    if (data[7:0] === target) crossing_applied[clk_domain]++;
    else crossing_dropped[clk_domain]++;
    lane_amp[0][0] = data[7:0];
    lane_amp[0][1] = data[7:0];
    current = data[7:0];
    wait_clk(40);
  endtask

  task automatic run_crossing();
    longint unsigned end_edge;
    logic [7:0] current;
    pulse_both_resets(end_edge);
    wait_ring_edge(end_edge + 1);
    flush_frames();
    start_clean(1'b1);
    current = 8'd32;
    for (int step = 0; step < 48; step++) crossing_point(1'b0, real'(step), current);
    for (int step = 0; step < 48; step++) crossing_point(1'b1, real'(step), current);
    stop_traffic();
    $display("ring reset into a write: applied %0d, dropped %0d", crossing_applied[0], crossing_dropped[0]);
    $display("clk reset into a write: written value %0d, reset value %0d", crossing_applied[1], crossing_dropped[1]);
  endtask

  // One steady word through a tap at 144 UI with coefficient 0 counts +24, so
  // the accumulator grows by 24 x 2**step, with steps above 11 taken as 11.
  function automatic logic [15:0] coefficient_after_word(input int step);
    longint accumulator;
    accumulator = 64'sd24 <<< ((step > 11) ? 11 : step);
    if (accumulator > 524287) accumulator = 524287;
    return 16'(accumulator >>> 11);
  endfunction

  task automatic run_lms();
    int steps [3] = '{10, 15, 9};
    longint unsigned end_edge;
    pulse_both_resets(end_edge);
    wait_ring_edge(end_edge + 1);
    flush_frames();
    for (int lane = 0; lane < LANES; lane++) ring_write(lane + 1, REG_TAP_CTRL, 16'h8000 | 16'd144);

    // Words 0 to 6 fill the tap's history, and word 7 is its first active word.
    steady_samples = 1'b1;
    feed_words(8);
    wait_clk(20);

    // one update at each step
    foreach (steps[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane + 1, REG_LMS_CTRL, 16'(steps[i]));
        ring_write(lane + 1, REG_COEF, 16'h0000);
      end
      feed_words(1);
      wait_clk(20);
      for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_COEF, coefficient_after_word(steps[i]));
    end

    // A ring reset alone leaves the coefficients and the configuration as they
    // are. Each lane has taken an odd number of clk-domain writes here, so a clk
    // half of the write crossing that missed the reset would apply the last
    // COEF write again.
    clear_of_edges();
    assert_ring_reset();
    #(RESET_NS);
    release_ring_reset(end_edge);
    wait_ring_edge(end_edge + 1);
    flush_frames();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_check(lane + 1, REG_COEF, coefficient_after_word(steps[2]));
      ring_check(lane + 1, REG_LMS_CTRL, 16'(steps[2]));
      ring_check(lane + 1, REG_TAP_CTRL, 16'h8090);
    end

    // The next word has an error of minus the coefficient, which takes it back to 0.
    feed_words(1);
    wait_clk(20);
    for (int lane = 0; lane < LANES; lane++) ring_check(lane + 1, REG_COEF, 16'h0000);

    // reads of a coefficient while it moves, in each of the four ring phases
    for (int lane = 0; lane < LANES; lane++) begin
      for (int phase = 0; phase < 4; phase++) snapshot_burst(lane, phase, coefficient_after_word(steps[2]));
    end
    steady_samples = 1'b0;
  endtask

  // A read shows the clk side as one capture saw it, more than 3 and at most 9
  // ring_clk cycles before its node samples the address byte. A younger value
  // means that the holding registers moved while the ring side copied them.
  localparam real SNAPSHOT_YOUNGEST_NS = 3.0 * RING_PERIOD_NS;
  localparam real SNAPSHOT_OLDEST_NS = 9.0 * RING_PERIOD_NS;
  localparam int BURST_READS = 40;
  localparam int BURST_SPACING = 47;
  localparam int BURST_WORDS = 14;

  realtime burst_take [BURST_READS];
  realtime change_time [BURST_WORDS];
  logic [15:0] change_value [BURST_WORDS];
  int changes = 0;
  logic [15:0] value_before_burst = '0;

  // value of the coefficient register just before the given instant
  function automatic logic [15:0] coefficient_at(input realtime instant);
    logic [15:0] value;
    value = value_before_burst;
    for (int i = 0; i < changes; i++) begin
      if (change_time[i] < instant) value = change_value[i];
    end
    return value;
  endfunction

  // whether some capture instant that the specification allows held this value
  function automatic logic snapshot_allows(input realtime take, input logic [15:0] data);
    realtime oldest;
    realtime youngest;
    oldest = take - SNAPSHOT_OLDEST_NS;
    youngest = take - SNAPSHOT_YOUNGEST_NS;
    if (data === coefficient_at(oldest)) return 1'b1;
    for (int i = 0; i < changes; i++) begin
      if (change_time[i] >= oldest && change_time[i] < youngest && data === change_value[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read frames back to back, one every 4 ring_clk cycles. Node hop samples
  // the address byte hop + 2 edges after byte 0 is driven.
  task automatic send_read_burst(input int hop, input logic [7:0] address);
    logic [31:0] frame;
    frame = make_frame(hop, 1'b0, address, 16'h0000);
    for (int i = 0; i < 4 * BURST_READS; i++) begin
      @(negedge host_clk);
      if (i % 4 == 0) burst_take[i / 4] = ring_edge_time + real'(hop + 2) * RING_PERIOD_NS;
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * (i % 4) +: 8];
    end
    @(negedge host_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // One steady word every BURST_SPACING cycles toggles the lanes' first
  // coefficient between 0 and its one-word value at edge c + 10, while a burst
  // reads it from one lane. The spacing is longer than the oldest allowed age,
  // so a read has at most two values to choose from, and it moves the change
  // across the phases of the snapshot.
  task automatic snapshot_burst(input int lane, input int phase, input logic [15:0] stepped);
    logic [31:0] frame;
    logic [31:0] returned;
    int length;
    longint unsigned arrival;
    logic [15:0] value;
    int near;
    value_before_burst = '0;
    changes = 0;
    near = 0;
    frame = make_frame(lane + 1, 1'b0, REG_COEF, 16'h0000);
    flush_frames();
    while (ring_cycle % 4 != longint'(phase)) @(posedge host_clk);
    fork
      send_read_burst(lane + 1, REG_COEF);
      begin
        wait_clk(20);
        value = '0;
        for (int word = 0; word < BURST_WORDS; word++) begin
          feed_words(1);
          #(period_ns / 4.0);
          value = (value == 16'h0000) ? stepped : 16'h0000;
          change_time[word] = launch_time + 10.0 * period_ns;
          change_value[word] = value;
          changes++;
          wait_clk(BURST_SPACING - 2);
        end
      end
    join
    for (int i = 0; i < BURST_READS; i++) begin
      ring_receive(returned, length, arrival);
      check_returned(frame, returned, length);
      if (length != 4 || returned[15] !== 1'b1) begin
        fail($sformatf("lane %0d coefficient read %0d of a burst not taken", lane, i));
      end else if (!snapshot_allows(burst_take[i], returned[31:16])) begin
        fail($sformatf("lane %0d: coefficient read %0d shows %h, held by the register at no instant from %0.3f to %0.3f ns",
                       lane, i, returned[31:16], burst_take[i] - SNAPSHOT_OLDEST_NS,
                       burst_take[i] - SNAPSHOT_YOUNGEST_NS));
      end
      if (coefficient_at(burst_take[i]) !== coefficient_at(burst_take[i] - SNAPSHOT_OLDEST_NS)) near++;
    end
    ring_check(lane + 1, REG_COEF, 16'h0000);
    $display("lane %0d, ring phase %0d: %0d of %0d reads within %0.1f ns of a change", lane, phase, near,
             BURST_READS, SNAPSHOT_OLDEST_NS);
  endtask

  // Test mode with scan_en low: both clock muxes take scan_clk and every reset
  // synchronizer holds its output released, so the ring and the lanes keep
  // working on scan_clk while both reset pins are low.
  task automatic run_scan();
    longint unsigned end_edge;
    logic [7:0] address;
    pulse_both_resets(end_edge);
    wait_ring_edge(end_edge + 1);
    flush_frames();
    for (int node = 0; node < NODES; node++) ring_write(node, REG_SCRATCH, 16'h3C00 + 16'(node));
    for (int lane = 0; lane < LANES; lane++) ring_write(lane + 1, REG_AMP, 16'd40 + 16'(lane));
    ring_write(0, REG_COPY_CTRL + 2, 16'd300);
    start_clean(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_amp[lane][0] = 8'd40 + 8'(lane);
      lane_amp[lane][1] = 8'd40 + 8'(lane);
    end
    wait_clk(200);

    // Switch while every clock is low, so that the muxes make no extra edge.
    @(negedge ring_clk);
    if (rx_refclk) @(negedge rx_refclk);
    test_mode = 1'b1;
    scan_host = 1'b1;
    scan_watch = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(12);
    flush_frames();

    // words keep coming, one a scan_clk cycle
    for (int i = 0; i < 16; i++) begin
      @(negedge scan_clk);
      if (pcs_valid !== 4'hF) fail($sformatf("pcs_valid is %b in test mode", pcs_valid));
    end

    // registers keep their values and take new ones
    ring_check(0, REG_ID, TOP_ID);
    for (int node = 0; node < NODES; node++) ring_check(node, REG_SCRATCH, 16'h3C00 + 16'(node));
    for (int lane = 0; lane < LANES; lane++) begin
      ring_check(lane + 1, REG_AMP, 16'd40 + 16'(lane));
      ring_write(lane + 1, REG_AMP, 16'd48 + 16'(lane));
      ring_check(lane + 1, REG_AMP, 16'd48 + 16'(lane));
    end
    ring_check(0, REG_COPY_CTRL + 2, 16'd300);
    ring_write(0, REG_COPY_CTRL + 2, 16'd301);
    ring_check(0, REG_COPY_CTRL + 2, 16'd301);
    ring_write(2, REG_SCRATCH, 16'h5A5A);
    ring_check(2, REG_SCRATCH, 16'h5A5A);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // In test mode both sides of every crossing run on scan_clk, so the phase at
    // which a write meets the node's snapshots is set by the frames alone. The
    // writes here start 0 to 13 cycles apart to meet many of those phases, and
    // the first read taken after each write must show it.
    for (int node = 0; node < NODES; node++) begin
      address = (node == 0) ? REG_COPY_CTRL + 8'd6 : REG_TAP_CTRL + 8'd2;
      for (int delay = 0; delay < 14; delay++) begin
        wait_ring(delay);
        ring_write(node, address, 16'd400 + 16'(delay));
        wait_ring(3);
        ring_check(node, address, 16'd400 + 16'(delay));
      end
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_bench();
  end

  initial begin
    string test_name;
    #1;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_bench();
    end
    case (test_name)
      "workload": run_workload();
      "loops_gaps": run_case("cl_loops_gaps");
      "loops_full": run_case("cl_loops_full");
      "longest": run_case("cl_longest");
      "xsearch": run_xsearch();
      "mismatch": run_mismatch();
      "reset": run_reset();
      "ring": run_ring();
      "crossing": run_crossing();
      "lms": run_lms();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
