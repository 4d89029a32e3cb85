# Hand-off netlists and parasitics

source flow/common/platform.tcl
set design $::env(DESIGN)
set folder $::env(HANDOFF_DIR)

# Read the routed layout
read_layout_views
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}
read_def $folder/$design.def
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "export: the database holds [$block getName], not $design"
}

# Find the physical-only masters
# A master with no signal pin (filler, tap, decap) carries no logic and is
# left out of the logical netlist.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical $name }
}
puts "physical-only masters: [lsort $physical]"

# Write the logical netlist
write_verilog -remove_cells $physical $folder/$design.v

# Give every supply net a port
# The top's VDD_AE enters through the bumps alone and has no pin in the routed
# DEF, so the physical netlist would hold it as a wire. The abstract gives it
# bump pins and the power intent a supply port, so the netlist gets one too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    puts "supply port added for [$net getName]"
  }
}

# Write the physical netlist
write_verilog -include_pwr_gnd $folder/$design.physical.v
puts "netlists written to $folder/$design.v and $folder/$design.physical.v"

# Set the cut resistances
# The technology LEF gives the vias no resistance. Sign-off takes the kit's
# values from its wire RC file, and V9, which that file leaves out, the
# value of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract
# The kit has one set of extraction rules, so the slow, typical and fast
# corners share these parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef
puts "parasitics written to $folder/$design.spef"
