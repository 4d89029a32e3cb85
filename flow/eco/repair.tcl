# Repair of the new logic

# Hold every start cell and untouched net, so that repair works on the new logic only
set new_names {}
foreach inst $eco_new { lappend new_names [$inst getName] }
set touched [lsort -unique $eco_touched]
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $new_names { dict unset start_masters $name }
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $touched]
estimate_parasitics -placement
set_opt_config -keep_logic 1
repair_design
set repair_options {-skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_remap}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 {*}$repair_options
repair_timing -hold -hold_margin 20 {*}$repair_options
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 20 {*}$repair_options
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Check that repair left every start cell as it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    lassign [dict get $start_masters $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr moved
    }
    if {$location ne [$inst getLocation]} {
      $inst setLocation {*}$location
      incr moved
    }
    dict unset start_masters $name
  } elseif {[lsearch -exact $new_names $name] < 0} {
    lappend new_names $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_touched [$net getName] }
    }
  }
}
# Repair may still size a start cell next to the new logic: it is set back.
puts "start cells set back after repair: $moved"
if {[dict size $start_masters]} {
  error "repair removed [dict size $start_masters] start cells"
}
set eco_new {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend eco_new $inst }
}
puts "new cells after repair: [llength $eco_new]"
place_new_cells
