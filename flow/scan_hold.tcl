# Hold repair on scan inputs alone
# A delay cell in front of a failing SI pin delays that shift hop alone. Hold repair would often put
# it on the flop's output net instead, in front of the functional loads that share it. Each pass
# takes the largest delay cell that the miss needs, at about its delay at FF with the early derate.
proc repair_scan_hold {margin {passes 4}} {
  set steps {11 HB1xp67_ASAP7_75t_R 18 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R inf HB4xp67_ASAP7_75t_R}
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set pin [get_pins "[string map {\\ {}} [$inst getName]]/SI"]
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend misses [list $pin [expr {$margin - $slack}]]
      }
    }
    if {[llength $misses] == 0} break
    foreach miss $misses {
      lassign $miss pin need
      foreach {limit cell} $steps {
        if {$need <= $limit} break
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_hold -net_name scan_hold
      incr added
    }
    puts "scan hold: pass [expr {$pass + 1}], [llength $misses] scan inputs under $margin ps"
  }
  return $added
}
