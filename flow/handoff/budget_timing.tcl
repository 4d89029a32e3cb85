# Top Liberty view at the port budgets

set corner $::env(CORNER)
set wrapper $::env(WRAPPER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the kit's buffers for the outside drivers, the SRAMs for the derates,
# and the top's view
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $kit/$macro.lib
}
read_liberty $::env(LIBERTY)

# Time the wrapper
read_verilog $wrapper.v
link_design doa_top_chip
read_sdc $wrapper.sdc
source flow/handoff/slacks.tcl
record_worst_slacks doa_top_chip $::env(MODE) $corner $::env(RESULT)
