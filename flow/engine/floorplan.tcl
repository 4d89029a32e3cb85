# Engine floorplan

source flow/common/platform.tcl
set out $::env(OUT)
read_layout_views
read_timing_views
read_verilog $::env(NETLIST)
link_design doa_engine
read_sdc constraints/doa_engine.func.sdc
bar_cells
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Size the outline from the netlist
# The height follows the tallest macro column (97.2 um) plus the band of port
# registers along the spine, so only the width follows the product's outline
# file: a start utilization, or a count of sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
source $::env(OUTLINE)
set rows 426
set height [expr {$rows * $row_height}]
if {![info exists sites]} {
  set width [expr {($cell_area + $macro_area) / $utilization / $height}]
  set sites [expr {int(ceil($width / $site_width / 2.0)) * 2}]
}
set width [expr {$sites * $site_width}]
puts [format "start utilization: %.2f%% in %d sites" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] $sites]
puts [format "outline: cells %.1f um2, macros %.1f um2, %.3f x %.3f um" $cell_area $macro_area $width $height]
# Keep a margin of two rows round the core, so that only the M6 straps reach
# the die edge and become supply pins.
set margin 0.54
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signal layers
# M1 holds the cell pins and rails, and M6 is the last layer of this level.
set_routing_layers -signal M2-M6 -clock M2-M6

# Find the macros by master and path
# Instances of one master are told apart by their row or half index, so the
# dictionary order of their paths gives row 0 to 3 and half 0 to 1.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set spectrum [macros_of fakeregfile_128x64]
set response [macros_of fakeram7_128x64]
set snapshot [macros_of fakeram7_256x32]
set channels [macros_of fakeram7_256x34]
if {[llength $spectrum] != 4 || [llength $response] != 4 || [llength $snapshot] != 2 || [llength $channels] != 1} {
  error "expected 4 spectrum, 4 response, 2 snapshot and 1 channel-table macros"
}

# Stack one column from the top edge down
# side is the column's outer edge: west columns align their west edges on x,
# east columns their east edges. The pins are on the macro's west edge, so
# MY turns them east. Each macro's bottom edge lands on a multiple of 2.16 um,
# which puts its M4 pins on the M4 tracks, with at least one row between
# stacked macros, because abutting macros left router shorts between them.
# Its pin edge lands 0.024 um past an M5 track (R0) or on one (MY), which
# keeps M5 tracks out of the pin columns.
proc stack_column {insts x side orientation} {
  global height dbu
  set m4_step [expr {round(2.16 * $dbu)}]
  set m5_pitch [expr {round(0.048 * $dbu)}]
  set m5_offset [expr {round(0.024 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]
  set ceiling [expr {round($height * $dbu)}]
  set edge [expr {round($x * $dbu)}]
  foreach inst $insts {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set bottom [expr {(($ceiling - $h) / $m4_step) * $m4_step}]
    set left [expr {$side eq "west" ? $edge : $edge - $w}]
    if {$orientation eq "R0"} {
      set left [expr {$left - ((($left - $m5_offset) % $m5_pitch) + $m5_pitch) % $m5_pitch}]
    } else {
      set left [expr {$left + ($m5_pitch - ($left + $w) % $m5_pitch) % $m5_pitch}]
    }
    $inst setOrient $orientation
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set ceiling [expr {$bottom - $row}]
    puts [format "  %-40s %-20s %s at %.3f %.3f" [$inst getName] [$master getName] $orientation \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
  }
  return [expr {$height - $ceiling / double($dbu)}]
}

# Place the four columns
# West: lane 0 and the channel table, pins east. Middle pair back to back:
# lane 1 with snapshot half 0 facing west, lane 2 with half 1 facing east.
# East: lane 3, pins west. The snapshot and table macros sit lowest, nearest
# the load port.
# The middle pair stands 0.5 um apart, because aligning both pin edges to
# the M5 tracks leaves their backs a few nanometres apart, under M4 spacing.
set middle [expr {$margin + round($width / 2.0 / $site_width) * $site_width}]
set columns [list \
  [stack_column [list [lindex $spectrum 0] [lindex $response 0] [lindex $channels 0]] $margin west MY] \
  [stack_column [list [lindex $spectrum 1] [lindex $response 1] [lindex $snapshot 0]] [expr {$middle - 0.25}] east R0] \
  [stack_column [list [lindex $spectrum 2] [lindex $response 2] [lindex $snapshot 1]] [expr {$middle + 0.25}] west MY] \
  [stack_column [list [lindex $spectrum 3] [lindex $response 3]] [expr {$width + $margin}] east R0]]
puts "column spans from the top edge: $columns"

# Keep rows off the macro edges
# The halo leaves room at the pin edges for the hold buffers that the macro
# inputs need.
set halo_x 2.16
set halo_y 1.08
# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Build the supply grid
source flow/engine/power.tcl

# Put every pin on the spine edge
# The pins are placed after the grid, so that they keep clear of its straps.
# The engine is drawn as the north-row copy, so the spine is below it. The
# south row is the same block mirrored about the x axis by the top.
set_io_pin_constraint -pin_names [lmap port [get_ports *] { get_name $port }] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5


write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan written to $out"
