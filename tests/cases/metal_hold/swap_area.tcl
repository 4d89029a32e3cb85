# Dense input swap on eco2's engine

# Swap the two inputs of every NAND2 and NOR2 gate in one 20 um square of
# the lane logic, so that the touched nets crowd one another and their
# neighbours.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(NAND2|NOR2)x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set place [$inst getLocation]
  if {[lindex $place 0] < 40000 || [lindex $place 0] > 60000 || [lindex $place 1] < 40000 || [lindex $place 1] > 60000} continue
  set net_a [[[$inst findITerm A] getNet] getName]
  set net_b [[[$inst findITerm B] getNet] getName]
  eco_connect [$inst getName] A $net_b
  eco_connect [$inst getName] B $net_a
  incr swapped
}
puts "gates swapped: $swapped"
