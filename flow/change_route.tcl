# Metal-only change on a routed layout: spare-cell connections from a patch file, routed on the
# lower layers with every other wire held
source $::env(CHANGE_SETTINGS)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
set_thread_count $::env(LAYOUT_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(CHANGE_LEFS) {
  read_lef $lef
}
read_def $::env(CHANGE_BASE_DEF)

set block [ord::get_db_block]
set change_name $::env(CHANGE_NAME)
set changed_nets {}
set used_spares {}
set connections {}

# Patch commands
proc change_spare {name} {
  global block spare_prefix used_spares change_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match "$spare_prefix*" $name]} {
    error "change: $name is not a spare cell of this layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        error "change: spare $name already drives [$net getName]"
      }
      if {[$iterm isInputSignal] && ![string match "${spare_prefix}*_low_*" [$net getName]]
          && ![string match "*clk*" [$net getName]]} {
        error "change: spare $name/[[$iterm getMTerm] getName] is not on its tie but on [$net getName]"
      }
    }
  }
  lappend used_spares [list $name [[$inst getMaster] getName] $change_name]
}

# Each connection names the net that the pin leaves, so that a patch written for another layout stops here.
proc change_connect {inst_name pin net_name from_flag old_name} {
  global block changed_nets connections
  if {$from_flag ne "-from"} {
    error "change: change_connect $inst_name $pin $net_name wants -from OLD_NET"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set actual [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$actual ne $old_name} {
    error "change: $inst_name/$pin is on '$actual', the patch expects '$old_name'"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed_nets $actual
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  lappend changed_nets $net_name
  lappend connections [list $inst_name $pin $actual $net_name]
}

source $::env(CHANGE_PATCH)
set changed_nets [lsort -unique $changed_nets]
puts "change: [llength $used_spares] spares, [llength $connections] connections, [llength $changed_nets] nets: $changed_nets"

# A changed net loses all its wires and is routed again below V4, so it must have none from V4 up
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $change_max_layer] getRoutingLevel]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      error "change: net $name has wires on [$layer getName], above $change_max_layer; cut the logic where it lies lower"
    }
  }
}

# Wires of the changed nets go
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold every other signal and clock net: its wires are copied as special wires, which the router
# neither moves nor rips up. The regular wires stay in the database and are used again afterwards.
# Nets without wires, such as open outputs, are held too, so that the router takes only the patch.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed_nets [$net getName]] >= 0} continue
  set wire [$net getWire]
  $net setSpecial
  lappend held $net
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}
puts "change: [llength $held] nets held"

# Route the changed nets below M5
set_routing_layers -signal $change_min_layer-$change_max_layer -clock $change_min_layer-$change_max_layer
global_route -congestion_report_file $report_dir/change_${change_name}_congestion.rpt
detailed_route -output_drc $report_dir/change_${change_name}_drc.rpt -bottom_routing_layer $change_min_layer \
  -top_routing_layer $change_max_layer -verbose 1

# Held nets back to their own wires
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# Patch record
set out [open $report_dir/change_${change_name}_patch.txt w]
puts $out "instance pin from to"
foreach connection $connections {
  lassign $connection inst pin from to
  puts $out [format "%s %s %s %s" $inst $pin [expr {$from eq "" ? "-" : $from}] $to]
}
close $out
set out [open $report_dir/change_${change_name}_spares.txt w]
puts $out "name master change"
foreach spare $used_spares {
  puts $out [join $spare " "]
}
close $out
set out [open $report_dir/change_${change_name}_nets.txt w]
puts $out [join $changed_nets "\n"]
close $out

write_def $results/change.def
