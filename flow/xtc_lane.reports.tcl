# Worst slack and total negative slack of every scene, setup and hold
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%-10s %10.1f %12.1f %10.1f %12.1f" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
  close $out
}

# Markers in a report of the router's checker
proc count_markers {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return [regexp -all {violation type:} $text]
}
