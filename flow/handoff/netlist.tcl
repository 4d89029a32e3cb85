# Physical netlist against the DEF

source flow/common/platform.tcl
set design $::env(DESIGN)
set folder $::env(HANDOFF_DIR)

# Link the netlist with every cell's abstract
read_layout_views
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}
read_verilog $folder/$design.physical.v
link_design $design
set block [ord::get_db_block]

# Compare the instances and their masters with the DEF
set input [open $folder/$design.def]
set text [read $input]
close $input
if {![regexp -line {^COMPONENTS (\d+) ;} $text -> components]} {
  error "netlist read-back: $folder/$design.def has no COMPONENTS section"
}
set masters {}
foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS \d+ ;.*?END COMPONENTS} $text] 0]] {
  dict incr masters $master
}
set linked {}
foreach inst [$block getInsts] {
  dict incr linked [[$inst getMaster] getName]
}
set failures 0
foreach master [lsort [dict keys [dict merge $masters $linked]]] {
  set expected [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
  set actual [expr {[dict exists $linked $master] ? [dict get $linked $master] : 0}]
  if {$expected != $actual} {
    puts "$design netlist: FAIL, $master has $actual instances in the netlist and $expected in the DEF"
    incr failures
  }
}
set count [llength [$block getInsts]]
puts "$design netlist: $count instances of [dict size $linked] masters, DEF $components"
if {$failures || $count != $components} {
  puts "$design netlist: FAIL, the physical netlist and the DEF differ"
  exit 1
}
puts "$design netlist: PASS, the physical netlist links and matches the DEF"
