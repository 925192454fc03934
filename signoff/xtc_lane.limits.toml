# Vasteras-XTC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate; synthesis settings move counts by half

[limits]
ir_drop_pct = 0.5                  # the lane's share of the 2.5% VDD and VSS drop; the top keeps 2.0

[routing]
top_layer = "M6"                   # partitions route M1 to M6
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.888               # a crossing into clk settles within one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0                    # 200 MHz shift from the test pin
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_lane_symbols_per_cycle"   # FIGURE lane_symbols_per_cycle from the workload run
min = 24

[[goal]]
figure = "die_area_um2"            # the one lane outline, fixed at RTL freeze from 52% utilization
max = 10150                        # 64.368 x 157.680 um
