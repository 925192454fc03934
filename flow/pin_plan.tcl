# Signal pins from the level's pin plan (PIN_PLAN), shapes and places exactly as planned

set plan_file [open $::env(PIN_PLAN)]
set plan_text [read $plan_file]
close $plan_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set planned {}
set pins_section [regexp -inline {\nPINS \d+ ;.*?\nEND PINS} $plan_text]
if {$pins_section eq {}} {
  error "pin plan $::env(PIN_PLAN) has no PINS section"
}
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N ;}
set entries [regexp -all -inline -- $pattern [lindex $pins_section 0]]
set declared [regexp -inline {\nPINS (\d+) ;} $plan_text]
if {[llength $entries] != 9 * [lindex $declared 1]} {
  error "pin plan $::env(PIN_PLAN): [expr {[llength $entries] / 9}] pins read of [lindex $declared 1] declared"
}

foreach {match name layer_name x_low y_low x_high y_high x y} $entries {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin plan names $name, which is no port of [$block getName]"
  }
  if {[llength [$bterm getBPins]] != 0} {
    error "port $name already has a pin"
  }
  set layer [$tech findLayer $layer_name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]
  $pin setPlacementStatus FIRM
  lappend planned $name
}

set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $planned} {
    lappend unplanned [$bterm getName]
  }
}
if {[llength $unplanned] != 0} {
  error "ports without a planned pin: [lrange $unplanned 0 9]"
}
puts "pin plan: [llength $planned] pins placed from $::env(PIN_PLAN)"
