# Metal-only ECO edits on a routed database

# Take a pin off its net, leaving it open
proc eco_disconnect {name pin} {
  global eco_touched
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $name" }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend eco_touched [$net getName]
    $iterm disconnect
  }
}

# Give a used spare flop its register's name
# The cell keeps its master and place, so only the name changes.
proc eco_rename {name new_name} {
  global eco_renamed
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  if {[$block findInst $new_name] ne "NULL"} { error "instance $new_name exists already" }
  $inst rename $new_name
  lappend eco_renamed [list $name $new_name [[$inst getMaster] getName] [$inst getLocation]]
}

# Check that no cell was added, removed, moved or resized
proc check_cells_kept {before} {
  set block [ord::get_db_block]
  set now {}
  foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set renamed {}
  foreach entry $::eco_renamed { dict set renamed [lindex $entry 1] [lindex $entry 0] }
  set faults 0
  dict for {name place} $now {
    set old [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
    if {![dict exists $before $old]} { puts "cell added: $name"; incr faults; continue }
    if {[dict get $before $old] ne $place} { puts "cell moved or resized: $name"; incr faults }
  }
  if {[dict size $now] != [dict size $before]} {
    puts "cells before [dict size $before], now [dict size $now]"
    incr faults
  }
  if {$faults} { error "$faults cells added, removed, moved or resized" }
  puts "cells kept: [dict size $now], none added, removed, moved or resized"
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Mark a start cell that the change leaves idle as a spare
proc eco_freed {name} {
  global eco_freed
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  lappend eco_freed $inst
}

# Free the spares for the edits, and hold them and the freed cells after
proc release_spares {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  return $held
}

proc hold_again {held} {
  global eco_freed
  foreach inst [concat $held $eco_freed] { $inst setDoNotTouch 1 }
  puts "cells held as spares: [llength [concat $held $eco_freed]], [llength $eco_freed] of them freed by the change"
}

# Give the touched nets double spacing for their new route
# The held route cannot move the neighbours out of the way, so a long
# touched net can end up beside them and pick up coupling that costs setup.
proc space_touched_nets {names} {
  set block [ord::get_db_block]
  create_ndr -name eco_spacing -spacing *2
  set spaced 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr eco_spacing -net $name
    incr spaced
  }
  puts "touched nets given double spacing: $spaced"
}
