# Spare cells as placed: name, master, centre in um and group
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+)_" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  lappend lines [format "%s %s %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $group]
}
if {[llength $lines] == 0} {
  error "spares: the layout holds no cell named $spare_prefix*"
}
set out [open $::env(REPORTS_DIR)/spares.txt w]
puts $out "name master x y group"
puts $out [join [lsort -dictionary $lines] "\n"]
close $out
puts "spares: [llength $lines] cells in reports/spares.txt"
