# Hand-off timing read-back

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)
set result $::env(RESULT)

# Read the kit's views of one corner
source flow/handoff/kit_views.tcl
read_kit_corner $corner
if {[info exists ::env(ENGINE_VIEWS)]} {
  read_liberty $::env(ENGINE_VIEWS)/doa_engine_[string tolower $corner].lib
}

# Read the hand-off netlist, constraints and parasitics
# The parasitics come after the constraints, because a load set after them
# is not seen until they are read again.
read_verilog $folder/$design.v
link_design $design
read_sdc $folder/$design.$mode.[string tolower $corner].sdc
read_spef $folder/$design.[string tolower $corner].spef

# Check what sign-off checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Record the worst slack of each check
source flow/handoff/slacks.tcl
record_worst_slacks $design $mode $corner $result
