# Spare cells on a routed level

# Record the plan's groups, chains and registers to avoid
proc spare_group {group x y} {
  global spare_centres
  dict set spare_centres $group [list $x $y]
}

proc spare_cell {group name master} {
  global spare_members eco_new
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [dict get $::spare_centres $group] x y
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  eco_cell $name $master $x $y
  dict lappend spare_members $group $name

  # A group inside a unit's fence joins that unit's region
  foreach fence [$block getGroups] {
    set region [$fence getRegion]
    if {$region eq "NULL" || $region eq ""} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $fence addInst [lindex $eco_new end]
      }
    }
  }
}

proc spare_chain {port args} {
  global spare_chains
  dict set spare_chains $port $args
}

proc spare_avoid {name} {
  global spare_avoided
  dict set spare_avoided $name 1
}

# Report setup and hold of every scene with scan_en at each value
proc report_spare_timing {stage file} {
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    foreach scene [sta::scenes] {
      set line [format "%s scan_en %d %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $mode [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
      puts $line
      puts $file $line
    }
  }
  unset_case_analysis [get_ports scan_en]
}

# Functional ports, leaving out the clock and the scan ports
proc functional_ports {direction} {
  set ports {}
  foreach port [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}] {
    if {![string match scan_* [get_full_name $port]]} { lappend ports $port }
  }
  return $ports
}

# Mark the registers whose hold paths across a boundary are tight
# A register counts when a path between it and a boundary pin, with no
# register between, has less hold slack than the limit at the level. Flat
# timing reads a few ps less across the boundary than a level alone.
proc avoid_boundary_registers {inputs outputs limit} {
  global spare_avoided
  set before [dict size $spare_avoided]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $limit} continue
    avoid_pin_owner $pin
  }
  foreach pin $outputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $limit} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] { avoid_pin_owner $start }
  }
  puts "spares: [expr {[dict size $spare_avoided] - $before}] boundary registers with hold under $limit ps avoided"
}

proc avoid_pin_owner {pin} {
  global spare_avoided
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} return
  dict set spare_avoided [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]] 1
}

# Check that each group stayed together on free sites
proc check_group_spread {limit} {
  global spare_centres spare_members
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  dict for {group names} $spare_members {
    lassign [dict get $spare_centres $group] x y
    foreach name $names {
      set box [[$block findInst $name] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units - $x}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units - $y}]
      if {hypot($dx, $dy) > $worst} {
        set worst [expr {hypot($dx, $dy)}]
        set worst_name "$name at [format {%.2f %.2f} [expr {$x + $dx}] [expr {$y + $dy}]]"
      }
    }
  }
  puts [format "spares: farthest cell %.2f um from its group's centre, %s" $worst $worst_name]
  if {$worst > $limit} {
    error "a spare cell landed [format %.2f $worst] um from its group, over $limit um"
  }
}

# Tie every spare input low
# The flops take D from the tie as well. Each group keeps a second tie-low
# and a tie-high cell with open outputs for a later fix.
proc tie_spares {} {
  global spare_members eco_touched
  set block [ord::get_db_block]
  dict for {group names} $spare_members {
    set net [odb::dbNet_create $block ${group}_low]
    [[$block findInst ${group}_tie] findITerm L] connect $net
    lappend eco_touched ${group}_low
    foreach name $names {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[string match SDF* $master] && [$mterm getName] ne "D"} continue
        $iterm connect $net
      }
    }
  }
}

# Clock-gate ancestry of a clock net
proc leaf_is_gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "POWER"
          && [[$iterm getMTerm] getSigType] ne "GROUND"} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Worst hold slack at a flop's data and scan pins
