# Shared tie cells
# Every repair gives each constant pin a tie cell of its own, 830 of them in run r12, all on the
# memories' wmask_in and wdata_in pins. After the last repair, up to a fanout of pins of one cell
# within a reach of each other along its edge share one tie, the one nearest their middle. Returns
# the count of ties removed and the names of the nets that took more pins.
proc share_ties {reach fanout} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level] || [$inst isDoNotTouch]} continue
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set box [$load getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups [list $level [[$load getInst] getName]] [list $y $inst $net $load]
  }

  set removed 0
  set grown {}
  dict for {key members} $groups {
    set clusters {}
    set cluster {}
    foreach member [lsort -real -index 0 $members] {
      if {[llength $cluster] >= $fanout || \
          ([llength $cluster] > 0 && [lindex $member 0] - [lindex $cluster 0 0] > $reach)} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $member
    }
    lappend clusters $cluster
    foreach cluster $clusters {
      lassign [lindex $cluster [expr {[llength $cluster] / 2}]] y kept kept_net
      foreach member $cluster {
        lassign $member y inst net load
        if {$inst eq $kept} continue
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend grown [$kept_net getName]
      }
    }
  }
  list $removed [lsort -unique $grown]
}
