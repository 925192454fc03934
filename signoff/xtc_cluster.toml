include = "signoff/xtc_cluster.limits.toml"
design = "design.json"

[vars]
lane_views = "build/xtc_lane/views"

[files]
synth = "build/xtc_cluster/synth.v"
def = "build/xtc_cluster/final.def"
gds = "build/xtc_cluster/final.gds"

# The lane's views: from the routed lane, or planning views of the placed lane (-D lane_views=...)
[[macro]]
name = "xtc_lane"
lef = "$lane_views/xtc_lane.lef"
gds = "build/xtc_lane/final.gds"
lib = { slow = "$lane_views/xtc_lane_ss.lib", typical = "$lane_views/xtc_lane_tt.lib", fast = "$lane_views/xtc_lane_ff.lib" }

[[macro]]
name = "rx_macro"
lef = "views/rx_macro.lef"
lib = { slow = "views/rx_macro_ss.lib", typical = "views/rx_macro_tt.lib", fast = "views/rx_macro_ff.lib" }
model = ["models/rx_macro_feed.sv", "models/rx_macro.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in func: scan_en is held low, and the budgets bound the idle paths into and out of the chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# Functional ports in shift, held to the scan budget
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Clock-domain crossings of the top, as the specification's Register ring and Resets sections describe them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_rst_sync_lanes.stage1", "u_rst_sync_ring.stage1", "u_ring_rst_sync_clk.stage1", "u_ring_rst_sync_ring.stage1"]
modes = ["func"]
reason = "each reset enters the top's clk and ring_clk domains through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "u_rst_sync_lanes.stage2"]
to = ["u_lane*.ring_rst_n", "u_lane*.rst_n"]
modes = ["func"]
reason = "each lane synchronizes both resets into its own clk and ring_clk domains, as the lane's sign-off lists"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_node.acknowledge", "u_ring.u_node.snapshot_request", "u_ring.u_node.snapshot_acknowledge"]
reason = "toggle request and acknowledge of the write crossing and of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.hold_address", "u_ring.u_node.hold_data"]
reason = "held write address and data, taken on the clk side only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.status_hold"]
to = ["u_ring.u_node.status_copy"]
reason = "held status, copied on the ring side only after the synchronized snapshot acknowledge toggles"
