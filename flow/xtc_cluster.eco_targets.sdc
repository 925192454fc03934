# Repair targets of the timing ECO beyond the func constraints (ps), read by no sign-off

# Scan inputs
# Flat timing counts the 100 ps scan_in budget from the mean clk arrival over every register, the
# lanes' own included, and times the lanes' falling-edge chain heads through their netlists. On
# run r15's layout that read the paths from scan_in[15:0] into the lanes 49 ps tighter than the
# top's own timing (scan_in[9] into u_lane2: -19.9 ps flat, +29.0 ps against the lane's view), and
# the top's own chain heads about 28 ps tighter, so the ECO repairs them against a 160 ps budget.
source /opt/signoff/sdc.tcl
set_input_delay -max 160 {*}[at_mean_arrival clk] [get_ports scan_in*]
