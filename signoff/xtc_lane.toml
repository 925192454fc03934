include = "signoff/xtc_lane.limits.toml"
design = "designs/xtc_lane.json"

[files]
synth = "build/xtc_lane/synth.v"
def = "build/xtc_lane/final.def"
gds = "build/xtc_lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_lane.shift.sdc"]

# Release 1.3's ring rule: no node takes a frame whose accepted bit arrives set
[[extra_bench]]
top = "xtc_lane_ring_rule_tb"
files = ["tb/ring_rule/xtc_lane_ring_rule_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring_rule"]

# AMP written while full-rate words flow: every word is sliced with one AMP
[[extra_bench]]
top = "xtc_lane_amp_write_tb"
files = ["tb/amp_write/xtc_lane_amp_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=amp_write"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, derived in the integration notes, section Port budgets
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [-0.395, 0.01]

[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock-domain crossings, as the specification's Register ring and Resets sections describe them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_rst_clk.stage1", "u_rst_ring.stage1", "u_ring_rst_clk.stage1", "u_ring_rst_ring.stage1"]
modes = ["func"]
reason = "each reset enters both domains through a two-stage synchronizer"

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

# Pins, their order along each edge, outline and ports of release 1.1
[frozen]
start = "views/release-1.1/xtc_lane.floorplan.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the layout keeps release 1.1's pins, their order along each edge, outline and ports"
