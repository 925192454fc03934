# Physical and timing views, read by every layout stage
# The timing views are those of SS unless the stage sets library_corner to TT or FF. The memory has
# a typical view alone, which serves every corner.
set platform $::env(PLATFORM_DIR)
if {![info exists library_corner]} {
  set library_corner SS
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

foreach vt $vt_flavours {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${library_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${library_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${library_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${library_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${library_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
