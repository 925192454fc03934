`timescale 1ns/1ps

// Lane testbench: the model's lane cases, ring access, resets and requests that meet
module xtc_lane_tb;

  localparam int MAX_CYCLES = 40000;
  localparam int MAX_LINES = 4096;
  localparam int REFLECTION_TAPS = 4;
  localparam int TAPS = REFLECTION_TAPS + 2;
  localparam real RING_PERIOD = 4.0;
  localparam real LAUNCH_DELAY = 0.355;
  localparam real RESET_NS = 24.0;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h01;
  localparam logic [7:0] AMP_ADDRESS = 8'h04;
  localparam logic [7:0] LMS_CTRL_ADDRESS = 8'h05;
  localparam logic [7:0] TAP_CTRL_ADDRESS = 8'h10;
  localparam logic [7:0] COEF_ADDRESS = 8'h18;
  localparam logic [7:0] XCOEF_ADDRESS = 8'h1C;
  localparam logic [7:0] SEARCH_CTRL_ADDRESS = 8'h20;
  localparam logic [7:0] SEARCH_BASE_ADDRESS = 8'h21;
  localparam logic [7:0] SEARCH_STEPS_ADDRESS = 8'h22;
  localparam logic [7:0] SEARCH_DWELL_ADDRESS = 8'h23;
  localparam logic [7:0] SEARCH_STATUS_ADDRESS = 8'h24;
  localparam logic [7:0] PEAK_ADDRESS = 8'h28;
  localparam logic [15:0] ENABLE = 16'h8000;
  localparam logic [15:0] FREEZE_ALL = 16'h03F0;

  // clocks
  real  clk_period;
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
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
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
  logic [95:0]  agg_data = '0;
  logic [1:0]   agg_valid = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [3:0]   scan_out;
  logic         test_mode = 1'b0;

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
    .agg_data       (agg_data),
    .agg_valid      (agg_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // bookkeeping
  int    errors = 0;
  string test_name;
  string cases_dir;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ns: %s", $time, message);
    end
  endfunction

  // Lines are launched one a clk cycle: rx 355 ps after edge c, agg 355 ps after
  // edge c + 2, as the macro and the top would.
  logic [295:0] lines [MAX_LINES];
  int           line_count = 0;
  int           line_next = 0;
  bit           traffic = 1'b0;
  int           cycle = 0;
  int           traffic_first_cycle = 0;

  bit           launched_valid [MAX_CYCLES];
  logic [191:0] launched_data [MAX_CYCLES];
  int           launched_line [MAX_CYCLES];
  bit           dec_seen [MAX_CYCLES];
  logic [47:0]  dec_word [MAX_CYCLES];
  bit           err_seen [MAX_CYCLES];
  logic [23:0]  err_word [MAX_CYCLES];

  always @(posedge clk) begin
    logic [295:0] line;
    logic [295:0] agg_line;
    int           agg_index;
    cycle = cycle + 1;
    line = '0;
    launched_line[cycle] = -1;
    if (traffic && (line_next < line_count)) begin
      if (line_next == 0) begin
        traffic_first_cycle = cycle;
      end
      line = lines[line_next];
      launched_line[cycle] = line_next;
      line_next++;
    end
    launched_valid[cycle] = line[292];
    launched_data[cycle] = line[191:0];
    agg_line = '0;
    agg_index = (cycle >= 2) ? launched_line[cycle - 2] : -1;
    if (cycle >= MAX_CYCLES - 10) begin
      $display("BENCH FAIL");
      $error("run longer than the bench's record");
      $finish;
    end
    if (agg_index >= 0) begin
      agg_line = lines[agg_index];
    end
    #(LAUNCH_DELAY);
    rx_valid = line[292];
    rx_data = line[191:0];
    agg_valid = agg_line[289:288];
    agg_data = agg_line[287:192];
  end

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      launched_line[c] = -1;
    end
  end

  // outputs, sampled in mid cycle
  always @(negedge clk) begin
    dec_seen[cycle] = dec_valid;
    dec_word[cycle] = dec_data;
    err_seen[cycle] = err_valid;
    err_word[cycle] = err_sign;
  end

  // no output in a cycle that had no word behind it
  always @(negedge clk) begin
    if ((cycle >= 8) && dec_valid && !launched_valid[cycle - 6]) begin
      fail($sformatf("dec_valid at cycle %0d without a word launched at %0d", cycle, cycle - 6));
    end
    if ((cycle >= 8) && err_valid && !launched_valid[cycle - 7]) begin
      fail($sformatf("err_valid at cycle %0d without a word launched at %0d", cycle, cycle - 7));
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
  end

  task automatic run_traffic;
    line_next = 0;
    @(posedge clk);
    traffic = 1'b1;
    wait (line_next == line_count);
    @(posedge clk);
    traffic = 1'b0;
  endtask

  // ring
  int         frame_position = 0;
  logic [31:0] frames_out [$];
  logic [31:0] frame_building;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      frame_building[8*frame_position +: 8] = ring_out_data;
      frame_position++;
      if (frame_position == 4) begin
        frames_out.push_back(frame_building);
        frame_position = 0;
      end
    end else begin
      frame_position = 0;
    end
  end

  task automatic drive_frame(input logic [2:0] hop, input bit write, input logic [7:0] address,
                             input logic [15:0] data);
    logic [7:0] bytes [4];
    bytes[0] = {hop, write, 4'b0000};
    bytes[1] = {1'b0, address[6:0]};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    for (int b = 0; b < 4; b++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // a write and then a write or a read of the same address, with no gap between them
  task automatic drive_frames_back_to_back(input logic [7:0] address, input logic [15:0] first,
                                          input bit second_write, input logic [15:0] second);
    logic [7:0] bytes [8];
    bytes[0] = 8'b000_1_0000;
    bytes[1] = address;
    bytes[2] = first[7:0];
    bytes[3] = first[15:8];
    bytes[4] = {3'b000, second_write, 4'b0000};
    bytes[5] = address;
    bytes[6] = second[7:0];
    bytes[7] = second[15:8];
    for (int b = 0; b < 8; b++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
  endtask

  // One frame out and back; the lane alone is the whole ring. A single process sends
  // every frame, which keeps each call small when the simulator inlines tasks.
  logic [2:0]  frame_hop;
  bit          frame_write;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  bit          frame_accepted;
  logic [15:0] frame_value;
  bit          frame_returned;
  event        frame_go;
  event        frame_done;

  initial begin
    forever begin
      logic [31:0] frame;
      @(frame_go);
      frames_out.delete();
      drive_frame(frame_hop, frame_write, frame_address, frame_data);
      frame_returned = 1'b0;
      frame_accepted = 1'b0;
      frame_value = '0;
      for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
        if (frames_out.size() != 0) begin
          break;
        end
        @(posedge ring_clk);
      end
      if (frames_out.size() != 0) begin
        frame_returned = 1'b1;
        frame = frames_out.pop_front();
        if (frame[7:5] != frame_hop - 3'd1) begin
          fail($sformatf("frame to 0x%02h came back with hop %0d", frame_address, frame[7:5]));
        end
        if ((frame[4] != frame_write) || (frame[14:8] != frame_address[6:0]) || (frame[3:0] != 4'd0)) begin
          fail($sformatf("frame to 0x%02h came back changed: %08h", frame_address, frame));
        end
        if (frame_write && (frame[31:16] != frame_data)) begin
          fail($sformatf("write frame to 0x%02h came back with data %04h", frame_address, frame[31:16]));
        end
        frame_accepted = frame[15];
        frame_value = frame[31:16];
      end
      -> frame_done;
    end
  end

  task automatic ring_frame(input logic [2:0] hop, input bit write, input logic [7:0] address,
                            input logic [15:0] data, output bit accepted, output logic [15:0] value,
                            output bit returned);
    frame_hop = hop;
    frame_write = write;
    frame_address = address;
    frame_data = data;
    -> frame_go;
    @(frame_done);
    accepted = frame_accepted;
    value = frame_value;
    returned = frame_returned;
  endtask

  // Register accesses are repeated until the node accepts them, also in a process of their own.
  bit          access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [15:0] access_value;
  int          access_refusals = 0;
  event        access_go;
  event        access_done;

  initial begin
    forever begin
      bit accepted;
      bit returned;
      bit taken;
      @(access_go);
      taken = 1'b0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        ring_frame(3'd0, access_write, access_address, access_write ? access_data : 16'h0000,
                   accepted, access_value, returned);
        if (!returned) begin
          fail($sformatf("frame to 0x%02h did not come back", access_address));
        end
        if (accepted) begin
          taken = 1'b1;
          break;
        end
        access_refusals++;
      end
      if (!taken) begin
        fail($sformatf("frame to 0x%02h never accepted", access_address));
      end
      -> access_done;
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    access_write = 1'b1;
    access_address = address;
    access_data = data;
    -> access_go;
    @(access_done);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    access_write = 1'b0;
    access_address = address;
    -> access_go;
    @(access_done);
    value = access_value;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h reads %04h, expected %04h", address, value, expected));
    end
  endtask

  // resets
  task automatic reset_both;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  // model's cases
  logic [31:0]  meta [8];
  logic [31:0]  ring_lines [256];
  logic [31:0]  reg_lines [256];
  logic [71:0]  expect_lines [MAX_LINES];
  int           expect_dec_next;
  int           expect_err_next;
  int           expect_count;
  bit           case_checking = 1'b0;

  // span of the decision words of a case, for the throughput figure
  int           case_first_dec_cycle;
  int           case_last_dec_cycle;

  always @(negedge clk) begin
    if (case_checking && dec_valid) begin
      if (expect_dec_next == 0) begin
        case_first_dec_cycle = cycle;
      end
      case_last_dec_cycle = cycle;
      if (expect_dec_next >= expect_count) begin
        fail($sformatf("extra decision word at cycle %0d", cycle));
      end else if (dec_data !== expect_lines[expect_dec_next][47:0]) begin
        fail($sformatf("word %0d: dec_data %012h, expected %012h", expect_dec_next, dec_data,
                       expect_lines[expect_dec_next][47:0]));
      end
      expect_dec_next++;
    end
    if (case_checking && err_valid) begin
      if (expect_err_next >= expect_count) begin
        fail($sformatf("extra error word at cycle %0d", cycle));
      end else if (err_sign !== expect_lines[expect_err_next][71:48]) begin
        fail($sformatf("word %0d: err_sign %06h, expected %06h", expect_err_next, err_sign,
                       expect_lines[expect_err_next][71:48]));
      end
      expect_err_next++;
    end
  end

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case_body(input string name);
    string folder;
    int    writes;
    int    reads;
    logic [15:0] value;
    folder = {cases_dir, "/", name};
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/lane_in.hex"})
        || !file_exists({folder, "/expect_lane0.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, cases_dir));
      return;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[7][0] != 1'b1) begin
      fail($sformatf("case %s is not a lane case", name));
      return;
    end
    line_count = int'(meta[0]);
    writes = int'(meta[1]);
    reads = int'(meta[2]);
    expect_count = int'(meta[3]);
    if ((line_count > MAX_LINES) || (expect_count > MAX_LINES) || (writes > 256) || (reads > 256)) begin
      fail($sformatf("case %s is larger than the bench takes", name));
      return;
    end
    if (writes > 0) begin
      $readmemh({folder, "/ring.hex"}, ring_lines);
    end
    if (reads > 0) begin
      $readmemh({folder, "/regs.hex"}, reg_lines);
    end
    $readmemh({folder, "/lane_in.hex"}, lines);
    $readmemh({folder, "/expect_lane0.hex"}, expect_lines);
    $display("case %s: %0d lines, %0d writes, %0d reads, %0d words", name, line_count, writes,
             reads, expect_count);

    reset_both();
    for (int w = 0; w < writes; w++) begin
      ring_write(ring_lines[w][23:16], ring_lines[w][15:0]);
    end
    wait_ring(64);

    expect_dec_next = 0;
    expect_err_next = 0;
    case_checking = 1'b1;
    run_traffic();
    wait_clk(64);
    wait_ring(16);
    case_checking = 1'b0;
    if ((expect_dec_next != expect_count) || (expect_err_next != expect_count)) begin
      fail($sformatf("case %s: %0d decision and %0d error words, expected %0d", name,
                     expect_dec_next, expect_err_next, expect_count));
    end

    for (int r = 0; r < reads; r++) begin
      ring_read(reg_lines[r][23:16], value);
      if (value !== reg_lines[r][15:0]) begin
        fail($sformatf("case %s: register 0x%02h reads %04h, expected %04h", name,
                       reg_lines[r][23:16], value, reg_lines[r][15:0]));
      end
    end
  endtask

  string case_name;
  event  case_go;
  event  case_done;

  initial begin
    forever begin
      @(case_go);
      run_case_body(case_name);
      -> case_done;
    end
  end

  task automatic run_case(input string name);
    case_name = name;
    -> case_go;
    @(case_done);
  endtask

  // own stimulus: PAM4 symbols with reflections of the lane's own symbols
  int unsigned random_state = 32'h1234_5678;
  int          transmitted [$];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int level(input logic [1:0] code);
    case (code)
      2'd0: return -3;
      2'd1: return -1;
      2'd2: return 1;
      default: return 3;
    endcase
  endfunction

  // echoes as delay and amplitude pairs; gaps follow the 425-in-432 pattern when set
  task automatic make_lines_body(input int count, input bit gaps, input int echo_delay [$],
                                 input int echo_amplitude [$]);
    line_count = count;
    for (int n = 0; n < count; n++) begin
      logic [295:0] line;
      bit valid;
      valid = 1'b1;
      if (gaps) begin
        for (int i = 0; i < 7; i++) begin
          if ((n % 432) == (432 * (2 * i + 1)) / 14) begin
            valid = 1'b0;
          end
        end
      end
      line = '0;
      line[292] = valid;
      if (valid) begin
        for (int k = 0; k < 24; k++) begin
          int symbol;
          int x;
          int t;
          symbol = int'(next_random() % 4);
          transmitted.push_back(symbol);
          t = transmitted.size() - 1;
          x = 32 * level(2'(symbol));
          for (int e = 0; e < echo_delay.size(); e++) begin
            if (t >= echo_delay[e]) begin
              x += echo_amplitude[e] * level(2'(transmitted[t - echo_delay[e]]));
            end
          end
          x += int'(next_random() % 5) - 2;
          if (x > 127) x = 127;
          if (x < -128) x = -128;
          line[8*k +: 8] = 8'(x);
        end
      end
      lines[n] = line;
    end
  endtask

  int   lines_count;
  bit   lines_gaps;
  int   lines_delays [$];
  int   lines_amplitudes [$];
  event lines_go;
  event lines_done;

  initial begin
    forever begin
      @(lines_go);
      make_lines_body(lines_count, lines_gaps, lines_delays, lines_amplitudes);
      -> lines_done;
    end
  end

  task automatic make_lines(input int count, input bit gaps, input int echo_delay [$],
                            input int echo_amplitude [$]);
    lines_count = count;
    lines_gaps = gaps;
    lines_delays = echo_delay;
    lines_amplitudes = echo_amplitude;
    -> lines_go;
    @(lines_done);
  endtask

  // Reference for the own stimulus. It takes the lane's own earlier decisions as its
  // history, so each word is checked on its own, and it keeps the pipeline's timing:
  // a configuration applied at edge K reaches words launched at K or later,
  // an accumulator load at edge K reaches words launched at K - 2 or later and drops
  // the update of that edge, and word w's update reaches words launched at c_w + 7.
  typedef struct {
    int delay [REFLECTION_TAPS];
    bit enable [REFLECTION_TAPS];
    int accumulator [TAPS];
    int amp;
    int freeze;
    int step;
  } setup_t;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_DELAY = 1;
  localparam int EVENT_LOAD = 2;

  typedef struct {
    int kind;
    int tap;
    int value;
    int edge_number;
  } event_t;

  logic [47:0] reference_history [$];
  logic [23:0] reference_errors [$];
  int          reference_cycles [$];
  int          reference_final [TAPS];

  int saturations = 0;

  function automatic int saturate(input longint value);
    if (value > 524287) begin
      saturations++;
      return 524287;
    end
    if (value < -524288) begin
      saturations++;
      return -524288;
    end
    return int'(value);
  endfunction

  function automatic int coefficient_of(input int accumulator);
    return accumulator >>> 11;
  endfunction

  // returns the number of words that differ; first_cycle and last_cycle bound launches
  function automatic int reference_body(input int first_cycle, input int last_cycle,
                                       input setup_t setup, input event_t change,
                                       input bit report);
    int mismatches;
    int accumulator [TAPS];
    int pending_edge [$];
    int pending_tap [$];
    int pending_delta [$];
    int last_delay [REFLECTION_TAPS];
    bit load_done;
    mismatches = 0;
    load_done = (change.kind != EVENT_LOAD);
    reference_history.delete();
    reference_errors.delete();
    reference_cycles.delete();
    for (int j = 0; j < TAPS; j++) begin
      accumulator[j] = setup.accumulator[j];
    end
    for (int j = 0; j < REFLECTION_TAPS; j++) begin
      last_delay[j] = -1;
    end

    for (int c = first_cycle; c <= last_cycle; c++) begin
      int m;
      int limit;
      logic [47:0] window [REFLECTION_TAPS];
      bit active [REFLECTION_TAPS];
      logic [47:0] decision;
      logic [23:0] error;
      if (!launched_valid[c]) begin
        continue;
      end
      m = reference_history.size();

      // accumulator as the products of this word see it
      limit = c + 2;
      while ((pending_edge.size() != 0) && (pending_edge[0] <= limit)) begin
        if (!load_done && (change.edge_number <= pending_edge[0])) begin
          accumulator[change.tap] = change.value <<< 11;
          load_done = 1'b1;
          if (change.edge_number == pending_edge[0]) begin
            while ((pending_edge.size() != 0) && (pending_edge[0] == change.edge_number)) begin
              if (pending_tap[0] != change.tap) begin
                accumulator[pending_tap[0]] = saturate(longint'(accumulator[pending_tap[0]])
                                                       + pending_delta[0]);
              end
              void'(pending_edge.pop_front());
              void'(pending_tap.pop_front());
              void'(pending_delta.pop_front());
            end
            continue;
          end
        end
        accumulator[pending_tap[0]] = saturate(longint'(accumulator[pending_tap[0]]) + pending_delta[0]);
        void'(pending_edge.pop_front());
        void'(pending_tap.pop_front());
        void'(pending_delta.pop_front());
      end
      if (!load_done && (change.edge_number <= limit)) begin
        accumulator[change.tap] = change.value <<< 11;
        load_done = 1'b1;
      end

      // tap windows from the lane's own history
      for (int j = 0; j < REFLECTION_TAPS; j++) begin
        int delay;
        bit enable;
        int q;
        int r;
        bit primed;
        delay = setup.delay[j];
        enable = setup.enable[j];
        if ((change.kind == EVENT_DELAY) && (change.tap == j) && (c >= change.edge_number)) begin
          delay = change.value & 16'h07FF;
          enable = change.value[15];
        end
        primed = (last_delay[j] == delay);
        last_delay[j] = delay;
        q = delay / 24;
        r = delay % 24;
        active[j] = enable && (delay >= 144) && (delay <= 1559) && (m >= q + 1) && primed;
        window[j] = '0;
        if (active[j]) begin
          logic [95:0] both;
          both = {reference_history[m - q], reference_history[m - q - 1]};
          window[j] = 48'(both >> (2 * (24 - r)));
        end
      end

      // sums, slicer and error signs
      for (int k = 0; k < 24; k++) begin
        int y;
        int code;
        y = 4 * int'($signed(launched_data[c][8*k +: 8]));
        for (int j = 0; j < REFLECTION_TAPS; j++) begin
          if (active[j]) begin
            y -= coefficient_of(accumulator[j]) * level(window[j][2*k +: 2]);
          end
        end
        if (y < -8 * setup.amp) code = 0;
        else if (y < 0) code = 1;
        else if (y < 8 * setup.amp) code = 2;
        else code = 3;
        decision[2*k +: 2] = 2'(code);
        error[k] = (y - 4 * setup.amp * level(2'(code))) < 0;
      end

      if (!dec_seen[c + 6] || !err_seen[c + 7]) begin
        mismatches++;
        if (report) begin
          fail($sformatf("no output for the word launched at cycle %0d", c));
        end
      end else if ((dec_word[c + 6] !== decision) || (err_word[c + 7] !== error)) begin
        mismatches++;
        if (report) begin
          fail($sformatf("word launched at %0d: dec %012h err %06h, reference %012h %06h", c,
                         dec_word[c + 6], err_word[c + 7], decision, error));
        end
      end

      // sign-sign LMS
      for (int j = 0; j < REFLECTION_TAPS; j++) begin
        if (active[j] && !setup.freeze[j]) begin
          int agree;
          agree = 0;
          for (int k = 0; k < 24; k++) begin
            agree += int'(error[k] ^ window[j][2*k + 1]);
          end
          pending_edge.push_back(c + 9);
          pending_tap.push_back(j);
          pending_delta.push_back((2 * agree - 24) <<< ((setup.step > 11) ? 11 : setup.step));
        end
      end

      reference_history.push_back(dec_seen[c + 6] ? dec_word[c + 6] : decision);
      reference_errors.push_back(err_seen[c + 7] ? err_word[c + 7] : error);
      reference_cycles.push_back(c);
    end

    while (pending_edge.size() != 0) begin
      if (!load_done && (change.edge_number <= pending_edge[0])) begin
        accumulator[change.tap] = change.value <<< 11;
        load_done = 1'b1;
      end
      if (!(change.kind == EVENT_LOAD && change.edge_number == pending_edge[0]
            && change.tap == pending_tap[0])) begin
        accumulator[pending_tap[0]] = saturate(longint'(accumulator[pending_tap[0]]) + pending_delta[0]);
      end
      void'(pending_edge.pop_front());
      void'(pending_tap.pop_front());
      void'(pending_delta.pop_front());
    end
    if (!load_done) begin
      accumulator[change.tap] = change.value <<< 11;
    end
    for (int j = 0; j < TAPS; j++) begin
      reference_final[j] = accumulator[j];
    end
    return mismatches;
  endfunction

  // The reference also runs in one process of its own, called through reference_run.
  int     reference_first;
  int     reference_last;
  setup_t reference_setup;
  event_t reference_change;
  bit     reference_report;
  int     reference_mismatches;
  event   reference_go;
  event   reference_done;

  initial begin
    forever begin
      @(reference_go);
      reference_mismatches = reference_body(reference_first, reference_last, reference_setup,
                                            reference_change, reference_report);
      -> reference_done;
    end
  end

  task automatic reference_run(input int first_cycle, input int last_cycle, input setup_t setup,
                               input event_t change, input bit report, output int mismatches);
    reference_first = first_cycle;
    reference_last = last_cycle;
    reference_setup = setup;
    reference_change = change;
    reference_report = report;
    -> reference_go;
    @(reference_done);
    mismatches = reference_mismatches;
  endtask

  // Finds an edge in the window at which the change makes every word agree.
  task automatic reference_with_change(input int first_cycle, input int last_cycle,
                                       input setup_t setup, input event_t change,
                                       input int earliest, input int latest, output int found);
    int mismatches;
    found = -1;
    for (int k = earliest; k <= latest; k++) begin
      change.edge_number = k;
      reference_run(first_cycle, last_cycle, setup, change, 1'b0, mismatches);
      if (mismatches == 0) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("no edge from %0d to %0d explains the outputs", earliest, latest));
      change.edge_number = earliest;
      reference_run(first_cycle, last_cycle, setup, change, 1'b1, mismatches);
    end else begin
      change.edge_number = found;
      reference_run(first_cycle, last_cycle, setup, change, 1'b0, mismatches);
    end
  endtask

  function automatic setup_t default_setup();
    setup_t setup;
    for (int j = 0; j < REFLECTION_TAPS; j++) begin
      setup.delay[j] = 0;
      setup.enable[j] = 1'b0;
    end
    for (int j = 0; j < TAPS; j++) begin
      setup.accumulator[j] = 0;
    end
    setup.amp = 32;
    setup.freeze = 0;
    setup.step = 4;
    return setup;
  endfunction

  function automatic event_t no_change();
    event_t change;
    change.kind = EVENT_NONE;
    change.tap = 0;
    change.value = 0;
    change.edge_number = 0;
    return change;
  endfunction

  // decisions that differ from the sent symbols, from word first_word of the last reference run
  function automatic int decisions_wrong(input int symbol_offset, input int first_word);
    int wrong;
    wrong = 0;
    for (int m = first_word; m < reference_history.size(); m++) begin
      for (int k = 0; k < 24; k++) begin
        if (int'(reference_history[m][2*k +: 2]) != transmitted[symbol_offset + 24 * m + k]) begin
          wrong++;
        end
      end
    end
    return wrong;
  endfunction

  // search reference over the words of the last reference run
  int search_delay [4];
  int search_value [4];
  int search_peaks;

  function automatic void search_reference(input int first_word, input int base, input int steps,
                                           input int dwell);
    int group;
    int counted;
    int sums [8];
    int last_base;
    int run_dwell;
    search_peaks = 0;
    group = 0;
    counted = 0;
    last_base = -1;
    run_dwell = ((dwell < 7) ? 7 : dwell) + 1;
    base = base & 16'h07F8;
    for (int i = 0; i < 8; i++) begin
      sums[i] = 0;
    end
    if ((steps == 0) || (base < 144) || (base + 7 > 1559)) begin
      return;
    end
    for (int m = first_word; m < reference_history.size(); m++) begin
      int group_base;
      int q;
      int r;
      bit counts;
      logic [95:0] both;
      group_base = base + 8 * group;
      q = group_base / 24;
      r = group_base % 24;
      counts = (m >= q + 1) && (last_base == group_base);
      last_base = group_base;
      if (!counts) begin
        continue;
      end
      both = {reference_history[m - q], reference_history[m - q - 1]};
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 24; k++) begin
          bit error;
          bit decision_sign;
          error = reference_errors[m][k];
          decision_sign = both[2 * (24 - r - i + k) + 1];
          sums[i] += (error ^ decision_sign) ? 1 : -1;
        end
      end
      counted++;
      if (counted == run_dwell) begin
        for (int i = 0; i < 8; i++) begin
          int position;
          position = 4;
          for (int p = 3; p >= 0; p--) begin
            if ((p >= search_peaks) || (((search_value[p] < 0) ? -search_value[p] : search_value[p])
                                        < ((sums[i] < 0) ? -sums[i] : sums[i]))) begin
              position = p;
            end
          end
          if (position < 4) begin
            for (int p = 3; p > position; p--) begin
              search_delay[p] = search_delay[p-1];
              search_value[p] = search_value[p-1];
            end
            search_delay[position] = group_base + i;
            search_value[position] = sums[i];
            if (search_peaks < 4) begin
              search_peaks++;
            end
          end
          sums[i] = 0;
        end
        counted = 0;
        group++;
        if ((group >= steps) || (base + 8 * group + 7 > 1559)) begin
          break;
        end
      end
    end
  endfunction

  task automatic read_peaks(output logic [15:0] delay_register [4], output logic [15:0] value_register [4]);
    for (int k = 0; k < 4; k++) begin
      ring_read(PEAK_ADDRESS + 8'(2 * k), delay_register[k]);
      ring_read(PEAK_ADDRESS + 8'(2 * k + 1), value_register[k]);
    end
  endtask

  function automatic bit peaks_agree(input logic [15:0] delay_register [4], input logic [15:0] value_register [4]);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] delay_expected;
      logic [15:0] value_expected;
      delay_expected = (k < search_peaks) ? (16'h8000 | 16'(search_delay[k])) : 16'h0000;
      value_expected = (k < search_peaks) ? 16'(search_value[k]) : 16'h0000;
      if ((delay_register[k] !== delay_expected) || (value_register[k] !== value_expected)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // runs
  task automatic test_loop144;
    int span;
    run_case("lane_loop144");
    // Valid is held high in this case, so the fewest decisions a cycle is the whole
    // words' symbols over the cycles from the first word to the last.
    span = case_last_dec_cycle - case_first_dec_cycle + 1;
    if ((span <= 0) || (expect_dec_next == 0)) begin
      fail("the throughput case delivered no words");
    end else begin
      $display("FIGURE lane_symbols_per_cycle %0d", (24 * expect_dec_next) / span);
    end
    run_case("lane_loop144_gaps");
  endtask

  task automatic test_longest;
    run_case("lane_longest");
  endtask

  // A coefficient written while its tap adapts: the accumulator takes the value at one
  // edge and later updates start from it.
  task automatic test_adapt;
    setup_t setup;
    event_t change;
    int     first_cycle;
    int     issued;
    int     found;
    int     mismatches;
    int     delays [$];
    int     amplitudes [$];
    logic [15:0] value;

    run_case("lane_adapt");

    reset_both();
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
    ring_write(COEF_ADDRESS, 16'd48);
    wait_ring(8);
    transmitted.delete();
    delays = {144};
    amplitudes = {12};
    make_lines(1600, 1'b0, delays, amplitudes);
    fork
      run_traffic();
      begin
        wait_clk(700);
        issued = cycle;
        ring_write(COEF_ADDRESS, 16'd20);
      end
    join
    first_cycle = traffic_first_cycle;
    wait_clk(40);
    wait_ring(16);

    setup = default_setup();
    setup.delay[0] = 144;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 48 <<< 11;
    change.kind = EVENT_LOAD;
    change.tap = 0;
    change.value = 20;
    reference_with_change(first_cycle, cycle - 12, setup, change, issued, issued + 120, found);
    if (found >= 0) begin
      $display("coefficient load found at edge %0d, %0d cycles after the frame started", found,
               found - issued);
    end
    ring_read(COEF_ADDRESS, value);
    if (value !== 16'(coefficient_of(reference_final[0]))) begin
      fail($sformatf("COEF_0 reads %04h after adapting, reference %0d", value,
                     coefficient_of(reference_final[0])));
    end
    if (coefficient_of(reference_final[0]) < 40) begin
      fail($sformatf("tap 0 did not adapt back from 20 (coefficient %0d)",
                     coefficient_of(reference_final[0])));
    end

    // step 10 moves the accumulator by half of what step 11 does
    reset_both();
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
    ring_write(COEF_ADDRESS, 16'd48);
    ring_write(LMS_CTRL_ADDRESS, 16'd10);
    wait_ring(8);
    transmitted.delete();
    delays = {144};
    amplitudes = {12};
    make_lines(300, 1'b0, delays, amplitudes);
    run_traffic();
    first_cycle = traffic_first_cycle;
    wait_clk(40);
    wait_ring(16);
    setup = default_setup();
    setup.delay[0] = 144;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 48 <<< 11;
    setup.step = 10;
    reference_run(first_cycle, cycle - 12, setup, no_change(), 1'b1, mismatches);
    expect_register(COEF_ADDRESS, 16'(coefficient_of(reference_final[0])));

    // An echo beyond the coefficient's range drives the accumulator into
    // saturation. Step 15 acts as 11.
    reset_both();
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
    ring_write(COEF_ADDRESS, 16'd250);
    ring_write(LMS_CTRL_ADDRESS, 16'd15);
    wait_ring(8);
    transmitted.delete();
    delays = {144};
    amplitudes = {70};
    make_lines(400, 1'b0, delays, amplitudes);
    run_traffic();
    first_cycle = traffic_first_cycle;
    wait_clk(40);
    wait_ring(16);
    setup = default_setup();
    setup.delay[0] = 144;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 250 <<< 11;
    setup.step = 15;
    saturations = 0;
    reference_run(first_cycle, cycle - 12, setup, no_change(), 1'b1, mismatches);
    if (saturations == 0) begin
      fail("the accumulator never reached its limit");
    end
    expect_register(COEF_ADDRESS, 16'(coefficient_of(reference_final[0])));
  endtask

  // A search restarted in the middle of a dwell starts over with its new settings.
  task automatic test_search;
    setup_t setup;
    int     first_cycle;
    int     issued;
    int     found;
    int     mismatches;
    int     delays [$];
    int     amplitudes [$];
    logic [15:0] delay_register [4];
    logic [15:0] value_register [4];
    logic [15:0] value;

    run_case("lane_search");

    reset_both();
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd200);
    ring_write(COEF_ADDRESS, 16'd40);
    ring_write(LMS_CTRL_ADDRESS, FREEZE_ALL);
    ring_write(SEARCH_BASE_ADDRESS, 16'd152);
    ring_write(SEARCH_STEPS_ADDRESS, 16'd3);
    ring_write(SEARCH_DWELL_ADDRESS, 16'd200);
    wait_ring(8);
    transmitted.delete();
    delays = {200, 410};
    amplitudes = {10, 6};
    make_lines(1500, 1'b0, delays, amplitudes);
    fork
      run_traffic();
      begin
        wait_clk(200);
        ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
        wait_clk(150);
        ring_write(SEARCH_BASE_ADDRESS, 16'd392);
        ring_write(SEARCH_STEPS_ADDRESS, 16'd4);
        ring_write(SEARCH_DWELL_ADDRESS, 16'd60);
        expect_register(SEARCH_STATUS_ADDRESS, 16'h0001);
        issued = cycle;
        ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
        // An odd value, which a decode that missed the address would take as a start. It
        // goes in well after the restart, beyond the edges that the check below tries.
        wait_clk(150);
        ring_write(SEARCH_DWELL_ADDRESS, 16'd61);
      end
    join
    first_cycle = traffic_first_cycle;
    wait_clk(64);
    wait_ring(16);

    setup = default_setup();
    setup.delay[0] = 200;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 40 <<< 11;
    setup.freeze = 63;
    reference_run(first_cycle, cycle - 12, setup, no_change(), 1'b1, mismatches);
    expect_register(SEARCH_STATUS_ADDRESS, 16'h0002);
    read_peaks(delay_register, value_register);

    // the restart's edge is not known to the bench, so every edge in reach is tried
    found = -1;
    for (int k = issued; k <= issued + 120; k++) begin
      int first_word;
      first_word = -1;
      for (int m = 0; m < reference_cycles.size(); m++) begin
        if (reference_cycles[m] >= k - 1) begin
          first_word = m;
          break;
        end
      end
      if (first_word < 0) begin
        break;
      end
      search_reference(first_word, 392, 4, 60);
      if (peaks_agree(delay_register, value_register)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("peaks after the restart match no start edge: %04h %04h %04h %04h",
                     delay_register[0], delay_register[1], delay_register[2], delay_register[3]));
    end else begin
      $display("restart found at edge %0d; strongest peak at %0d UI, sum %0d", found,
               delay_register[0][10:0], $signed(value_register[0]));
      if (delay_register[0][10:0] != 11'd410) begin
        fail($sformatf("strongest peak at %0d UI, echo at 410 UI", delay_register[0][10:0]));
      end
    end
    ring_read(SEARCH_BASE_ADDRESS, value);
    if (value !== 16'd392) begin
      fail($sformatf("SEARCH_BASE reads %04h", value));
    end
    expect_register(SEARCH_DWELL_ADDRESS, 16'd61);
  endtask

  // A delay change while the tap runs: words read before the change finish with the
  // old delay, and the first word read at the new delay neither contributes nor adapts.
  task automatic test_delay;
    setup_t setup;
    event_t change;
    int     first_cycle;
    int     issued;
    int     found;
    int     mismatches;
    int     delays [$];
    int     amplitudes [$];

    reset_both();
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
    ring_write(COEF_ADDRESS, 16'd48);
    ring_write(TAP_CTRL_ADDRESS + 8'd1, ENABLE | 16'd1000);
    ring_write(COEF_ADDRESS + 8'd1, 16'h01E0);
    ring_write(LMS_CTRL_ADDRESS, FREEZE_ALL);
    // With an amplitude that is not a multiple of 4, the low bits of the sum reach the error signs.
    ring_write(AMP_ADDRESS, 16'd31);
    wait_ring(8);
    transmitted.delete();
    delays = {144, 1007};
    amplitudes = {12, -8};
    make_lines(1400, 1'b1, delays, amplitudes);
    fork
      run_traffic();
      begin
        wait_clk(800);
        issued = cycle;
        ring_write(TAP_CTRL_ADDRESS + 8'd1, ENABLE | 16'd1007);
      end
    join
    first_cycle = traffic_first_cycle;
    wait_clk(20);

    setup = default_setup();
    setup.delay[0] = 144;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 48 <<< 11;
    setup.delay[1] = 1000;
    setup.enable[1] = 1'b1;
    setup.accumulator[1] = -32 <<< 11;
    setup.freeze = 63;
    setup.amp = 31;
    change.kind = EVENT_DELAY;
    change.tap = 1;
    change.value = 32'(ENABLE | 16'd1007);
    reference_with_change(first_cycle, cycle - 12, setup, change, issued, issued + 120, found);
    if (found >= 0) begin
      $display("delay change found at edge %0d, %0d cycles after the frame started", found,
               found - issued);
    end
    expect_register(TAP_CTRL_ADDRESS + 8'd1, ENABLE | 16'd1007);
  endtask

  // resets, each alone in mid-traffic at the minimum length, with an access in the
  // first cycle after each one ends
  int  reset_assert_edge;
  int  reset_release_edge;
  int  reset_release_ring_edges;
  real reset_release_time;

  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // The pins move 0.2 ns after a clk edge, so the bench knows the first edge that sees them.
  task automatic pulse_reset(input bit clk_reset, input bit ring_reset);
    @(posedge clk);
    #0.2;
    reset_assert_edge = cycle + 1;
    reset_release_time = $realtime + RESET_NS;
    if (clk_reset) rst_n = 1'b0;
    if (ring_reset) ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_release_edge = cycle + 1;
    reset_release_ring_edges = ring_edges;
  endtask

  // A read frame driven so that its address byte reaches the node's acceptance in the
  // first ring cycle after the node leaves reset. The ring reset clears the node itself,
  // so byte 0 goes in at the third edge after release. The clk reset reaches the ring side
  // two edges after release, so byte 0 goes in at the second edge and byte 1 at the third.
  task automatic first_frame_read(input bit ring_reset, input logic [7:0] address,
                                  input bit taken, input logic [15:0] expected, input string what);
    @(posedge ring_clk);
    frames_out.delete();
    if (ring_reset) begin
      @(posedge ring_clk);
    end
    #1.0;
    if (ring_edges + 1 != reset_release_ring_edges + (ring_reset ? 3 : 2)) begin
      fail($sformatf("the first frame after the %s starts at edge %0d after release", what,
                     ring_edges + 1 - reset_release_ring_edges));
    end
    ring_in_valid = 1'b1;
    ring_in_data = 8'b000_0_0000;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = {1'b0, address[6:0]};
    @(posedge ring_clk);
    #1.0;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    wait_ring(6);
    if (frames_out.size() != 1) begin
      fail($sformatf("the first frame after the %s did not come back", what));
    end else if (taken && (!frames_out[0][15] || (frames_out[0][31:16] != expected))) begin
      fail($sformatf("the first frame after the %s was not taken", what));
    end else if (!taken && frames_out[0][15]) begin
      fail($sformatf("the first frame after the %s was taken before a new snapshot (%04h)", what,
                     frames_out[0][31:16]));
    end
  endtask

  task automatic test_resets;
    setup_t setup;
    setup_t cleared;
    int     mismatches;
    int     epoch_first [3];
    int     epoch_last [3];
    int     delays [$];
    int     amplitudes [$];
    bit     accepted;
    bit     returned;
    int     refused;
    int     writes_kept;
    int     restart_issued;
    int     found;
    logic [15:0] restart_delay [4];
    logic [15:0] restart_value [4];
    logic [15:0] value;

    reset_both();
    expect_register(ID_ADDRESS, 16'h584C);
    expect_register(SCRATCH_ADDRESS, 16'h0000);
    ring_write(SCRATCH_ADDRESS, 16'hA5C3);
    expect_register(SCRATCH_ADDRESS, 16'hA5C3);
    expect_register(AMP_ADDRESS, 16'd32);
    expect_register(LMS_CTRL_ADDRESS, 16'd4);
    ring_write(XCOEF_ADDRESS, 16'h01F0);
    expect_register(XCOEF_ADDRESS, 16'hFFF0);

    // During a clk reset a coefficient is refused and an unmapped address is taken.
    frames_out.delete();
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #1.2;
        drive_frame(3'd0, 1'b0, COEF_ADDRESS, 16'h0000);
        drive_frame(3'd0, 1'b0, 8'h16, 16'h0000);
      end
    join
    wait_ring(4);
    if ((frames_out.size() != 2) || frames_out[0][15] || !frames_out[1][15]
        || (frames_out[1][31:16] != 16'h0000)) begin
      fail("a coefficient was taken, or an unmapped address refused, in a clk reset");
    end
    expect_register(XCOEF_ADDRESS, 16'h0000);
    expect_register(8'h16, 16'h0000);
    ring_write(8'h16, 16'hFFFF);
    expect_register(8'h16, 16'h0000);
    ring_write(TAP_CTRL_ADDRESS, 16'hFFFF);
    expect_register(TAP_CTRL_ADDRESS, 16'h87FF);
    ring_write(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
    ring_write(COEF_ADDRESS, 16'd48);
    ring_write(LMS_CTRL_ADDRESS, 16'hFFFF);
    expect_register(LMS_CTRL_ADDRESS, 16'h03FF);
    ring_write(LMS_CTRL_ADDRESS, FREEZE_ALL);
    ring_write(SEARCH_BASE_ADDRESS, 16'hFFFF);
    expect_register(SEARCH_BASE_ADDRESS, 16'h07F8);
    expect_register(COEF_ADDRESS, 16'd48);

    // a frame for another node passes untouched but for its hop count
    ring_frame(3'd2, 1'b1, SCRATCH_ADDRESS, 16'h1111, accepted, value, returned);
    if (!returned || accepted) begin
      fail("a frame with hop count 2 was taken");
    end
    expect_register(SCRATCH_ADDRESS, 16'hA5C3);

    // a write cut short after byte 2 is passed on and not acted on
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = 8'b000_1_0000;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = SCRATCH_ADDRESS;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = 8'h77;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    wait_ring(8);
    expect_register(SCRATCH_ADDRESS, 16'hA5C3);

    // two clk-domain writes back to back: the second is refused
    frames_out.delete();
    drive_frames_back_to_back(AMP_ADDRESS, 16'd30, 1'b1, 16'd31);
    wait_ring(8);
    if (frames_out.size() != 2) begin
      fail($sformatf("%0d frames came back from two back to back", frames_out.size()));
    end else if (!frames_out[0][15] || frames_out[1][15]) begin
      fail($sformatf("back to back writes accepted as %0d and %0d", frames_out[0][15],
                     frames_out[1][15]));
    end
    expect_register(AMP_ADDRESS, 16'd30);
    ring_write(AMP_ADDRESS, 16'd32);

    // A read right behind a write is refused while the crossing is busy, and its retries
    // until a snapshot taken after the write, so the first one taken shows the new value.
    wait_ring(12);
    frames_out.delete();
    drive_frames_back_to_back(TAP_CTRL_ADDRESS + 8'd3, ENABLE | 16'd777, 1'b0, 16'h0000);
    wait_ring(8);
    if (frames_out.size() != 2) begin
      fail($sformatf("%0d frames came back from a write and a read back to back", frames_out.size()));
    end else if (!frames_out[0][15] || frames_out[1][15]) begin
      fail($sformatf("a write and a read back to back accepted as %0d and %0d", frames_out[0][15],
                     frames_out[1][15]));
    end
    refused = 0;
    accepted = 1'b0;
    while (!accepted && (refused < 40)) begin
      ring_frame(3'd0, 1'b0, TAP_CTRL_ADDRESS + 8'd3, 16'h0000, accepted, value, returned);
      if (!accepted) begin
        refused++;
      end
    end
    if (!accepted || (value !== (ENABLE | 16'd777))) begin
      fail($sformatf("the read behind a write returned %04h after %0d refusals", value, refused));
    end
    $display("read behind a write: refused once busy, then %0d more times, then %04h", refused,
             value);

    // the same with the read sent 0 to 11 ring cycles after the write came back
    refused = access_refusals;
    for (int gap = 0; gap < 12; gap++) begin
      logic [15:0] written;
      written = ENABLE | 16'(300 + gap);
      ring_write(TAP_CTRL_ADDRESS + 8'd3, written);
      wait_ring(gap);
      expect_register(TAP_CTRL_ADDRESS + 8'd3, written);
    end
    $display("reads 0 to 11 cycles behind a write: %0d refusals", access_refusals - refused);
    ring_write(TAP_CTRL_ADDRESS + 8'd3, 16'h0000);

    // A ring reset in every nanosecond around a write's crossing. The register must then
    // read what the clk side holds, which a search start shows: with SEARCH_STEPS at 0 the
    // sweep ends at once, and with no traffic it stays busy otherwise.
    ring_write(SEARCH_BASE_ADDRESS, 16'd144);
    writes_kept = 0;
    for (int offset = 0; offset < 40; offset++) begin
      logic [15:0] steps;
      logic [15:0] status;
      logic [15:0] held;
      ring_write(SEARCH_STEPS_ADDRESS, 16'd0);
      ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
      expect_register(SEARCH_STATUS_ADDRESS, 16'h0002);
      wait_ring(12);
      fork
        drive_frame(3'd0, 1'b1, SEARCH_STEPS_ADDRESS, 16'd5);
        begin
          wait_ring(2 + offset / 4);
          #(0.5 + 1.0 * (offset % 4));
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      wait_ring(4);
      ring_read(SEARCH_STEPS_ADDRESS, steps);
      ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
      ring_read(SEARCH_STATUS_ADDRESS, status);
      held = (status == 16'h0001) ? 16'd5 : 16'd0;
      if ((steps !== held) || ((status != 16'h0001) && (status != 16'h0002))) begin
        fail($sformatf("ring reset %0d cycles and %0.1f ns after byte 0 of a write: %s %0d, %s %0d",
                       offset / 4, 0.5 + 1.0 * (offset % 4), "SEARCH_STEPS reads", steps,
                       "the clk side holds", held));
      end
      if (steps == 16'd5) begin
        writes_kept++;
      end
    end
    $display("ring resets across a write: %0d of 40 writes kept", writes_kept);
    if ((writes_kept == 0) || (writes_kept == 40)) begin
      fail($sformatf("%0d of 40 writes survived the ring resets", writes_kept));
    end
    ring_write(SEARCH_STEPS_ADDRESS, 16'd0);
    ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
    ring_write(SEARCH_BASE_ADDRESS, 16'hFFFF);
    ring_write(SCRATCH_ADDRESS, 16'hA5C3);

    transmitted.delete();
    delays = {144};
    amplitudes = {12};
    make_lines(3000, 1'b0, delays, amplitudes);

    fork
      run_traffic();
      begin
        // ring reset alone: the datapath runs on, SCRATCH clears, the copies stay
        wait_until_cycle(traffic_first_cycle + 500);
        frames_out.delete();
        fork
          pulse_reset(1'b0, 1'b1);
          begin
            #1.2;
            wait_ring(1);
            drive_frame(3'd0, 1'b0, ID_ADDRESS, 16'h0000);
          end
        join
        if (frames_out.size() != 0) begin
          fail("a frame came through the ring reset");
        end
        first_frame_read(1'b1, ID_ADDRESS, 1'b1, 16'h584C, "ring reset");
        expect_register(SCRATCH_ADDRESS, 16'h0000);
        expect_register(TAP_CTRL_ADDRESS, ENABLE | 16'd144);
        expect_register(COEF_ADDRESS, 16'd48);
        ring_write(SCRATCH_ADDRESS, 16'h0F0F);
        ring_write(SEARCH_BASE_ADDRESS, 16'd144);
        ring_write(SEARCH_STEPS_ADDRESS, 16'd200);
        ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
        expect_register(SEARCH_STATUS_ADDRESS, 16'h0001);

        // clk reset alone: the datapath and the running search start over with reset
        // values. The node passes frames, takes SCRATCH and refuses clk registers meanwhile,
        // and after the reset until a new snapshot, so that no read shows the tap's setting
        // from before it.
        wait_until_cycle(traffic_first_cycle + 1100);
        frames_out.delete();
        fork
          pulse_reset(1'b1, 1'b0);
          begin
            #1.2;
            drive_frame(3'd0, 1'b0, AMP_ADDRESS, 16'h0000);
          end
        join
        if ((frames_out.size() != 1) || frames_out[0][15]) begin
          fail("a clk register was read during the clk reset");
        end
        epoch_last[0] = reset_assert_edge - 6;
        epoch_first[1] = reset_release_edge + 1;
        first_frame_read(1'b0, TAP_CTRL_ADDRESS, 1'b0, 16'h0000, "clk reset");
        expect_register(TAP_CTRL_ADDRESS, 16'h0000);
        expect_register(SEARCH_STATUS_ADDRESS, 16'h0000);
        expect_register(SCRATCH_ADDRESS, 16'h0F0F);

        // The reset cleared the peaks as well, and a search started now runs from a clean state.
        expect_register(PEAK_ADDRESS, 16'h0000);
        expect_register(PEAK_ADDRESS + 8'd1, 16'h0000);
        ring_write(SEARCH_BASE_ADDRESS, 16'd144);
        ring_write(SEARCH_STEPS_ADDRESS, 16'd2);
        restart_issued = cycle;
        ring_write(SEARCH_CTRL_ADDRESS, 16'd1);
        value = 16'h0001;
        for (int poll = 0; (poll < 20) && (value !== 16'h0002); poll++) begin
          ring_read(SEARCH_STATUS_ADDRESS, value);
        end
        if (value !== 16'h0002) begin
          fail($sformatf("the search started after the clk reset shows status %04h", value));
        end
        read_peaks(restart_delay, restart_value);

        // both together
        wait_until_cycle(traffic_first_cycle + 2100);
        pulse_reset(1'b1, 1'b1);
        epoch_last[1] = reset_assert_edge - 6;
        epoch_first[2] = reset_release_edge + 1;
        first_frame_read(1'b1, ID_ADDRESS, 1'b1, 16'h584C, "reset of both domains");
        expect_register(AMP_ADDRESS, 16'd32);
        expect_register(SCRATCH_ADDRESS, 16'h0000);
        expect_register(COEF_ADDRESS, 16'h0000);
      end
    join
    epoch_first[0] = traffic_first_cycle;
    epoch_last[2] = cycle - 8;
    wait_clk(20);

    setup = default_setup();
    setup.delay[0] = 144;
    setup.enable[0] = 1'b1;
    setup.accumulator[0] = 48 <<< 11;
    setup.freeze = 63;
    cleared = default_setup();
    reference_run(epoch_first[0], epoch_last[0], setup, no_change(), 1'b1, mismatches);
    if (decisions_wrong(0, 7) != 0) begin
      fail($sformatf("%0d wrong decisions with the 144 UI tap", decisions_wrong(0, 7)));
    end
    reference_run(epoch_first[1], epoch_last[1], cleared, no_change(), 1'b1, mismatches);
    found = -1;
    for (int k = restart_issued; (k <= restart_issued + 120) && (found < 0); k++) begin
      int first_word;
      first_word = -1;
      for (int m = 0; m < reference_cycles.size(); m++) begin
        if (reference_cycles[m] >= k - 1) begin
          first_word = m;
          break;
        end
      end
      if (first_word < 0) begin
        break;
      end
      search_reference(first_word, 144, 2, 0);
      if (peaks_agree(restart_delay, restart_value)) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("peaks of the search after the clk reset match no start edge: %04h %04h %04h %04h",
                     restart_delay[0], restart_delay[1], restart_delay[2], restart_delay[3]));
    end else begin
      $display("search after the clk reset: start found at edge %0d, strongest peak at %0d UI", found,
               restart_delay[0][10:0]);
    end
    reference_run(epoch_first[2], epoch_last[2], cleared, no_change(), 1'b1, mismatches);

    // The clk domain enters reset at the second edge after the pin falls: the word
    // launched 5 cycles before it still shows its decision, later ones show nothing.
    // After release the word launched at the first edge is refused and the next one taken.
    for (int e = 1; e < 3; e++) begin
      if (!dec_seen[epoch_last[e - 1] + 7] || err_seen[epoch_last[e - 1] + 8]) begin
        fail($sformatf("the last word before clk reset %0d ends unlike the stage plan", e));
      end
      for (int c = epoch_last[e - 1] + 2; c < epoch_first[e]; c++) begin
        if (dec_seen[c + 6]) begin
          fail($sformatf("a word launched at %0d came out across the clk reset", c));
        end
      end
      if (!dec_seen[epoch_first[e] + 6]) begin
        fail($sformatf("the word launched in the first cycle after reset (%0d) was lost", epoch_first[e]));
      end
    end

    // In test mode the synchronizers hold their outputs released, so neither reset pin
    // reaches a register, and clk registers are still taken and written.
    ring_write(SCRATCH_ADDRESS, 16'h3C3C);
    ring_write(AMP_ADDRESS, 16'd44);
    test_mode = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(4);
    expect_register(SCRATCH_ADDRESS, 16'h3C3C);
    expect_register(AMP_ADDRESS, 16'd44);
    ring_write(AMP_ADDRESS, 16'd36);
    expect_register(AMP_ADDRESS, 16'd36);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    test_mode = 1'b0;
  endtask

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL");
    $error("watchdog: run did not finish");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "loop144";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "loop144": test_loop144();
      "longest": test_longest();
      "adapt": test_adapt();
      "search": test_search();
      "resets": test_resets();
      "delay": test_delay();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(4);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
      $finish;
    end
  end

endmodule
