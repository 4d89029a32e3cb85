# Top functional ECO on the routed database

source flow/top/setup.tcl
source flow/eco/apply.tcl
set frozen $::env(FROZEN)
set timing_report [open $out_dir/eco.timing.rpt w]

# Open the frozen layout with its extracted wires and the ECO engine's views
read_corner_views {SS FF}
read_db $frozen/final.odb
set ::clock_tree_built 1
read_sdc constraints/doa_top.func.sdc
set_propagated_clock [all_clocks]
set_top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
read_spef -corner ss $frozen/final.spef
read_spef -corner ff $frozen/final.spef
report_slack frozen
set block [ord::get_db_block]

# Take the fill out and start the incremental routes
# M7 stays closed to signals over the engines, as in the frozen routing.
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/top/engine_keepout.tcl
global_route -start_incremental

# Add the new logic and place it on free sites beside its neighbours
apply_patch $::env(PATCH)
place_new_cells
source flow/eco/repair.tcl
report_slack repaired

# Route the touched nets again
drop_wires $eco_touched
file delete $out_dir/eco.congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt
detailed_route -output_drc $out_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the ECO: $left"

# Count what changed
puts $timing_report "ECO cells: [llength $eco_new] new, nets rerouted: [llength [lsort -unique $eco_touched]]"
close $timing_report
set names [open $out_dir/eco.cells.txt w]
foreach inst $eco_new { puts $names [$inst getName] }
close $names
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "ECO written to $out_dir"
