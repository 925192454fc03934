// The top's ring node and its registers. Configuration is written into a clock-gated bank on the
// clk side and read back through the node's snapshot. Copy delays are stored as whole words and a
// symbol offset, so the history needs no divider, and a write that changes a delay is flagged.
module top_ring (
  input  logic             ring_clk,
  input  logic             ring_rst_n_ring,
  input  logic             rst_n_ring,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  input  logic             clk,
  input  logic             rst_n_clk,
  input  logic             ring_rst_n_clk,
  input  logic             scan_en,

  input  logic             valid_mismatch,
  output logic [7:0]       copy_enable,
  output logic [7:0][6:0]  copy_words,
  output logic [7:0][4:0]  copy_offset,
  output logic [7:0]       copy_delay_changed,
  output logic [7:0][2:0]  crossbar_select,
  output logic             search_start,
  output logic [1:0]       search_victim,
  output logic [1:0]       search_aggressor,
  output logic [7:0]       search_base,
  output logic [7:0]       search_steps,
  output logic [9:0]       search_dwell,
  input  logic             search_busy,
  input  logic             search_done,
  input  logic [3:0]       peak_valid,
  input  logic [43:0]      peak_delay,
  input  logic [63:0]      peak_value
);

  localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0] ADDRESS_COPY      = 8'h10;
  localparam logic [7:0] ADDRESS_CROSSBAR  = 8'h18;
  localparam logic [7:0] ADDRESS_XS_CTRL   = 8'h20;
  localparam logic [7:0] ADDRESS_XS_BASE   = 8'h21;
  localparam logic [7:0] ADDRESS_XS_STEPS  = 8'h22;
  localparam logic [7:0] ADDRESS_XS_DWELL  = 8'h23;
  localparam logic [7:0] ADDRESS_XS_STATUS = 8'h24;
  localparam logic [7:0] ADDRESS_XS_PEAK   = 8'h28;

  // snapshot fields
  localparam int STATUS_PEAK_VALID = 3;
  localparam int STATUS_PEAK_DELAY = 7;
  localparam int STATUS_PEAK_VALUE = 51;
  localparam int STATUS_COPY_ENABLE = 111;
  localparam int STATUS_COPY_WORDS = STATUS_COPY_ENABLE + 8;
  localparam int STATUS_COPY_OFFSET = STATUS_COPY_WORDS + 56;
  localparam int STATUS_CROSSBAR = STATUS_COPY_OFFSET + 40;
  localparam int STATUS_XS_LANES = STATUS_CROSSBAR + 24;
  localparam int STATUS_XS_BASE = STATUS_XS_LANES + 4;
  localparam int STATUS_XS_STEPS = STATUS_XS_BASE + 8;
  localparam int STATUS_XS_DWELL = STATUS_XS_STEPS + 8;
  localparam int STATUS_WIDTH = STATUS_XS_DWELL + 10;

  logic [7:0]              address;
  logic                    address_clk;
  logic [15:0]             read_data;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    write_strobe;
  logic [7:0]              write_address;
  logic [15:0]             write_data;
  logic [STATUS_WIDTH-1:0] status;
  logic                    mismatch_sticky;
  logic [3:0]              search_lanes;

  xtc_ring_node #(
    .ID           (16'h5854),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n_ring (ring_rst_n_ring),
    .rst_n_ring      (rst_n_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .address         (address),
    .address_clk     (address_clk),
    .read_data       (read_data),
    .status_copy     (status_copy),
    .status_ready    (),
    .clk             (clk),
    .rst_n_clk       (rst_n_clk),
    .ring_rst_n_clk  (ring_rst_n_clk),
    .write_strobe    (write_strobe),
    .write_address   (write_address),
    .write_data      (write_data),
    .status          (status)
  );

  // address decode
  assign address_clk = (address == ADDRESS_STATUS)
                       || (address[7:4] == ADDRESS_COPY[7:4])
                       || (address == ADDRESS_XS_CTRL)
                       || (address == ADDRESS_XS_BASE)
                       || (address == ADDRESS_XS_STEPS)
                       || (address == ADDRESS_XS_DWELL)
                       || (address == ADDRESS_XS_STATUS)
                       || (address[7:3] == ADDRESS_XS_PEAK[7:3]);

  // read data; unmapped addresses read 0
  logic [2:0]  read_copy;
  logic [6:0]  read_words;
  logic [4:0]  read_offset;
  logic [1:0]  peak_index;

  // A copy's delay reads back in UI: 24 x words + offset, or (3 x words + offset / 8) eighths.
  assign read_copy = address[2:0];
  assign read_words = status_copy[STATUS_COPY_WORDS + 7*read_copy +: 7];
  assign read_offset = status_copy[STATUS_COPY_OFFSET + 5*read_copy +: 5];
  assign peak_index = address[2:1];

  always_comb begin
    read_data = 16'd0;
    if (address == ADDRESS_STATUS) begin
      read_data[0] = status_copy[0];
    end
    if (address[7:3] == ADDRESS_COPY[7:3]) begin
      read_data[15] = status_copy[STATUS_COPY_ENABLE + int'(read_copy)];
      read_data[10:3] = {1'b0, read_words} + {read_words, 1'b0} + {6'd0, read_offset[4:3]};
      read_data[2:0] = read_offset[2:0];
    end
    if (address[7:3] == ADDRESS_CROSSBAR[7:3]) begin
      read_data[2:0] = status_copy[STATUS_CROSSBAR + 3*read_copy +: 3];
    end
    if (address == ADDRESS_XS_CTRL) begin
      read_data[5:2] = status_copy[STATUS_XS_LANES +: 4];
    end
    if (address == ADDRESS_XS_BASE) begin
      read_data[10:3] = status_copy[STATUS_XS_BASE +: 8];
    end
    if (address == ADDRESS_XS_STEPS) begin
      read_data[7:0] = status_copy[STATUS_XS_STEPS +: 8];
    end
    if (address == ADDRESS_XS_DWELL) begin
      read_data[9:0] = status_copy[STATUS_XS_DWELL +: 10];
    end
    if (address == ADDRESS_XS_STATUS) begin
      read_data[1:0] = status_copy[2:1];
    end
    if ((address[7:3] == ADDRESS_XS_PEAK[7:3]) && !address[0]) begin
      read_data[15] = status_copy[STATUS_PEAK_VALID + int'(peak_index)];
      read_data[10:0] = status_copy[STATUS_PEAK_DELAY + 11*peak_index +: 11];
    end
    if ((address[7:3] == ADDRESS_XS_PEAK[7:3]) && address[0]) begin
      read_data[15:1] = status_copy[STATUS_PEAK_VALUE + 15*peak_index +: 15];
    end
  end

  // status to the snapshot crossing
  logic [59:0] peak_value_high;

  // A peak is a sum of words that each add an even number, so bit 0 is always 0 and is not carried.
  for (genvar peak = 0; peak < 4; peak++) begin : g_peak_value
    assign peak_value_high[15*peak +: 15] = peak_value[16*peak + 1 +: 15];
  end

  assign status = {search_dwell, search_steps, search_base, search_lanes, crossbar_select, copy_offset,
                   copy_words, copy_enable,
                   peak_value_high, peak_delay, peak_valid, search_done, search_busy, mismatch_sticky};

  // A mismatch in the cycle of a clearing write keeps the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      mismatch_sticky <= 1'b0;
    end else if (valid_mismatch) begin
      mismatch_sticky <= 1'b1;
    end else if (write_strobe && (write_address == ADDRESS_STATUS) && write_data[0]) begin
      mismatch_sticky <= 1'b0;
    end
  end

  // clk-side configuration bank
  logic       bank_clk;
  logic [2:0] write_copy;
  logic       write_to_copy;
  logic [7:0] write_eighths;
  logic [6:0] write_words;
  logic [4:0] write_offset;

  xtc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write_strobe || !rst_n_clk),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // delay in UI to whole words and offset: D / 24 = (D / 8) / 3
  assign write_copy = write_address[2:0];
  assign write_to_copy = write_strobe && (write_address[7:3] == ADDRESS_COPY[7:3]);
  assign write_eighths = write_data[10:3];
  assign write_words = 7'(write_eighths / 8'd3);
  assign write_offset = {2'(write_eighths % 8'd3), write_data[2:0]};

  for (genvar copy = 0; copy < 8; copy++) begin : g_copy_changed
    assign copy_delay_changed[copy] = write_to_copy
                                      && (write_copy == copy)
                                      && ({write_words, write_offset} != {copy_words[copy], copy_offset[copy]});
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n_clk) begin
      copy_enable <= '0;
      copy_words <= '0;
      copy_offset <= '0;
      crossbar_select <= '0;
      search_base <= '0;
      search_steps <= '0;
      search_dwell <= '0;
      search_lanes <= '0;
    end else if (write_strobe) begin
      if (write_to_copy) begin
        copy_enable[write_copy] <= write_data[15];
        copy_words[write_copy] <= write_words;
        copy_offset[write_copy] <= write_offset;
      end
      if (write_address[7:3] == ADDRESS_CROSSBAR[7:3]) begin
        crossbar_select[write_address[2:0]] <= write_data[2:0];
      end
      if (write_address == ADDRESS_XS_CTRL) begin
        search_lanes <= write_data[5:2];
      end
      if (write_address == ADDRESS_XS_BASE) begin
        search_base <= write_data[10:3];
      end
      if (write_address == ADDRESS_XS_STEPS) begin
        search_steps <= write_data[7:0];
      end
      if (write_address == ADDRESS_XS_DWELL) begin
        search_dwell <= write_data[9:0];
      end
    end
  end

  // The sweep takes its victim and aggressor from the starting write itself.
  assign search_start = write_strobe && (write_address == ADDRESS_XS_CTRL) && write_data[0];
  assign search_victim = write_data[3:2];
  assign search_aggressor = write_data[5:4];

endmodule
