# Splice of the held route into the patched design

# Encode one net's wire from the paths that splice_wires.py wrote
proc splice_net {name paths} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the patched design" }
  if {[$net getWire] ne "NULL"} { error "net $name has a wire already" }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path kind layer_name rule_name
    set layer [$tech findLayer $layer_name]
    if {$rule_name eq ""} {
      $encoder newPath $layer $kind
    } else {
      $encoder newPath $layer $kind [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
    }
    foreach item [lrange $path 3 end] {
      switch [lindex $item 0] {
        P { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        R { $encoder addRect {*}[lrange $item 1 4] }
        V {
          set via [$block findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addVia $via
          } else {
            set via [$tech findVia [lindex $item 1]]
            if {$via eq "NULL"} { error "net $name: no via [lindex $item 1]" }
            $encoder addTechVia $via
          }
        }
      }
    }
  }
  $encoder end
  incr ::spliced
}

# Open the patched design and add the touched nets' wires
read_db $::env(PATCHED)
set spliced 0
source $::env(WIRES)
puts "wires spliced: $spliced nets"

# Count the rule markers of the whole layout
# The held route checked the touched nets against special wiring, so the
# spliced layout is checked again with every net as it will be signed off.
drt::check_drc -output_file $::env(DRC_REPORT)
set report [open $::env(DRC_REPORT)]
set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
puts "rule markers after the splice: $markers"
if {$markers > 0} {
  error "spliced design not written: $markers rule markers"
}

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
puts "spliced design written to $::env(RESULT).odb"
