// Register ring node: passes frames on with the hop count less one, takes the frames
// addressed to it, carries their writes into clk and brings snapshots of the clk side back.
module xtc_ring_node #(
  parameter logic [15:0] ID           = 16'h0000,
  parameter int          STATUS_WIDTH = 16
) (
  // ring side
  input  logic                    ring_clk,
  input  logic                    ring_rst_n_ring,
  input  logic                    rst_n_ring,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,
  output logic [7:0]              address,
  input  logic                    address_clk,
  input  logic [15:0]             read_data,
  output logic [STATUS_WIDTH-1:0] status_copy,
  output logic                    status_ready,

  // clk side
  input  logic                    clk,
  input  logic                    rst_n_clk,
  input  logic                    ring_rst_n_clk,
  output logic                    write_strobe,
  output logic [7:0]              write_address,
  output logic [15:0]             write_data,
  input  logic [STATUS_WIDTH-1:0] status
);

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;

  logic             clear_ring;
  logic             clear_clk;

  logic [1:0]       out_position;
  logic [1:0]       in_position;
  logic             frame_addressed;
  logic             frame_write;

  logic             address_byte;
  logic             own_register;
  logic             clk_register;
  logic             clk_ready;
  logic             take;
  logic             write_now;

  logic             taken;
  logic             taken_write;
  logic             taken_clk;
  logic [7:0]       taken_address;
  logic [15:0]      read_hold;
  logic [15:0]      scratch;

  logic [7:0]       hold_address;
  logic [15:0]      hold_data;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             acknowledge_seen;
  logic             applied;
  logic             request_sync;
  logic             busy;

  logic             snapshot_request;
  logic             snapshot_request_sync;
  logic             snapshot_acknowledge;
  logic             snapshot_acknowledge_sync;
  logic             snapshot_seen;
  logic             snapshot_issue;
  logic             snapshot_done;
  logic             snapshot_fresh;
  logic             capture;
  logic [STATUS_WIDTH-1:0] status_hold;

  // Both halves of each crossing are cleared while either domain is in reset.
  assign clear_ring = !ring_rst_n_ring || !rst_n_ring;
  assign clear_clk = !rst_n_clk || !ring_rst_n_clk;

  // position of the input byte within its run of valid bytes
  assign in_position = ring_out_valid ? out_position + 2'd1 : 2'd0;

  always_ff @(posedge ring_clk) begin
    out_position <= in_position;
    if (!ring_rst_n_ring) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_position == 2'd0) begin
      frame_addressed <= (ring_in_data[7:5] == 3'd0);
      frame_write <= ring_in_data[4];
    end
  end

  // acceptance, decided while the address byte passes
  assign address = {1'b0, ring_in_data[6:0]};
  assign address_byte = ring_in_valid && (in_position == 2'd1);
  assign own_register = (address == ADDRESS_ID) || (address == ADDRESS_SCRATCH);
  assign clk_register = address_clk && !own_register;
  assign clk_ready = rst_n_ring && !busy && status_ready;
  // A frame whose accepted bit arrives set passes as a frame for another node does.
  assign take = address_byte && frame_addressed && !ring_in_data[7] && (!clk_register || clk_ready);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_ring) begin
      taken <= 1'b0;
    end else if (address_byte) begin
      taken <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_byte) begin
      taken_write <= frame_write;
      taken_clk <= clk_register;
      taken_address <= address;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      if (address == ADDRESS_ID) begin
        read_hold <= ID;
      end else if (address == ADDRESS_SCRATCH) begin
        read_hold <= scratch;
      end else begin
        read_hold <= read_data;
      end
    end
  end

  // output stage, the node's only register stage on the ring
  always_ff @(posedge ring_clk) begin
    if (in_position == 2'd0) begin
      ring_out_data <= {ring_in_data[7:5] - 3'd1, ring_in_data[4:0]};
    end else if (in_position == 2'd1) begin
      ring_out_data <= {ring_in_data[7] || take, ring_in_data[6:0]};
    end else if (taken && !taken_write && (in_position == 2'd2)) begin
      ring_out_data <= read_hold[7:0];
    end else if (taken && !taken_write && (in_position == 2'd3)) begin
      ring_out_data <= read_hold[15:8];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // A write goes ahead only once byte 3 arrives. Byte 2 of a write passes unchanged, so it
  // is still in the output stage then.
  assign write_now = taken && taken_write && ring_in_valid && (in_position == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_ring) begin
      scratch <= 16'd0;
    end else if (write_now && (taken_address == ADDRESS_SCRATCH)) begin
      scratch <= {ring_in_data, ring_out_data};
    end
  end

  // write crossing, ring half
  always_ff @(posedge ring_clk) begin
    if (write_now && taken_clk) begin
      hold_address <= taken_address;
      hold_data <= {ring_in_data, ring_out_data};
    end
  end

  xtc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .clear (clear_ring),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (clear_ring) begin
      request <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (write_now && taken_clk) begin
        request <= !request;
      end
    end
  end

  assign busy = request ^ acknowledge_seen;
  assign applied = acknowledge_sync ^ acknowledge_seen;

  // write crossing, clk half
  xtc_sync u_request_sync (
    .clk   (clk),
    .clear (clear_clk),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign write_strobe = (request_sync ^ acknowledge) && !clear_clk;
  assign write_address = hold_address;
  assign write_data = hold_data;

  // snapshots, requested one after another
  xtc_sync u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .clear (clear_ring),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  assign snapshot_issue = (snapshot_request == snapshot_seen);
  assign snapshot_done = snapshot_acknowledge_sync ^ snapshot_seen;

  // Accesses wait for a snapshot requested after the last applied write and after both
  // resets, so that no read returns a value from before them. The clk side has applied a
  // write before its acknowledge arrives, so a request issued in that cycle already counts.
  always_ff @(posedge ring_clk) begin
    if (clear_ring) begin
      snapshot_request <= 1'b0;
      snapshot_seen <= 1'b0;
      snapshot_fresh <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      snapshot_seen <= snapshot_acknowledge_sync;
      if (snapshot_issue) begin
        snapshot_request <= !snapshot_request;
        snapshot_fresh <= 1'b1;
      end else if (applied) begin
        snapshot_fresh <= 1'b0;
      end
      if (applied) begin
        status_ready <= 1'b0;
      end else if (snapshot_done && snapshot_fresh) begin
        status_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot_done) begin
      status_copy <= status_hold;
    end
  end

  xtc_sync u_snapshot_request_sync (
    .clk   (clk),
    .clear (clear_clk),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign capture = (snapshot_request_sync ^ snapshot_acknowledge) && !clear_clk;

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      status_hold <= status;
    end
  end

endmodule
