# Top placement

source [file join [file dirname [info script]] setup.tcl]
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/doa_top.func.sdc"}]
read_timing_views SS
read_db $out_dir/grid.odb
read_sdc $sdc
set_top_layer_rc
set block [ord::get_db_block]

# Bar cells the synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep signals to M7 and off the engines
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] engine_keepout.tcl]

# Swap in the scan flops
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

# Check the netlist has logic to place
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$inst getPlacementStatus] eq "NONE"} {
    incr cells
  }
}
if {$cells == 0} {
  error "the netlist in $out_dir/grid.odb has no logic cells to place"
}
puts "placing $cells cells in the spine"

# Fence the units along the spine
# Each station's registers stay in the window that the grid left free of M7
# in the middle of its engine column, the ingress at the west end and the
# merge at the east end, as the data flows. Gates carry no unit name after
# synthesis and follow their registers. The fences never overlap, because
# other cells must stay outside them.
set core [$block getCoreArea]
set spine_low [$core yMax]
set spine_high [$core yMin]
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
set end_width [ord::microns_to_dbu 40]
set fences [dict create \
  u_ingress [list [$core xMin] [expr {[$core xMin] + $end_width}]] \
  u_merge [list [expr {[$core xMax] - $end_width}] [$core xMax]]]
set outline [open $out_dir/outline.tsv]
foreach line [split [read $outline] "\n"] {
  lassign [split $line "\t"] kind name left low right high
  if {$kind eq "station"} {
    dict set fences $name [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $right]]
  }
}
close $outline
dict for {unit span} $fences {
  lassign $span left right
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $spine_low $right $spine_high
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "fence %s: %d registers from x %.1f to %.1f um" $unit $members \
          [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# Place the spine logic
global_placement -timing_driven -density 0.6

# Stitch the top's flops after the engines
stitch_top_segments *first_stage*
global_placement -timing_driven -density 0.6 -incremental

# Put each engine clock gate at its engine's clock pin
# The placer sees no clock net, so it pulls the gates to the sequencer that
# drives their enables, in the middle of the spine. Each engine branch would
# then run out to the middle and back, and the tree would delay every
# register of the top to match. The enable has a whole cycle to spare.
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock]} continue
  set pin [$engine findITerm clk]
  set gate ""
  foreach load [[$pin getNet] getITerms] {
    if {[$load isOutputSignal]} { set gate [$load getInst] }
  }
  if {$gate eq "" || ![string match u_clock_gate*.u_gate [$gate getName]]} {
    error "[$engine getName]/clk is not driven by its clock gate"
  }
  set pin_box [$pin getBBox]
  set engine_box [$engine getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$gate getMaster] getWidth]) / 2}]
  if {[$pin_box yMin] > ([$engine_box yMin] + [$engine_box yMax]) / 2} {
    set y [$pin_box yMax]
  } else {
    set y [expr {[$pin_box yMin] - [[$gate getMaster] getHeight]}]
  }
  $gate setLocation $x $y
  puts [format "%s placed at %.1f, %.1f um" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
estimate_parasitics -placement

# Repair long wires and loads
# The spine is long and sparse, so weak drivers left on its wires cost
# hundreds of picoseconds before any timing repair. scan_en is held at 0 by
# the functional constraints, and a net under case analysis keeps all its
# loads in repair: it is freed for the repair, so that it gets a tree as
# well, which sign-off holds to the slew limit in every mode. The margins
# keep the nets clear of the limits after extraction.
repair_design_free_scan_enable

# Buffer every input port that still meets logic
# Each input is received by a buffer beside its pin, so that the outside
# driver sees one known load; repair leaves a port alone when its loads are
# close and few. The buffers are kept from later repair, which would take
# out the one on rst_n, whose only load is the reset synchronizer. Where
# repair has already buffered a port, its buffers are kept in the same way,
# because later repair took out the one on pwr_good at 2,500 engine sites.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set logic [lmap load [$net getITerms] {
    expr {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]] ? [continue] : $load}
  }]
  if {$logic eq ""} {
    foreach load [$net getITerms] { [$load getInst] setDoNotTouch 1 }
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set received [odb::dbNet_create $block "port_received_$name"]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $received
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $received
  $buffer setDoNotTouch 1
  puts "port buffer added on [$port getName]"
}

detailed_placement
check_placement -verbose
global_connect

# Report and save
report_design_area
report_worst_slack -max
report_tns
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
puts "placement written to $out_dir/placed.odb"
