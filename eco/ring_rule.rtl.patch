Release 1.3's one RTL change on release 1.2 (commit 83281d4), for patch -p1 in the repository's root.
make check-rtl-change applies it to release 1.2's RTL and compares the result with rtl/.

diff --git a/rtl/common/xtc_ring_node.sv b/rtl/common/xtc_ring_node.sv
index 35c0c72..b72aef5 100644
--- a/rtl/common/xtc_ring_node.sv
+++ b/rtl/common/xtc_ring_node.sv
@@ -103,7 +103,8 @@ module xtc_ring_node #(
   assign own_register = (address == ADDRESS_ID) || (address == ADDRESS_SCRATCH);
   assign clk_register = address_clk && !own_register;
   assign clk_ready = rst_n_ring && !busy && status_ready;
-  assign take = address_byte && frame_addressed && (!clk_register || clk_ready);
+  // A frame whose accepted bit arrives set passes as a frame for another node does.
+  assign take = address_byte && frame_addressed && !ring_in_data[7] && (!clk_register || clk_ready);
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n_ring) begin