proc flop_hold_slack {name} {
  set worst 1e9
  foreach pin {D SI} {
    set found [get_pins -quiet "$name/$pin"]
    if {$found ne ""} {
      set slack [get_property $found slack_min]
      if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}

# Links of every chain, with the place and leaf of the later flop
proc chain_links {} {
  global spare_chains
  set block [ord::get_db_block]
  set links {}
  dict for {port members} $spare_chains {
    set previous ""
    foreach member $members {
      set inst [$block findInst $member]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne "NULL" && $leaf eq [[$previous findITerm CLK] getNet]} {
        set box [$inst getBBox]
        lappend links [list $port [$previous getName] [$inst getName] [$leaf getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
      set previous $inst
    }
  }
  return $links
}

# Candidate splices of one spare flop
# A splice goes between a chain flop and its predecessor, both on one leaf
# near the spare.
proc splice_candidates {spare links radius} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[$block findInst $spare] getBBox]
  set sx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set result {}
  foreach link $links {
    lassign $link port previous member leaf x y
    set distance [expr {hypot($x - $sx, $y - $sy) / $units}]
    if {$distance <= $radius} {
      lappend result [list $port $previous $member $leaf $distance]
    }
  }
  return $result
}

# Distance from a spare to the nearest sink or driver of a leaf
proc leaf_reach {net spare} {
  set block [ord::get_db_block]
  set box [[$block findInst $spare] getBBox]
  set sx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach iterm [$net getITerms] {
    set ibox [[$iterm getInst] getBBox]
    set nearest [expr {min($nearest, hypot(([$ibox xMin] + [$ibox xMax]) / 2.0 - $sx, ([$ibox yMin] + [$ibox yMax]) / 2.0 - $sy))}]
  }
  return [expr {$nearest / [$block getDbUnitsPerMicron]}]
}

# Assign spares to chains to fill each chain's quota exactly
# The chain with the fewest willing spares for its need is filled first,
# each time with the spare that has the fewest chains. A chain left short
# takes a spare from another chain that a free spare can replace.
# Pick a splice for each spare flop, the most constrained spare first
# A spare's options count only while their leaf and chain member are unused
# and their chain still needs flops. Each pick goes to the chain with the
# fewest willing spares for what it still needs.
# Expected change of a leaf with both flops of a group on it
# The flops sit side by side, so the second adds its pin and little wire.
# The stage measures every used leaf again after the splices.
proc pair_change {first second} {
  return [expr {max($first, $second) + 0.25 * min($first, $second)}]
}

proc spare_group_of {name} {
  return [regsub {_flop[0-9]+$} $name ""]
}

# Feasible splices of a spare: options in chains that still need a flop,
# before a member that no other group's spare has taken, on a leaf that has
# fewer spares than the level allows, all of them from one group. The two
# flops of a group may go before one member, the second after the first.
proc open_splices {name options need used} {
  global spare_leaf_share spare_leaf_limit
  set open {}
  dict for {port list} $options {
    if {[dict get $need $port] <= 0} continue
    foreach option $list {
      lassign $option gated worst distance - previous member leaf
      if {[dict exists $used "member $member"] && [dict get $used "member $member"] ne [spare_group_of $name]} continue
      if {[dict exists $used "leaf $leaf"]} {
        if {[dict get $used "leaf $leaf"] >= $spare_leaf_share} continue
        if {[dict get $used "group $leaf"] ne [spare_group_of $name]} continue
        if {[pair_change [dict get $used "change $leaf"] [lindex $option end]] > $spare_leaf_limit} continue
      }
      lappend open $option
    }
  }
  return $open
}

# Check that the chains' remaining needs can take every spare left, each
# in a chain where it still has an open splice (a matching with capacities)
proc chains_can_take {reach need} {
  set slots {}
  dict for {port count} $need { dict set slots $port {} }
  dict for {name ports} $reach {
    if {![take_slot $name $reach $need slots {}]} { return 0 }
  }
  return 1
}

proc take_slot {name reach need slots_name visited} {
  upvar $slots_name slots
  foreach port [dict get $reach $name] {
    if {[dict exists $visited $port]} continue
    dict set visited $port 1
    set holders [dict get $slots $port]
    if {[llength $holders] < [dict get $need $port]} {
      dict lappend slots $port $name
      return 1
    }
    foreach holder $holders {
      if {[take_slot $holder $reach $need slots $visited]} {
        set holders [lsearch -all -inline -not -exact [dict get $slots $port] $holder]
        dict set slots $port [linsert $holders end $name]
        return 1
      }
    }
  }
  return 0
}

# Give every spare flop a splice so that each chain gets its quota
# A depth-first search takes the spare with the fewest open splices first
# and its options by the arrival change, the chain that needs most first
# among equals, and undoes a pick that leaves another spare without any.
# The two flops of a group may share a leaf where the level allows it and
# their expected change together is under the hard limit.
proc pick_splices {choice quota} {
  global splice_steps
  set splice_steps 0
  set picked [search_splices $choice $quota {} {}]
  if {$picked eq "none"} {
    set reach {}
    dict for {name options} $choice { foreach port [dict keys $options] { dict lappend reach $port $name } }
    dict for {port names} $reach { puts "chain $port: needs [dict get $quota $port], reached by [llength $names] spare flops" }
    error "no assignment of spare flops to chains gives every chain its share"
  }
  puts "spare flops placed in chains after $splice_steps search steps"
  return $picked
}

proc search_splices {choice need used picked} {
  global splice_steps
  if {[incr splice_steps] > 200000} { error "splice search stopped after 200000 steps" }
  if {![dict size $choice]} { return $picked }
  set spare ""
  set fewest ""
  set reach {}
  dict for {name options} $choice {
    set open [open_splices $name $options $need $used]
    if {![llength $open]} { return none }
    dict set reach $name [lsort -unique [lsearch -all -inline -index 3 -subindices $open *]]
    if {$spare eq "" || [llength $open] < [llength $fewest]} { set spare $name; set fewest $open }
  }
  if {![chains_can_take $reach $need]} { return none }
  set rest [dict remove $choice $spare]
  set ranked {}
  foreach option $fewest { lappend ranked [list [dict get $need [lindex $option 3]] $option] }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set tried {}
  foreach entry [lsort -real -index {1 end} $ranked] {
    set option [lindex $entry 1]
    # Only the first free member of a leaf in a chain is tried, since a
    # leaf has many members and another one seldom changes the outcome
    set key [lindex $option 3],[lindex $option 6]
    if {[dict exists $tried $key]} continue
    dict set tried $key 1
    lassign $option gated worst distance port previous member leaf
    set taken 1
    set change [lindex $option end]
    if {[dict exists $used "leaf $leaf"]} {
      set taken [expr {[dict get $used "leaf $leaf"] + 1}]
      set change [pair_change [dict get $used "change $leaf"] $change]
    }
    set result [search_splices $rest [dict replace $need $port [expr {[dict get $need $port] - 1}]] \
      [dict replace $used "leaf $leaf" $taken "change $leaf" $change "group $leaf" [spare_group_of $spare] "member $member" [spare_group_of $spare]] \
      [dict replace $picked $spare $option]]
    if {$result ne "none"} { return $result }
  }
  return none
}

# Earliest arrival at each start sink of a leaf
proc leaf_arrivals {leaf} {
  set arrivals {}
  foreach name [sinks_of [[ord::get_db_block] findNet $leaf]] {
    if {[string match spare_* $name]} continue
    dict set arrivals $name [get_property [get_pins "$name/CLK"] arrival_min_rise]
  }
  return $arrivals
}

proc largest_change {before after} {
  set largest 0.0
  dict for {name arrival} $before {
    set largest [expr {max($largest, [dict get $after $name] - $arrival)}]
  }
  return $largest
}

# Earliest arrival at the input of a leaf's driver
proc leaf_input_arrival {leaf} {
  set driver [[[ord::get_db_block] findNet $leaf] getFirstOutput]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_property [get_pins [$iterm getName]] arrival_min_rise]
    }
  }
  return 0.0
}

