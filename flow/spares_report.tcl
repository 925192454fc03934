# Spare cells as placed: name, master, centre in um, group, and the change that used it or -
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Spares used by metal-only changes, from the change stage's list (name master change)
set spare_changes [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set in [open $::env(SPARES_USED)]
  foreach line [lrange [split [string trim [read $in]] "\n"] 1 end] {
    lassign $line name master change
    dict set spare_changes $name $change
  }
  close $in
}

set lines {}
foreach inst [$block getInsts] {
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+)_" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set change [expr {[dict exists $spare_changes [$inst getName]] ? [dict get $spare_changes [$inst getName]] : "-"}]
  lappend lines [format "%s %s %.3f %.3f %d %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $group $change]
}
if {[llength $lines] == 0} {
  error "spares: the layout holds no cell named $spare_prefix*"
}
foreach name [dict keys $spare_changes] {
  if {[$block findInst $name] eq "NULL"} {
    error "spares: the used spare $name is not in the layout"
  }
}
set out [open $::env(REPORTS_DIR)/spares.txt w]
puts $out "name master x y group change"
puts $out [join [lsort -dictionary $lines] "\n"]
close $out
puts "spares: [llength $lines] cells in reports/spares.txt, [dict size $spare_changes] used"
