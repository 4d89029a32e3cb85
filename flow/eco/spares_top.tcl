# Top spare cells on the routed database

source flow/top/setup.tcl
source flow/eco/apply.tcl
source flow/eco/spares.tcl
set start $::env(START)
set report [open $out_dir/spares.rpt w]

# Open the start with its extracted wires and the new engine's views
read_corner_views {SS FF}
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc constraints/doa_top.func.sdc
set_propagated_clock [all_clocks]
set_top_layer_rc
set_wire_rc -clock -layer M5
read_spef -corner ss $start/final.spef
read_spef -corner ff $start/final.spef
report_spare_timing start $report
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Avoid the leaves of the registers at the engines
set spare_avoided {}
set engine_inputs {}
set engine_outputs {}
foreach pin [get_pins u_engine*/*] {
  if {[string match scan_* [get_property $pin lib_pin_name]] || [get_property $pin is_clock]} continue
  if {[get_property $pin direction] eq "input"} { lappend engine_inputs $pin } else { lappend engine_outputs $pin }
}
avoid_boundary_registers $engine_outputs $engine_inputs 25.0

# Take the fill out and start the incremental routes
# M7 stays closed to signals over the engines, as in the start's routing.
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/top/engine_keepout.tcl
global_route -start_incremental

# Place the groups on free sites
set eco_new {}
set eco_touched {}
source $::env(PLAN)
place_new_cells
check_group_spread 6.0

# Tie the inputs, then hang the flops on leaves and chains within the reach
# Hold slack is read from the start's parasitics before any change. A leaf
# must have 15 ps of hold at every sink, and ungated leaves come first. A
# spare should move its leaf's arrival by under 1 ps. The spine's registers
# are sparse near some groups, so the leaves that move least are taken up
# to 6 ps, which leaves every sink 9 ps of hold, and the report lists them.
# A group's two flops may share a leaf, whose arrival is then checked with
# both.
tie_spares
hang_spare_flops 80.0 15.0 1.0 6.0 2 $report
set delay_cells [mend_spare_links 10.0 8 HB1xp67_ASAP7_75t_R $report]
if {$delay_cells} { place_new_cells }
hold_spares
report_spare_timing spares $report

# Route the new and touched nets
drop_wires $eco_touched
file delete $out_dir/spares.congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/spares.congestion.rpt
file delete $out_dir/spares.drc.rpt
detailed_route -output_drc $out_dir/spares.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the spares: $left"

# Count what changed
puts $report "spare cells: [llength $eco_new] new, start $start_cells, now [llength [$block getInsts]], nets rerouted: [llength [lsort -unique $eco_touched]]"
close $report
set names [open $out_dir/eco.cells.txt w]
foreach inst $eco_new { puts $names [$inst getName] }
close $names
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "spares written to $out_dir"
