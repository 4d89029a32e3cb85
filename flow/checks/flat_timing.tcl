# Flat timing across the hierarchy

# The top's netlist is linked with the engine's own netlist in place of its
# abstract, and each engine instance takes the engine's parasitics, so paths
# that cross the engine boundary are timed register to register.
source flow/common/platform.tcl
source flow/engine/corners.tcl
set top_dir $::env(TOP_DIR)
set engine_dir $::env(ENGINE_DIR)
set report_file $::env(REPORT)

# Load one corner
# Each corner is timed in a session of its own, because the port budgets'
# reference register is chosen for one corner at a time.
set corner $::env(CORNER)
define_corners $corner
read_corner_views $corner [string toupper $corner]
read_verilog $engine_dir/final.v
read_verilog $top_dir/final.v
link_design doa_top

# Annotate the top and every engine copy
read_spef -corner $corner $top_dir/final.spef
set engines [lsort [lmap cell [get_cells u_engine*] { get_name $cell }]]
if {[llength $engines] != 8} { error "flat timing: found [llength $engines] engine instances, expected 8" }
foreach engine $engines {
  read_spef -corner $corner -path $engine $engine_dir/final.spef
}

# Time every mode of the top
# The clock tree is built, so the port budgets count from the registers' mean
# clock arrival, as the constraints state.
set ::clock_tree_built 1
set failures 0
set report [open $report_file w]
file delete {*}[glob -nocomplain [file rootname $report_file].*.paths]
foreach mode {func standby shift} {
  read_sdc constraints/doa_top.$mode.sdc
  # Add the failing case's constraint, where one is given
  if {[info exists ::env(EXTRA_SDC)]} { source $::env(EXTRA_SDC) }
  set_propagated_clock [all_clocks]
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set line [format "%-8s %-3s setup WNS %8.1f ps  hold WNS %8.1f ps" $mode $corner $setup $hold]
    puts $line
    puts $report $line
    report_checks -scenes [$scene name] -path_delay max -group_path_count 3 -format full_clock_expanded \
      >> [file rootname $report_file].$mode.paths
    report_checks -scenes [$scene name] -path_delay min -group_path_count 3 -format full_clock_expanded \
      >> [file rootname $report_file].$mode.paths
    if {$corner eq "ss" && $setup < 0} { incr failures }
    if {$hold < 0} { incr failures }
  }
}
close $report

if {$failures > 0} {
  puts "FLAT TIMING FAIL: $failures corner checks with negative slack"
  exit 1
}
puts "FLAT TIMING PASS"
