# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/doa_top.func.sdc"}]
read_corner_views {SS FF}
read_db $out_dir/placed.odb
read_sdc $sdc
set_top_layer_rc

# Bar cells the synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep signals to M7 and off the engines
# Clock wires go on M5 to M7, as the tree's estimate takes them. On M2 and
# M3 they are twice as resistive, and the long branches from the spine's
# middle back to the west end came out late after global routing.
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] engine_keepout.tcl]

# Keep the engine clock gates
# Each engine's clock pin is driven by its own gate in the top, which the
# tree builder must neither copy nor resize.
set engine_gates [get_cells {u_clock_gate*.u_gate}]
if {[llength $engine_gates] != 8} {
  error "expected 8 engine clock gates, found [llength $engine_gates]"
}
set_dont_touch $engine_gates

# Report the clock arrival at each engine
proc report_engine_clocks {} {
  for {set column 0} {$column < 8} {incr column} {
    set pin [get_pins u_engine$column/clk]
    puts [format "u_engine%d/clk arrival %.1f ps" $column [get_property $pin arrival_max_rise]]
  }
}

# Build the tree on M5
# The tree is balanced against the engines' insertion delay, which the
# engine's timing view gives as its clock tree path (about 155 to 200 ps at
# the slow corner), so the engine clock pins are reached that much earlier
# than the top's registers.
# The skew bound is 60 ps because the builder keeps about 80 ps of it back
# for routing, and at 30 ps it padded the whole tree to meet it. The top's
# registers still land within about 35 ps of each other, and the shorter
# tree costs every port path less, since the derates act on the whole
# latency there with no common path to credit.
# The buffers are LVT, as in the engine's own tree. With RVT buffers the
# top's registers came 33 ps after the engines' at SS but only 4 ps at FF,
# and flat timing, whose port budgets count from all registers, failed.
set_wire_rc -clock -layer M5
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx24_ASAP7_75t_L \
  -max_skew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Count the port budgets from the built tree
# The wires are estimated first, so that the mean arrival is taken with them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
report_slack cts_built

# Report the tree before repair
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_engine_clocks

# Repair setup at SS and hold at FF
repair_design_free_scan_enable
repair_timing -setup -skip_pin_swap
repair_hold_fast_buffers 5
detailed_placement
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_slack cts
report_engine_clocks
report_design_area
report_checks -path_delay max -scenes ss -format full_clock_expanded -group_path_count 3 > $out_dir/cts.paths.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -group_path_count 3 >> $out_dir/cts.paths.rpt
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_sdc $out_dir/cts.sdc
puts "clock tree written to $out_dir/cts.odb"
