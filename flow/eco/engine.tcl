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

# Hold every start cell and untouched net, so that repair works on the new logic only
set new_names {}
foreach inst $eco_new { lappend new_names [$inst getName] }
set touched [lsort -unique $eco_touched]
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $new_names { dict unset start_masters $name }
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $touched]
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_corners placed func $timing_report
unset_case_analysis [get_ports scan_en]
set_opt_config -keep_logic 1
repair_design
set repair_options {-skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_remap}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 {*}$repair_options
repair_timing -hold -hold_margin 10 {*}$repair_options
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10 {*}$repair_options
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Check that repair left every start cell as it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    lassign [dict get $start_masters $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr moved
    }
    if {$location ne [$inst getLocation]} {
      $inst setLocation {*}$location
      incr moved
    }
    dict unset start_masters $name
  } elseif {[lsearch -exact $new_names $name] < 0} {
    lappend new_names $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_touched [$net getName] }
    }
  }
}
# Repair may still size a start cell next to the new logic: it is set back.
puts "start cells set back after repair: $moved"
if {[dict size $start_masters]} {
  error "repair removed [dict size $start_masters] start cells"
}
set eco_new {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend eco_new $inst }
}
puts "new cells after repair: [llength $eco_new]"
place_new_cells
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
