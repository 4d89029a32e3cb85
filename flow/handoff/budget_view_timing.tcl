# Top budget view at the port budgets

set corner $::env(CORNER)
set wrapper $::env(WRAPPER)
read_liberty $::env(LIBERTY)
read_verilog $wrapper.v
link_design doa_top_chip

# Apply the budgets at the pins
# The view's constraints count from the clock edge at clk and from data at
# the pin, so the outside drivers are left out, or their delays would move
# every slack off zero.
set input [open $wrapper.sdc]
set text [read $input]
close $input
set pins_sdc $::env(SCRATCH)/[file tail $wrapper].view.sdc
set output [open $pins_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $output
read_sdc $pins_sdc

# Time scan_en too
# Each mode holds scan_en by case analysis, which would leave its own check untimed.
unset_case_analysis [get_ports scan_en]

# Keep the view's arcs free of derating
# The budgets already hold the block's variation, so the chip's derates
# apply to the chip's own cells and wires only.
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 [get_cells u_top]
  set_timing_derate -$side -cell_check 1.0 [get_cells u_top]
}

# Write every port's worst setup and hold slack
set result [open $::env(RESULT) w]
set ends 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set kind [string map {{ } _} [$end check_role]]
    if {[$end is_path_delay]} { set kind ${side}_delay }
    set port [string map {u_top/ {}} [get_full_name [$end pin]]]
    puts $result [format "%s\t%s\t%.6f" $kind $port [expr {[$end slack] * 1e9}]]
    incr ends
  }
}
close $result
puts "doa_top budget view $corner: $ends port checks written to $::env(RESULT)"