# A leaf drives register clock pins only: a spare on a net that also
# drives clock buffers or gates would move every leaf below them. Leaves
# behind a clock gate are the last choice, because a spare there holds its
# state while the gate is off, and equivalence may then not show that its
# next state is its tied input.
proc drives_only_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { return 0 }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc sinks_of {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend names [[$iterm getInst] getName] }
  }
  return $names
}

# Hang each spare flop on a leaf and splice it into a chain
# Leaves are ranked: ungated first, then by the worst hold slack of their
# sinks. Each spare goes to the chain that is shortest at that point, so the
# chains stay within one flop of each other.
proc hang_spare_flops {radius hold_floor arrival_limit hard_limit leaf_share report} {
  global spare_members spare_chains spare_avoided eco_touched spare_splices spare_leaf_share spare_leaf_limit
  set spare_leaf_share $leaf_share
  set spare_leaf_limit $hard_limit
  set block [ord::get_db_block]
  set spare_splices {}
  set lengths {}
  dict for {port members} $spare_chains { dict set lengths $port [llength $members] }

  # Rank every spare's candidates
  set links [chain_links]
  set options {}
  set slack_cache {}
  dict for {group names} $spare_members {
    foreach name $names {
      if {![string match *_flop* $name]} continue
      # A spare with no ungated leaf within the reach takes a gated one, and
      # with none at all looks twice as far for an ungated one
      set ranked {}
      foreach {reach gates} [list $radius 0 $radius 1 [expr {2 * $radius}] 0] {
        set left_out {avoided 0 hold 0 mixed 0 gated 0}
        foreach candidate [splice_candidates $name $links $reach] {
          lassign $candidate port previous member leaf distance
          set net [$block findNet $leaf]
          if {![drives_only_registers $net]} { dict incr left_out mixed; continue }
          set sinks [sinks_of $net]
          set avoided 0
          foreach sink $sinks { if {[dict exists $spare_avoided [string map {\\ {}} $sink]]} { set avoided 1 } }
          if {$avoided} { dict incr left_out avoided; continue }
          if {![dict exists $slack_cache $leaf]} {
            set worst 1e9
            foreach sink $sinks { set worst [expr {min($worst, [flop_hold_slack $sink])}] }
            dict set slack_cache $leaf [list [leaf_is_gated $net] $worst [llength $sinks]]
          }
          lassign [dict get $slack_cache $leaf] gated worst count
          if {$gated && !$gates} { dict incr left_out gated; continue }
          if {$worst < $hold_floor} { dict incr left_out hold; continue }
          lappend ranked [list $gated [expr {-$worst}] [leaf_reach $net $name] $port $previous $member $leaf]
        }
        if {[llength $ranked]} break
      }
      if {![llength $ranked]} { error "no leaf for spare flop $name within $reach um (left out: $left_out)" }
      puts $report "$name: [llength $ranked] splices within $reach um"
      dict set options $name [lsort -integer -index 0 [lsort -real -index 2 $ranked]]
    }
  }

  # Try the best splices of every spare in each chain on the clock
  # Up to a dozen leaves are tried in each chain, and the splices kept come
  # from up to eight leaves, because neighbouring groups compete for them.
  # Where no leaf moves its arrival by less than the limit, the leaves under
  # the hard limit are kept, those that move least first, and the report
  # lists a spare that ends on one.
  estimate_parasitics -placement
  set choice {}
  set failed {}
  dict for {name ranked} $options {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set tried_leaves {}
    foreach port [dict keys $lengths] {
      set tried 0
      set near {}
      set good {}
      foreach option [lsearch -all -inline -exact -index 3 $ranked $port] {
        lassign $option gated worst distance - previous member leaf
        if {[dict exists $tried_leaves $leaf]} {
          set change [dict get $tried_leaves $leaf]
        } else {
          if {[incr tried] > 12} break
          # Both arrivals come from estimated wires, because an edit drops
          # the net's extracted parasitics. The change is the largest at any
          # sink, since the far end of the leaf moves most.
          $clock_pin connect [$block findNet $leaf]
          estimate_parasitics -placement
          set after [leaf_arrivals $leaf]
          $clock_pin disconnect
          estimate_parasitics -placement
          set change [largest_change [leaf_arrivals $leaf] $after]
          dict set tried_leaves $leaf $change
        }
        if {$change <= $hard_limit} { lappend near [list {*}$option $change] }
        if {$change <= $arrival_limit} {
          lappend good [list {*}$option $change]
          if {[llength [lsort -unique [lsearch -all -inline -index 6 -subindices $good *]]] >= 8} break
        }
      }
      if {[llength $good]} {
        dict set choice $name $port $good
      } elseif {[llength $near]} {
        dict set choice $name $port [lsort -real -index end $near]
      }
    }
    if {![dict exists $choice $name]} {
      lappend failed $name
      puts $report "$name: no leaf moves by less than $hard_limit ps"
      flush $report
      continue
    }
    dict for {port good} [dict get $choice $name] {
      set changes {}
      foreach option $good { dict set changes [lindex $option 6] [format %.2f [lindex $option end]] }
      puts $report "$name: chain $port, leaves $changes"
    }
  }
  if {[llength $failed]} { error "no leaf moves by less than $hard_limit ps for [llength $failed] spare flops: $failed" }

  # Share the spares out so that the chains end within one flop
  set total [llength [dict keys $options]]
  dict for {port length} $lengths { incr total $length }
  set ports [lsort [dict keys $lengths]]
  set quota {}
  set index 0
  foreach port $ports {
    set target [expr {$total / [llength $ports] + ($index < $total % [llength $ports] ? 1 : 0)}]
    incr index
    dict set quota $port $target
  }
  # A longer chain takes the lower target
  set by_length [lsort -stride 2 -index 1 -integer -decreasing $lengths]
  set targets [lsort -integer [dict values $quota]]
  set quota {}
  foreach {port length} $by_length target $targets {
    set need [expr {$target - $length}]
    if {$need < 0} { error "chain $port is already longer than its share" }
    dict set quota $port $need
  }
  puts $report "splice options: [list $choice]"
  puts $report "chain needs: [list $quota]"
  set picked [pick_splices $choice $quota]

  # Read each used leaf's arrival before the spares join it
  set leaf_sinks {}
  dict for {name option} $picked {
    lassign $option gated worst distance port previous member leaf change
    dict set leaf_sinks $leaf $member
  }
  set leaf_before {}
  dict for {leaf member} $leaf_sinks {
    dict set leaf_before $leaf [list [leaf_arrivals $leaf] [leaf_input_arrival $leaf]]
  }

  # Hang each spare on its leaf
  dict for {name option} $picked {
    lassign $option gated worst distance port previous member leaf change
    [[$block findInst $name] findITerm CLK] connect [$block findNet $leaf]
    dict set spare_splices $name $option
    dict set lengths $port [expr {[dict get $lengths $port] + 1}]
  }

  # Connect the scan enables and chain links
  dict for {name option} $spare_splices {
    lassign $option gated worst distance port previous member leaf change
    set spare [$block findInst $name]
    set next [$block findInst $member]
    [$spare findITerm SE] connect [[$next findITerm SE] getNet]
    set link [[$next findITerm SI] getNet]
    set source [$link getFirstOutput]
    if {$source ne "NULL" && $source ne ""} { set previous [[$source getInst] getName] }
    [$next findITerm SI] disconnect
    [$spare findITerm SI] connect $link
    set out [odb::dbNet_create $block ${name}_scan]
    [$spare findITerm QN] connect $out
    [$next findITerm SI] connect $out
    lappend eco_touched $leaf [[$next findITerm SE] getNet] [$link getName] ${name}_scan
    puts $report [format "%s: leaf %s (%s, %d sinks), chain %s after %s, before %s, %.1f um from the leaf, sink hold %.1f ps, arrival +%.2f ps" \
      $name $leaf [expr {$gated ? "gated" : "ungated"}] [llength [sinks_of [$block findNet $leaf]]] $port $previous $member \
      $distance [expr {-$worst}] $change]
  }
  estimate_parasitics -placement
  set over 0
  dict for {name option} $spare_splices {
    if {[lindex $option end] > $arrival_limit} {
      incr over
      puts $report [format "%s: arrival +%.2f ps, over the %.1f ps aim" $name [lindex $option end] $arrival_limit]
    }
  }
  puts $report "spare flops over the arrival aim: $over of [dict size $spare_splices]"

  # Check each leaf with all its spares on it
  set worst_leaf 0.0
  dict for {leaf member} $leaf_sinks {
    lassign [dict get $leaf_before $leaf] before input_before
    set change [largest_change $before [leaf_arrivals $leaf]]
    set upstream [expr {[leaf_input_arrival $leaf] - $input_before}]
    set count [llength [lsearch -all -index 6 [dict values $spare_splices] $leaf]]
    puts $report [format "leaf %s: %d spare flops, arrival %+.2f ps, %+.2f ps of it at the leaf's driver" $leaf $count $change $upstream]
    set worst_leaf [expr {max($worst_leaf, $change)}]
  }
  puts $report [format "leaves with spare flops: %d, largest arrival change %.2f ps" [dict size $leaf_sinks] $worst_leaf]
  if {$worst_leaf > $hard_limit} { error "a leaf's arrival moves by [format %.2f $worst_leaf] ps with its spare flops" }
  dict for {port length} $lengths { puts $report "chain $port: $length flops" }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
  if {$spread > 1} { error "chains differ by $spread flops after the splices" }
}

