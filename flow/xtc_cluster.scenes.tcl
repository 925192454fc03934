# Libraries at SS, TT and FF and the constraints of both modes, for the cluster's stages from the clock tree on
# The receive macro and the lanes have a view for each corner. The memory has a typical view alone,
# which serves every corner.
set platform $::env(PLATFORM_DIR)
set lane_views $::env(LANE_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/rx_macro.lef
read_lef $lane_views/xtc_lane.lef

set scene_libraries {}
foreach corner $timing_corners {
  set lower [string tolower $corner]
  foreach vt $vt_flavours {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      dict lappend scene_libraries $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  dict lappend scene_libraries $corner $platform/lib/NLDM/fakeregfile_64x64.lib views/rx_macro_$lower.lib \
    $lane_views/xtc_lane_$lower.lib
}
foreach library [lsort -unique [concat {*}[dict values $scene_libraries]]] {
  read_liberty $library
}

# Constraints of every mode, and one scene for each mode and corner
# The first scene (func at SS) is the one that plain reports use.
proc read_modes {} {
  global timing_modes timing_corners scene_libraries
  dict for {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
  }
  if {[llength [sta::scenes]] >= [dict size $timing_modes] * [llength $timing_corners]} return
  dict for {mode sdc} $timing_modes {
    foreach corner $timing_corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [dict get $scene_libraries $corner]
    }
  }
}

# Reconvergence credit
# Sign-off credits the common part of two clock paths, up to 57 ps at SS inside one tree and 4.5 ps
# at FF between the top's trees in shift (run r12's hold reports), so repair takes the same credit.
# Without it, nearly every shift hop of the top took a delay cell.
sta::set_crpr_enabled 1
