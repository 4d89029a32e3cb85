# Functional ECO edits on a routed database

# Apply a patch that flow/eco/plan.py wrote
# Every net whose pins change is listed, so that only those are rerouted.
proc apply_patch {patch} {
  global eco_new eco_touched
  set eco_new {}
  set eco_touched {}
  source $patch
  global_connect
  puts "ECO patch: [llength $eco_new] cells added, [llength [lsort -unique $eco_touched]] nets touched"
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "ECO net $name exists already" }
  odb::dbNet_create $block $name
}

proc eco_cell {name master x y} {
  global eco_new
  set block [ord::get_db_block]
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $found $name]
  if {$inst eq "NULL"} { error "ECO cell $name exists already" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_new $inst
}

proc eco_connect {name pin net_name} {
  global eco_touched
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend eco_touched $net_name
}

proc eco_remove {name} {
  global eco_touched
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_touched [$net getName] }
  }
  odb::dbInst_destroy $inst
}

# Place the new cells with every start cell held
proc place_new_cells {} {
  global eco_new
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Drop the wires of the touched nets, and of nets that the router could not reach
proc drop_wires {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "wires dropped: $dropped"
  return $dropped
}
