# Instances and connectivity of one layout database, as text for scripts/cell_breakdown.py
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set out [open $::env(CELLS_OUT) w]

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType]"
}

# Nets, each pin with its direction
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set direction O
    } elseif {[$iterm isInputSignal]} {
      set direction I
    } else {
      set direction S
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]:[$bterm getIoType]"
  }
  puts $out "net [$net getName] [$net getSigType] [join $pins { }]"
}
puts $out "end [llength [$block getInsts]] [llength [$block getNets]]"
close $out
