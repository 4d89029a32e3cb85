# Kit timing views of one corner

# Read the cells in three flavours, with the sequential views whose clock
# gates pass every edge, and the macros last
proc read_kit_corner {corner} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set gates $::env(GATE_VIEWS)
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $kit/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty $gates/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $kit/$macro.lib
  }
}
