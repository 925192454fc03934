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
