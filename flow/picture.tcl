# Picture of a placed level: the instances of PICTURE_DEF, PICTURE_WIDTH pixels wide
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display
# Instances alone, without metal or obstructions, so that the blocks, the memories and the rows of
# logic stay readable at a small size. The detailed view draws cells smaller than a pixel, which
# would otherwise be left out.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Blockages false}
lappend options -display_option {Blockages/* false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option {Misc/Instances/Names true}
lappend options -display_option [list "Misc/Detailed view" true]

set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] {*}$options $::env(PICTURE_PNG)
