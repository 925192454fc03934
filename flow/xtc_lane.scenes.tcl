# Libraries at SS and FF and the constraints of both modes, for the stages from the clock tree on
# Each mode is timed at both corners, as sign-off does, so that every repair sees setup at SS and
# hold at FF in func and in shift. The memory has a typical view alone, which serves both corners.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

set scene_libraries {}
foreach corner $timing_corners {
  foreach vt $vt_flavours {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
      dict lappend scene_libraries $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Constraints of every mode, and one scene for each mode and corner
# The first scene (func at SS) is the one that plain reports use.
proc read_modes {} {
  global timing_modes timing_corners scene_libraries platform
  dict for {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
  }
  if {[llength [sta::scenes]] >= [dict size $timing_modes] * [llength $timing_corners]} return
  dict for {mode sdc} $timing_modes {
    foreach corner $timing_corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode \
        -liberty [concat [dict get $scene_libraries $corner] $platform/lib/NLDM/fakeregfile_64x64.lib]
    }
  }
}
