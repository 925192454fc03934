# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR
lassign $argv top out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries at SS, memory last
# The first library sets the units, so an ASAP7 cell library (ps, fF) leads.
foreach vt $::env(SYNTH_VT) {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Cells left out
# Flops without a scan twin of the same polarity and output never reach the netlist, because
# the layout swaps every flop for SDFH or SDFL after the floorplan.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers
# Every register of the RTL keeps its name and polarity, so that the sign-off's rtl check and
# the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Design
set files {}
foreach pattern $::env(SYNTH_FILES) {
  lappend files {*}[lsort [glob $pattern]]
}
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock muxes
# A clock made by gates is logic to synthesis, which would fold the inversion of a falling edge
# into it and give the register a rising-edge cell behind an inverter. The muxes keep their
# form, so registers behind them keep the edge that the RTL gives them.
set clock_muxes [get_cells -quiet -hierarchical *clk_mux]
if {[llength $clock_muxes] > 0} {
  set_dont_touch $clock_muxes
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Threshold mix
set flavours {}
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} continue
  dict incr flavours $vt
  incr total
}
set out [open $out_dir/synth_vt.txt w]
dict for {vt count} $flavours {
  puts $out [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $out [format "all %7d" $total]
close $out
