# Engine spare cells on the routed database

source flow/common/platform.tcl
source flow/common/session.tcl
source flow/engine/corners.tcl
source flow/eco/apply.tcl
source flow/eco/spares.tcl
set out $::env(OUT)
set start $::env(START)
set report [open $out/spares.rpt w]

# Open the start with its extracted wires
open_both_corners $start/final.odb
read_spef -corner ss $start/final.spef
read_spef -corner ff $start/final.spef
report_spare_timing start $report
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Avoid the leaves of the registers at the engine's ports
set spare_avoided {}
avoid_boundary_registers [functional_ports input] [functional_ports output] 25.0

# Take the fill out and start the incremental routes
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# Place the groups on free sites
set eco_new {}
set eco_touched {}
source $::env(PLAN)
place_new_cells
check_group_spread 6.0

# Tie the inputs, then hang the flops on leaves and chains
# Hold slack is read from the start's parasitics before any change. A leaf
# must have 15 ps of hold at every sink. A spare should move its leaf's
# arrival by under 1 ps. Where no leaf near it does, the one that moves
# least is taken if that is under 4 ps, and the report lists it.
tie_spares
hang_spare_flops 20.0 15.0 1.0 4.0 2 $report
set delay_cells [mend_spare_links 10.0 8 HB1xp67_ASAP7_75t_R $report]
if {$delay_cells} { place_new_cells }
hold_spares
report_spare_timing spares $report

# Route the new and touched nets
drop_wires $eco_touched
file delete $out/spares.congestion.rpt
global_route -end_incremental -congestion_report_file $out/spares.congestion.rpt
file delete $out/spares.drc.rpt
detailed_route -output_drc $out/spares.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the spares: $left"

# Count what changed
puts $report "spare cells: [llength $eco_new] new, start $start_cells, now [llength [$block getInsts]], nets rerouted: [llength [lsort -unique $eco_touched]]"
close $report
set names [open $out/eco.cells.txt w]
foreach inst $eco_new { puts $names [$inst getName] }
close $names
write_db $out/eco.odb
write_def $out/eco.def
puts "spares written to $out"
