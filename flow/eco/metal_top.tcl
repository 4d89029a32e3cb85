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

# Drop the wires of the nets whose pins changed
drop_wires $eco_touched
space_touched_nets $eco_touched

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

# Write the patched design for the held route
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
puts "patched design written to $out_dir"
