# Hand-off database against its DEF

set design $::env(DESIGN)
set folder $::env(HANDOFF_DIR)
read_db $folder/$design.odb
set block [ord::get_db_block]

# Count what the DEF declares
set input [open $folder/$design.def]
set text [read $input]
close $input
set counts {}
foreach section {COMPONENTS PINS SPECIALNETS NETS} {
  if {![regexp -line "^$section (\\d+) ;" $text -> count]} {
    error "database read-back: $folder/$design.def has no $section section"
  }
  dict set counts $section $count
}
if {![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
  error "database read-back: $folder/$design.def has no rectangular DIEAREA"
}
dict set counts DIEAREA [list $x0 $y0 $x1 $y1]

# Compare with the database
set special 0
set signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { incr special } else { incr signal }
}
set die [$block getDieArea]
set found [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
  SPECIALNETS $special NETS $signal DIEAREA [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set failures 0
dict for {item expected} $counts {
  set actual [dict get $found $item]
  set result [expr {$actual eq $expected ? "ok" : "FAIL"}]
  if {$result ne "ok"} { incr failures }
  puts [format "%s %-12s DEF %-30s database %-30s %s" $design $item $expected $actual $result]
}
if {[$block getName] ne $design} {
  puts "$design: FAIL, the database holds [$block getName]"
  incr failures
}
if {$failures} {
  puts "$design database: FAIL, $failures differences from the DEF"
  exit 1
}
puts "$design database: PASS, the database and the DEF agree"
