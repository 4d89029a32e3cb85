# Engine metal-only ECO on the spare cells

source flow/common/platform.tcl
source flow/common/session.tcl
source flow/engine/corners.tcl
source flow/eco/apply.tcl
source flow/eco/metal.tcl
source flow/eco/spares.tcl
set out $::env(OUT)
set start $::env(START)
set report [open $out/metal.rpt w]

# Open the start with its extracted wires
open_both_corners $start/final.odb
read_spef -corner ss $start/final.spef
read_spef -corner ff $start/final.spef
report_spare_timing start $report
set block [ord::get_db_block]
set cells_before [cell_places]

# Start the incremental routes with the fill in place
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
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
file delete $out/metal.congestion.rpt
global_route -end_incremental -congestion_report_file $out/metal.congestion.rpt
file delete $out/metal.drc.rpt
detailed_route -output_drc $out/metal.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the change: $left"
check_cells_kept $cells_before

# Record the nets whose pins changed and the renames
set touched [lsort -unique $eco_touched]
puts $report "nets whose pins changed: [llength $touched]"
set names [open $out/metal.nets.txt w]
foreach name $touched { puts $names $name }
close $names
set names [open $out/metal.renamed.txt w]
foreach entry $eco_renamed { puts $names [join $entry "\t"] }
close $names
close $report
write_db $out/eco.odb
write_def $out/eco.def
puts "metal-only ECO written to $out"
