# Spare buffers on eco2's engine

# Put the plain spare buffer of eight groups in front of one input pin of the
# nearest logic cell. The function stays as it is, and each change touches
# the pin's net, a new net and the group's tie net.
set block [ord::get_db_block]
foreach group {spare_g00 spare_g03 spare_g06 spare_g09 spare_g12 spare_g15 spare_g18 spare_g21} {
  set buffer [$block findInst ${group}_buf]
  set box [$buffer getBBox]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [regexp {^(FILLER|TAP|DECAP|TIE)} $master]} continue
    set place [$inst getBBox]
    set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$distance >= $best_distance} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match *clk* [$net getName]] || [$net getITermCount] < 2} continue
      set best [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
      set best_distance $distance
      break
    }
  }
  lassign $best name pin net
  puts "spare buffer ${group}_buf before $name $pin on $net"
  eco_net eco_test_$group
  eco_connect ${group}_buf A $net
  eco_connect ${group}_buf Y eco_test_$group
  eco_connect $name $pin eco_test_$group
}