# Mend hold on the spares' own scan links from a named budget of delay cells
proc mend_spare_links {margin budget cell report} {
  global spare_splices eco_new eco_touched
  set block [ord::get_db_block]
  set used 0
  set_case_analysis 1 [get_ports scan_en]
  dict for {name option} $spare_splices {
    set member [lindex $option 5]
    foreach pin [list "$name/SI" "$member/SI"] {
      lassign [split $pin /] inst_name pin_name
      set sta_pin [get_pins "$inst_name/$pin_name"]
      set slack [get_property $sta_pin slack_min]
      if {$slack >= $margin} continue
      incr used
      if {$used > $budget} { error "spare links need more than $budget delay cells" }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $sta_pin -buffer_name spare_hold$used -net_name spare_hold$used]
      if {[catch {$buffer getName} buffer_name]} { set buffer_name [get_full_name $buffer] }
      set inst [$block findInst $buffer_name]
      lappend eco_new $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend eco_touched [$net getName] }
      }
      estimate_parasitics -placement
      puts $report [format "%s: hold %.1f ps, delay cell %s added" $pin $slack [$inst getName]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  puts $report "delay cells used: $used of $budget"
  return $used
}

# Keep every spare as it is through later repairs
proc hold_spares {} {
  global spare_members
  set block [ord::get_db_block]
  dict for {group names} $spare_members {
    foreach name $names { [$block findInst $name] setDoNotTouch 1 }
  }
}
