# Top metal-only ECO on the spare cells

source flow/top/setup.tcl
source flow/eco/apply.tcl
source flow/eco/metal.tcl
source flow/eco/spares.tcl
set start $::env(START)
set report [open $out_dir/metal.rpt w]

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
set cells_before [cell_places]

# Start the incremental routes with the fill in place
# M7 stays closed to signals over the engines, as in the start's routing.
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/top/engine_keepout.tcl
global_route -start_incremental

# Connect the spares and free the start cells that the change leaves idle
set eco_new {}
set eco_touched {}
set eco_renamed {}
set eco_freed {}
set held [release_spares]
source $::env(PATCH)
hold_again $held
global_connect
check_cells_kept $cells_before
estimate_parasitics -placement
report_spare_timing connected $report

# Route the nets whose pins changed
drop_wires $eco_touched
file delete $out_dir/metal.congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/metal.congestion.rpt
file delete $out_dir/metal.drc.rpt
detailed_route -output_drc $out_dir/metal.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the change: $left"
check_cells_kept $cells_before

# Record the nets whose pins changed and the renames
set touched [lsort -unique $eco_touched]
puts $report "nets whose pins changed: [llength $touched]"
set names [open $out_dir/metal.nets.txt w]
foreach name $touched { puts $names $name }
close $names
set names [open $out_dir/metal.renamed.txt w]
foreach entry $eco_renamed { puts $names [join $entry "\t"] }
close $names
close $report
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "metal-only ECO written to $out_dir"
