# Top layout model of one corner

set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)
set scratch $::env(SCRATCH)
set name doa_top_layout_[string tolower $corner]
read_db $::env(DATABASE)

# Load this corner alone
# With several corners loaded, every view would take the slow clock to
# output, which hides hold at chip level.
source flow/handoff/kit_views.tcl
read_kit_corner $corner
read_liberty $::env(ENGINE_VIEWS)/doa_engine_[string tolower $corner].lib
read_spef $folder/doa_top.[string tolower $corner].spef

# Read the hand-off constraints without the port drivers
# The model would count the outside driver into every input arc, where chip
# timing adds its own driver again.
set input [open $folder/doa_top.func.[string tolower $corner].sdc]
set text [read $input]
close $input
set output [open $scratch/$name.model.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $output
read_sdc $scratch/$name.model.sdc

# Keep the scan arcs in the view
# Functional mode holds scan_en low, which would drop the scan ports' arcs
# that chip timing needs in shift mode.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name $name -cell_name doa_top $folder/$name.lib
puts "layout model written to $folder/$name.lib"
