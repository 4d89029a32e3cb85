# Stand-alone hand-off constraints

source flow/common/platform.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)

# Read one corner
# The port budgets count from the register nearest the mean clock arrival,
# which can be a different register at each corner, so every corner is
# resolved in a session of its own.
read_layout_views
source flow/handoff/kit_views.tcl
read_kit_corner $corner
if {[info exists ::env(ENGINE_VIEWS)]} {
  read_lef $::env(ENGINE_VIEWS)/doa_engine.lef
  read_liberty $::env(ENGINE_VIEWS)/doa_engine_[string tolower $corner].lib
}
read_verilog $folder/$design.v
link_design $design
read_spef $folder/$design.[string tolower $corner].spef

# Resolve the mode's constraints on the built tree
set ::clock_tree_built 1
source constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write them with every value resolved
# The driving cell is named without its library, so that the file serves
# whichever view of the kit a tool has loaded for the corner.
set name $design.$mode.[string tolower $corner]
set resolved $folder/$name.resolved.sdc
write_sdc -no_timestamp -digits 6 $resolved
set input [open $resolved]
set text [read $input]
close $input
file delete $resolved

# Note the reference register's clock arrival
# The Liberty check at the port budgets adds it to the port delays, because
# a chip sees the budgets from the block's clock pin.
set mean [mean_clock_arrival clk]
if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> reference]} {
  error "constraints: the port delays of $design name no reference register"
}
set late [get_property [get_pins $reference] arrival_max_rise]
set early [get_property [get_pins $reference] arrival_min_rise]
set output [open $folder/$name.sdc w]
puts $output "# $design, $mode mode, $corner corner, written from constraints/$design.$mode.sdc"
puts $output "# Times are in ps and capacitances in fF. Port delays count from the clock arrival at the"
puts $output "# -reference_pin register, which is the register nearest the mean arrival of [format %.1f $mean] ps."
puts $output "# reference_arrival $reference late [format %.3f $late] early [format %.3f $early]"
puts $output "# Time the block with its clocks propagated, as set below, with recovery, removal and"
puts $output "# clock-gating checks enabled, and with each clock gate's CLK to GCLK arcs taken whatever"
puts $output "# the state of its enable."
puts $output "set_units -time ps -capacitance fF"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
set lines 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
  incr lines
}
close $output
puts "constraints written to $folder/$name.sdc, $lines lines"
