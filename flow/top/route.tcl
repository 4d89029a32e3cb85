# Top routing

source [file join [file dirname [info script]] setup.tcl]
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/doa_top.func.sdc"}]
read_corner_views {SS FF}
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_touch [get_cells {u_clock_gate*.u_gate}]

# Keep signals to M7 and off the engines
# M8 and M9 carry only the supplies, and clock wires stay on M5 to M7, as
# the clock tree stage priced them.
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] engine_keepout.tcl]

# Route globally
# The route stops on overflow, since no -allow_congestion is given.
global_route -congestion_report_file $out_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Count the port budgets again on the routed tree
# The constraints above were read before any wire was estimated, so their
# reference register was chosen on a tree without wires.
read_sdc $sdc
set_propagated_clock [all_clocks]
report_slack global_first

# Repair on the global routes
# A second round takes up what the moved cells and new wires took back.
repair_design_free_scan_enable
foreach round {1 2} {
  repair_timing -setup -skip_pin_swap
  repair_hold_fast_buffers 10
  detailed_placement
  global_connect
  global_route -verbose
  estimate_parasitics -global_routing
  report_slack global_round$round
}
check_placement -verbose
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_slack global
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 3 > $out_dir/global.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 >> $out_dir/global.paths.rpt
write_db $out_dir/global.odb
write_def $out_dir/global.def

# Judge the global route
# Detailed routing starts only when setup at SS is within 2% of the period
# and hold at FF within 1%, which the repair on extracted wires takes up.
set period [get_property [get_clocks clk] period]
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
if {$setup_slack < -0.02 * $period || $hold_slack < -0.01 * $period} {
  error [format "detailed routing not started: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# Route in detail
detailed_route -output_drc $out_dir/route.drc.rpt -droute_time_limit 3000 -verbose 1

# Repair on the extracted wires
# Extraction shows hold misses of a few ps between stations that the global
# routes hid, so the repair adds SLVT buffers and aims at 3 ps of hold slack
# there. The ingress inputs are left out of it, because the repair pads ends
# that meet hold narrowly, and their hold was repaired on the global routes,
# which time it no better than extraction does.
source tools/hooks/routed_timing.tcl
set_dont_use $slow_buffers
set_false_path -hold -from [get_ports $ingress_inputs]
repair_extracted_timing $platform/rcx_patterns.rules 3
unset_path_exceptions -hold -from [get_ports $ingress_inputs]

# Take up any ingress hold miss on the extracted tree
# The port budgets are counted again from the extracted tree, as sign-off
# counts them, and only a miss is repaired, to the ingress margin.
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "mean clock arrival on the extracted tree: %.1f ps at SS, %.1f ps at FF" \
  [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
if {[worst_slack min] < 0} {
  repair_extracted_timing $platform/rcx_patterns.rules $ingress_hold_margin
}
unset_dont_use $slow_buffers
report_slack route
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "routing written to $out_dir/route.odb"
