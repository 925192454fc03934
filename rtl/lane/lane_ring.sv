// Lane ring node and register map. Configuration lives in clk behind the node's write
// crossing, and every clk register is read from the node's snapshot.
module lane_ring #(
  parameter int REFLECTION_TAPS = 4
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n_ring,
  input  logic                          rst_n_ring,
  input  logic [7:0]                    ring_in_data,
  input  logic                          ring_in_valid,
  output logic [7:0]                    ring_out_data,
  output logic                          ring_out_valid,

  input  logic                          clk,
  input  logic                          rst_n_clk,
  input  logic                          ring_rst_n_clk,
  input  logic                          scan_en,
  output logic [7:0]                    amp,
  output logic [3:0]                    lms_step,
  output logic [REFLECTION_TAPS+1:0]    lms_freeze,
  output logic [REFLECTION_TAPS*11-1:0] tap_delay,
  output logic [REFLECTION_TAPS-1:0]    tap_enable,
  output logic [1:0]                    xtap_enable,
  output logic [7:0]                    search_base,
  output logic [7:0]                    search_steps,
  output logic [9:0]                    search_dwell,
  output logic                          search_start,
  output logic [REFLECTION_TAPS+1:0]    coefficient_load,
  output logic [8:0]                    coefficient_value,
  input  logic [(REFLECTION_TAPS+2)*9-1:0] coefficient,
  input  logic                          search_busy,
  input  logic                          search_done,
  input  logic [3:0]                    peak_valid,
  input  logic [43:0]                   peak_delay,
  input  logic [63:0]                   peak_value
);

  localparam int TAPS = REFLECTION_TAPS + 2;
  localparam int CROSSTALK_FREEZE = 8;

  // snapshot fields
  localparam int STATUS_SEARCH = TAPS * 9;
  localparam int STATUS_VALID = STATUS_SEARCH + 2;
  localparam int STATUS_DELAY = STATUS_VALID + 4;
  localparam int STATUS_VALUE = STATUS_DELAY + 44;
  localparam int STATUS_AMP = STATUS_VALUE + 64;
  localparam int STATUS_STEP = STATUS_AMP + 8;
  localparam int STATUS_FREEZE = STATUS_STEP + 4;
  localparam int STATUS_TAP_DELAY = STATUS_FREEZE + TAPS;
  localparam int STATUS_TAP_ENABLE = STATUS_TAP_DELAY + REFLECTION_TAPS * 11;
  localparam int STATUS_XTAP_ENABLE = STATUS_TAP_ENABLE + REFLECTION_TAPS;
  localparam int STATUS_BASE = STATUS_XTAP_ENABLE + 2;
  localparam int STATUS_STEPS = STATUS_BASE + 8;
  localparam int STATUS_DWELL = STATUS_STEPS + 8;
  localparam int STATUS_WIDTH = STATUS_DWELL + 10;

  localparam logic [7:0] AMP_ADDRESS           = 8'h04;
  localparam logic [7:0] LMS_CTRL_ADDRESS      = 8'h05;
  localparam logic [7:0] TAP_CTRL_ADDRESS      = 8'h10;
  localparam logic [7:0] XTAP_CTRL_ADDRESS     = 8'h14;
  localparam logic [7:0] COEF_ADDRESS          = 8'h18;
  localparam logic [7:0] XCOEF_ADDRESS         = 8'h1C;
  localparam logic [7:0] SEARCH_CTRL_ADDRESS   = 8'h20;
  localparam logic [7:0] SEARCH_BASE_ADDRESS   = 8'h21;
  localparam logic [7:0] SEARCH_STEPS_ADDRESS  = 8'h22;
  localparam logic [7:0] SEARCH_DWELL_ADDRESS  = 8'h23;
  localparam logic [7:0] SEARCH_STATUS_ADDRESS = 8'h24;
  localparam logic [7:0] PEAK_ADDRESS          = 8'h28;

  logic [7:0]  address;
  logic        address_clk;
  logic [15:0] read_data;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        config_clk;

  assign status = {search_dwell, search_steps, search_base, xtap_enable, tap_enable, tap_delay,
                   lms_freeze, lms_step, amp,
                   peak_value, peak_delay, peak_valid, search_done, search_busy, coefficient};

  xtc_ring_node #(
    .ID           (16'h584C),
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

  // configuration bank in clk
  xtc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe || !rst_n_clk),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n_clk) begin
      amp <= 8'd32;
      lms_step <= 4'd4;
      lms_freeze <= '0;
      tap_delay <= '0;
      tap_enable <= '0;
      xtap_enable <= '0;
      search_base <= 8'd0;
      search_steps <= 8'd0;
      search_dwell <= 10'd0;
    end else if (write_strobe) begin
      if (write_address == AMP_ADDRESS) begin
        amp <= write_data[7:0];
      end
      if (write_address == LMS_CTRL_ADDRESS) begin
        lms_step <= write_data[3:0];
        lms_freeze[REFLECTION_TAPS-1:0] <= write_data[4 +: REFLECTION_TAPS];
        lms_freeze[TAPS-1:REFLECTION_TAPS] <= write_data[CROSSTALK_FREEZE +: 2];
      end
      for (int j = 0; j < REFLECTION_TAPS; j++) begin
        if (write_address == TAP_CTRL_ADDRESS + 8'(j)) begin
          tap_delay[11*j +: 11] <= write_data[10:0];
          tap_enable[j] <= write_data[15];
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (write_address == XTAP_CTRL_ADDRESS + 8'(t)) begin
          xtap_enable[t] <= write_data[15];
        end
      end
      if (write_address == SEARCH_BASE_ADDRESS) begin
        search_base <= write_data[10:3];
      end
      if (write_address == SEARCH_STEPS_ADDRESS) begin
        search_steps <= write_data[7:0];
      end
      if (write_address == SEARCH_DWELL_ADDRESS) begin
        search_dwell <= write_data[9:0];
      end
    end
  end

  // strobes that act once
  assign search_start = write_strobe && (write_address == SEARCH_CTRL_ADDRESS) && write_data[0];
  assign coefficient_value = write_data[8:0];

  always_comb begin
    for (int j = 0; j < REFLECTION_TAPS; j++) begin
      coefficient_load[j] = write_strobe && (write_address == COEF_ADDRESS + 8'(j));
    end
    for (int t = 0; t < 2; t++) begin
      coefficient_load[REFLECTION_TAPS + t] = write_strobe && (write_address == XCOEF_ADDRESS + 8'(t));
    end
  end

  // register map for reads and for the node's acceptance rules
  always_comb begin
    read_data = 16'd0;
    address_clk = 1'b0;
    if (address == AMP_ADDRESS) begin
      address_clk = 1'b1;
      read_data[7:0] = status_copy[STATUS_AMP +: 8];
    end
    if (address == LMS_CTRL_ADDRESS) begin
      address_clk = 1'b1;
      read_data[3:0] = status_copy[STATUS_STEP +: 4];
      read_data[4 +: REFLECTION_TAPS] = status_copy[STATUS_FREEZE +: REFLECTION_TAPS];
      read_data[CROSSTALK_FREEZE +: 2] = status_copy[STATUS_FREEZE + REFLECTION_TAPS +: 2];
    end
    for (int j = 0; j < REFLECTION_TAPS; j++) begin
      if (address == TAP_CTRL_ADDRESS + 8'(j)) begin
        address_clk = 1'b1;
        read_data = {status_copy[STATUS_TAP_ENABLE + j], 4'd0,
                     status_copy[STATUS_TAP_DELAY + 11*j +: 11]};
      end
      if (address == COEF_ADDRESS + 8'(j)) begin
        address_clk = 1'b1;
        read_data = 16'(signed'(status_copy[9*j +: 9]));
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (address == XTAP_CTRL_ADDRESS + 8'(t)) begin
        address_clk = 1'b1;
        read_data = {status_copy[STATUS_XTAP_ENABLE + t], 15'd0};
      end
      if (address == XCOEF_ADDRESS + 8'(t)) begin
        address_clk = 1'b1;
        read_data = 16'(signed'(status_copy[9*(REFLECTION_TAPS + t) +: 9]));
      end
    end
    if (address == SEARCH_CTRL_ADDRESS) begin
      address_clk = 1'b1;
    end
    if (address == SEARCH_BASE_ADDRESS) begin
      address_clk = 1'b1;
      read_data[10:3] = status_copy[STATUS_BASE +: 8];
    end
    if (address == SEARCH_STEPS_ADDRESS) begin
      address_clk = 1'b1;
      read_data[7:0] = status_copy[STATUS_STEPS +: 8];
    end
    if (address == SEARCH_DWELL_ADDRESS) begin
      address_clk = 1'b1;
      read_data[9:0] = status_copy[STATUS_DWELL +: 10];
    end
    if (address == SEARCH_STATUS_ADDRESS) begin
      address_clk = 1'b1;
      read_data[1:0] = status_copy[STATUS_SEARCH +: 2];
    end
    for (int k = 0; k < 4; k++) begin
      if (address == PEAK_ADDRESS + 8'(2 * k)) begin
        address_clk = 1'b1;
        read_data = {status_copy[STATUS_VALID + k], 4'd0, status_copy[STATUS_DELAY + 11*k +: 11]};
      end
      if (address == PEAK_ADDRESS + 8'(2 * k + 1)) begin
        address_clk = 1'b1;
        read_data = status_copy[STATUS_VALUE + 16*k +: 16];
      end
    end
  end

endmodule
