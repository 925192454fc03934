// Lane ring node and register map. Configuration lives in clk behind the node's write
// crossing, with ring-side copies for reads; coefficients, search status and peaks are
// read from the node's status snapshot.
module lane_ring #(
  parameter int REFLECTION_TAPS = 3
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
  localparam int CROSSTALK_FREEZE = (REFLECTION_TAPS + 4 > 7) ? REFLECTION_TAPS + 4 : 7;
  localparam int STATUS_WIDTH = TAPS * 9 + 2 + 4 + 44 + 64;
  localparam int STATUS_SEARCH = TAPS * 9;
  localparam int STATUS_VALID = STATUS_SEARCH + 2;
  localparam int STATUS_DELAY = STATUS_VALID + 4;
  localparam int STATUS_VALUE = STATUS_DELAY + 44;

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
  logic        address_status;
  logic [15:0] read_data;
  logic        applied;
  logic [7:0]  applied_address;
  logic [15:0] applied_data;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        config_clk;

  logic [7:0]  amp_copy;
  logic [3:0]  step_copy;
  logic [TAPS-1:0] freeze_copy;
  logic [10:0] delay_copy [REFLECTION_TAPS];
  logic [REFLECTION_TAPS-1:0] enable_copy;
  logic [1:0]  xtap_copy;
  logic [7:0]  base_copy;
  logic [7:0]  steps_copy;
  logic [9:0]  dwell_copy;

  assign status = {peak_value, peak_delay, peak_valid, search_done, search_busy, coefficient};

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
    .address_status  (address_status),
    .read_data       (read_data),
    .applied         (applied),
    .applied_address (applied_address),
    .applied_data    (applied_data),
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

  // ring-side copies, kept through a ring reset since the registers keep their values
  always_ff @(posedge ring_clk) begin
    if (!rst_n_ring) begin
      amp_copy <= 8'd32;
      step_copy <= 4'd4;
      freeze_copy <= '0;
      for (int j = 0; j < REFLECTION_TAPS; j++) begin
        delay_copy[j] <= 11'd0;
      end
      enable_copy <= '0;
      xtap_copy <= '0;
      base_copy <= 8'd0;
      steps_copy <= 8'd0;
      dwell_copy <= 10'd0;
    end else if (applied) begin
      if (applied_address == AMP_ADDRESS) begin
        amp_copy <= applied_data[7:0];
      end
      if (applied_address == LMS_CTRL_ADDRESS) begin
        step_copy <= applied_data[3:0];
        freeze_copy[REFLECTION_TAPS-1:0] <= applied_data[4 +: REFLECTION_TAPS];
        freeze_copy[TAPS-1:REFLECTION_TAPS] <= applied_data[CROSSTALK_FREEZE +: 2];
      end
      for (int j = 0; j < REFLECTION_TAPS; j++) begin
        if (applied_address == TAP_CTRL_ADDRESS + 8'(j)) begin
          delay_copy[j] <= applied_data[10:0];
          enable_copy[j] <= applied_data[15];
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (applied_address == XTAP_CTRL_ADDRESS + 8'(t)) begin
          xtap_copy[t] <= applied_data[15];
        end
      end
      if (applied_address == SEARCH_BASE_ADDRESS) begin
        base_copy <= applied_data[10:3];
      end
      if (applied_address == SEARCH_STEPS_ADDRESS) begin
        steps_copy <= applied_data[7:0];
      end
      if (applied_address == SEARCH_DWELL_ADDRESS) begin
        dwell_copy <= applied_data[9:0];
      end
    end
  end

  // register map for reads and for the node's acceptance rules
  always_comb begin
    read_data = 16'd0;
    address_clk = 1'b0;
    address_status = 1'b0;
    if (address == AMP_ADDRESS) begin
      address_clk = 1'b1;
      read_data = {8'd0, amp_copy};
    end
    if (address == LMS_CTRL_ADDRESS) begin
      address_clk = 1'b1;
      read_data[3:0] = step_copy;
      read_data[4 +: REFLECTION_TAPS] = freeze_copy[REFLECTION_TAPS-1:0];
      read_data[CROSSTALK_FREEZE +: 2] = freeze_copy[TAPS-1:REFLECTION_TAPS];
    end
    for (int j = 0; j < REFLECTION_TAPS; j++) begin
      if (address == TAP_CTRL_ADDRESS + 8'(j)) begin
        address_clk = 1'b1;
        read_data = {enable_copy[j], 4'd0, delay_copy[j]};
      end
      if (address == COEF_ADDRESS + 8'(j)) begin
        address_clk = 1'b1;
        address_status = 1'b1;
        read_data = 16'(signed'(status_copy[9*j +: 9]));
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (address == XTAP_CTRL_ADDRESS + 8'(t)) begin
        address_clk = 1'b1;
        read_data = {xtap_copy[t], 15'd0};
      end
      if (address == XCOEF_ADDRESS + 8'(t)) begin
        address_clk = 1'b1;
        address_status = 1'b1;
        read_data = 16'(signed'(status_copy[9*(REFLECTION_TAPS + t) +: 9]));
      end
    end
    if (address == SEARCH_CTRL_ADDRESS) begin
      address_clk = 1'b1;
    end
    if (address == SEARCH_BASE_ADDRESS) begin
      address_clk = 1'b1;
      read_data = {5'd0, base_copy, 3'd0};
    end
    if (address == SEARCH_STEPS_ADDRESS) begin
      address_clk = 1'b1;
      read_data = {8'd0, steps_copy};
    end
    if (address == SEARCH_DWELL_ADDRESS) begin
      address_clk = 1'b1;
      read_data = {6'd0, dwell_copy};
    end
    if (address == SEARCH_STATUS_ADDRESS) begin
      address_clk = 1'b1;
      address_status = 1'b1;
      read_data = {14'd0, status_copy[STATUS_SEARCH +: 2]};
    end
    for (int k = 0; k < 4; k++) begin
      if (address == PEAK_ADDRESS + 8'(2 * k)) begin
        address_clk = 1'b1;
        address_status = 1'b1;
        read_data = {status_copy[STATUS_VALID + k], 4'd0, status_copy[STATUS_DELAY + 11*k +: 11]};
      end
      if (address == PEAK_ADDRESS + 8'(2 * k + 1)) begin
        address_clk = 1'b1;
        address_status = 1'b1;
        read_data = status_copy[STATUS_VALUE + 16*k +: 16];
      end
    end
  end

endmodule
