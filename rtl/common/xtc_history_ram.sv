// Decision history memory: one 64-word register file, both ports on clk
module xtc_history_ram #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             wen,
  input  logic [5:0]       waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             ren,
  input  logic [5:0]       raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [63:0] wdata_full;
  logic [63:0] wmask_full;
  logic [63:0] rdata_full;

  // unused bits masked off on write
  if (WIDTH < 64) begin : g_narrow
    assign wdata_full = {{(64 - WIDTH){1'b0}}, wdata};
    assign wmask_full = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
  end else begin : g_full
    assign wdata_full = wdata;
    assign wmask_full = {64{1'b1}};
  end

  fakeregfile_64x64 u_ram (
    .rdata_out (rdata_full),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .wdata_in  (wdata_full),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask_full),
    .wclk      (clk)
  );

  assign rdata = rdata_full[WIDTH-1:0];

endmodule
