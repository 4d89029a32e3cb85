# Engine functional ECO on the routed database

source flow/common/platform.tcl
source flow/common/session.tcl
source flow/engine/corners.tcl
source flow/eco/apply.tcl
set out $::env(OUT)
set threads $::env(THREADS)
set timing_report [open $out/eco.timing.rpt w]

# Open the frozen layout with its extracted wires
open_both_corners $::env(FROZEN)/final.odb
read_spef -corner ss $::env(FROZEN)/final.spef
read_spef -corner ff $::env(FROZEN)/final.spef
set_case_analysis 0 [get_ports scan_en]
report_corners frozen func $timing_report
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Take the fill out and start the incremental routes
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# Add the new logic and place it on free sites beside its neighbours
apply_patch $::env(PATCH)
place_new_cells

source flow/eco/repair.tcl
set_case_analysis 0 [get_ports scan_en]
report_corners repaired func $timing_report
unset_case_analysis [get_ports scan_en]

# Route the touched nets again
drop_wires $eco_touched
file delete $out/eco.congestion.rpt
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
set_thread_count $threads
file delete $out/eco.drc.rpt
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the ECO: $left"

# Count what changed
set cells [llength [$block getInsts]]
puts "ECO cells: [llength $eco_new] new, start $start_cells, now $cells"
puts $timing_report "ECO cells: [llength $eco_new] new, nets rerouted: [llength [lsort -unique $eco_touched]]"
close $timing_report
set names [open $out/eco.cells.txt w]
foreach inst $eco_new { puts $names [$inst getName] }
close $names
write_db $out/eco.odb
write_def $out/eco.def
puts "ECO written to $out"
