# Vasteras-XTC cluster top: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own 13,000-cell estimate; lanes are hardened blocks

[limits]
ir_drop_pct = 2.0                  # the top's share of the 2.5% VDD and VSS drop; VDDA's limit is 2.0

[routing]
top_layer = "M7"                   # the top routes to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[timing]
max_delay_ns = 0.888               # a crossing into clk settles within one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz from the receive macro
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 5.0                    # 200 MHz from the test pin, which shifts and gives the capture pulses
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pcs_*"                     # decisions to the PCS
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"                   # scan ports 2.0 ns: scan_en switches between shift and capture
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lane_symbols_per_cycle"   # FIGURE lane_symbols_per_cycle from the workload run
min = 24

[[goal]]
figure = "die_area_um2"            # the cluster outline at RTL freeze: four lanes, channels, macro and north strip
max = 70930                        # 290.712 x 243.984 um
