# Floorplan and scan rules of the engine

source flow/common/platform.tcl
read_layout_views
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Read the product's outline
# The design of the specification starts at 54% utilization. A derivative
# states its core as a count of sites, which the core must match.
set outline_file $::env(OUTLINE)
set outline_script [read [open $outline_file]]
if {$outline_file eq "flow/engine/outline.tcl"} {
  rule settings/utilization [expr {[regexp {set utilization 0\.54\M} $outline_script] && ![regexp {set sites} $outline_script]}] \
    "the outline is sized for 54% utilization"
} else {
  set core_sites [expr {round([$core dx] / (0.054 * $dbu))}]
  set stated [expr {[regexp {set sites ([0-9]+)} $outline_script -> sites] ? $sites : "none"}]
  rule settings/sites [expr {$stated eq $core_sites}] "the core is $core_sites sites wide, $outline_file states $stated"
}

# Read the flow's own settings
set floorplan_script [read [open flow/engine/floorplan.tcl]]
rule settings/layers [regexp {set_routing_layers -signal M2-M6 } $floorplan_script] \
  "signals route on M2 to M6"
regexp {set halo_x ([0-9.]+)} $floorplan_script -> halo_x
regexp {set halo_y ([0-9.]+)} $floorplan_script -> halo_y
rule settings/halo [expr {[info exists halo_x] && [info exists halo_y]}] "macro halo read from the floorplan script"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE ENDCAP CORE_WELLTAP CORE_SPACER}} {
    if {[$master getType] eq "CORE" && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# Check utilization of cells and macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
rule utilization [expr {$utilization >= 0.50 && $utilization <= 0.70}] \
  [format "%.1f%% of %.1f um2 (cells %.1f, macros %.1f)" [expr {100 * $utilization}] $core_area $cell_area $macro_area]

# Check macro count and orientation
rule macros/count [expr {[llength $macros] == 11}] "[llength $macros] macros"
foreach macro $macros {
  set orient [$macro getOrient]
  rule macros/orientation/[$macro getName] [expr {$orient in {R0 MY}}] "$orient"
}

# Check column heights
# Macros whose x ranges overlap stand in one column.
set columns {}
foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$macro getBBox]
  set placed 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] x0 x1 members
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend members $macro
      lset columns $index [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $members]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend columns [list [$box xMin] [$box xMax] [list $macro]] }
}
rule macros/columns [expr {[llength $columns] == 4}] "[llength $columns] macro columns"
foreach column $columns {
  lassign $column x0 x1 members
  set height 0.0
  foreach macro $members {
    set height [expr {$height + [um [[$macro getBBox] getDY]]}]
  }
  rule macros/column/[format %.2f [um $x0]] [expr {$height <= 97.2 + 0.001}] [format "%.1f um of macros" $height]
}

# Check that every pin edge faces logic
# The macros' pins lie on their west edge as drawn, so R0 faces west and MY
# faces east. The strip in front of the pin edge must be inside the die and
# free of other macros.
set strip [expr {round(3.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $strip}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $strip}]
  }
  set inside [expr {$x0 >= [$die xMin] && $x1 <= [$die xMax]}]
  set blocked {}
  foreach other $macros {
    if {$other eq $macro} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend blocked [$other getName]
    }
  }
  rule macros/pin_edge/[$macro getName] [expr {$inside && $blocked eq ""}] \
    [expr {$inside ? ($blocked eq "" ? "faces logic" : "faces $blocked") : "faces the die edge"}]
}

# Check the keep-outs around macros
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set intruders 0
foreach cell $cells {
  set cbox [$cell getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cbox xMin] < [$box xMax] + $halo_dx && [$cbox xMax] > [$box xMin] - $halo_dx &&
        [$cbox yMin] < [$box yMax] + $halo_dy && [$cbox yMax] > [$box yMin] - $halo_dy} {
      incr intruders
      if {$intruders <= 5} { puts "      [$cell getName] inside the keep-out of [$macro getName]" }
    }
  }
}
rule keepout [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Check pin sides and layers
set off_edge {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} { lappend off_edge [$bterm getName] }
      if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$bterm getName] }
    }
  }
}
rule pins/side [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the spine edge [lrange $off_edge 0 4]"
rule pins/layers [expr {[llength $high] == 0}] "[llength $high] signal pins above M6"

# Check routed layers where wires exist
set wired_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 6} { incr wired_high; break }
  }
}
rule routing/layers [expr {$wired_high == 0}] "$wired_high signal nets with wires above M6"

# Trace the scan chains
# A chain runs from scan_in[k] through the SI pins of scan flops to
# scan_out[k]. Buffers and inverters on the way are followed.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} { incr scan_flops }
}

# Find the next link of a chain: a scan flop's SI pin or the chain's port,
# directly or behind at most eight buffers or inverters. A flop's QN also feeds
# functional gates, so a scan input is looked for first on each net.
proc next_link {net port depth} {
  foreach load [next_loads $net] {
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] eq $port} { return [list end $load] }
      continue
    }
    if {[string match "SDF*" [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
      return [list flop [$load getInst]]
    }
  }
  if {$depth == 0} { return {} }
  foreach load [next_loads $net] {
    if {[string match "*dbBTerm*" $load]} { continue }
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_link [output_net $inst] $port [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return {}
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    rule scan/chain$chain 0 "no port scan_in\[$chain\]"
    continue
  }
  set port "scan_out\[$chain\]"
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set link [next_link $net $port 8]
    if {$link eq ""} { break }
    if {[lindex $link 0] eq "end"} { set end $port; break }
    incr length
    set net [output_net [lindex $link 1]]
  }
  rule scan/chain$chain [expr {$end ne "" && $length > 0}] "$length flops, [expr {$end ne "" ? "ends at $end" : "does not reach $port"}]"
  lappend lengths $length
  incr chained $length
}

# Check balance and coverage of the chains
if {[llength $lengths] == 4} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  rule scan/balance [expr {$longest - $shortest <= 1}] "chains of $lengths flops"
}
rule scan/coverage [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

puts ""
if {$failures > 0} {
  puts "FLOORPLAN RULES FAIL: $failures rules broken"
  exit 1
}
puts "FLOORPLAN RULES PASS"
