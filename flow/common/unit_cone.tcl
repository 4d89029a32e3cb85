# Cut one unit out of a flat netlist

# Read the arguments
# An -input names a bus of registers outside the unit that the unit reads,
# and an -output a bus of the unit's own registers that becomes a port.
set netlist [lindex $argv 0]
set out [lindex $argv 1]
set module [lindex $argv 2]
set prefix [lindex $argv 3]
set inputs {}
set outputs {}
set clock clk
set libraries {}
for {set i 4} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -input { lappend inputs {*}[split [lindex $argv [incr i]] =] }
    -output { lappend outputs {*}[split [lindex $argv [incr i]] =] }
    -clock { set clock [lindex $argv [incr i]] }
    default { lappend libraries $word }
  }
}
puts "cutting $module ($prefix*) out of $netlist"

proc fail {message} {
  puts "unit cone: FAIL $message"
  exit 1
}

# Read output pins and sequential cells from the libraries
# A macro with buses counts as a register, so that no cone enters it.
set output_pins [dict create]
set sequential [dict create]
set pattern {\m(cell|pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)|\mdirection\s*:\s*(output)|\m(ff|latch|ff_bank|latch_bank|memory)\s*\(}
foreach library $libraries {
  set file [open $library rb]
  if {[file extension $library] eq ".gz"} { zlib push gunzip $file }
  set text [read $file]
  close $file
  set cell ""
  set pin ""
  foreach {all group name direction storage} [regexp -all -inline $pattern $text] {
    switch -- $group {
      cell { set cell $name; set pin ""; dict set output_pins $cell {} }
      pin { set pin $name }
      bus - bundle { set pin $name; dict set sequential $cell 1 }
      default {
        if {$direction ne "" && $cell ne "" && $pin ne ""} { dict lappend output_pins $cell $pin }
        if {$storage ne ""} { dict set sequential $cell 1 }
      }
    }
  }
}
if {[dict size $output_pins] == 0} { fail "no cells read from the libraries" }

# Read the instances of the netlist
set file [open $netlist]
set text [read $file]
close $file
if {[regexp -indices {\mmodule\s} $text range]} {
  set text [string range $text [lindex $range 0] end]
}
set cells [dict create]
set driver [dict create]
set statements 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> type name body]} {
    continue
  }
  if {![dict exists $output_pins $type]} {
    continue
  }
  set pins [dict create]
  foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  dict set cells $name [list $type $pins]
  foreach pin [dict get $output_pins $type] {
    if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
      set net [dict get $pins $pin]
      if {[dict exists $driver $net]} { fail "net $net has two drivers" }
      dict set driver $net [list $name $pin]
    }
  }
  incr statements
}
puts "read $statements instances"

# Name a register bit after its instance
proc register_bit {name} {
  set name [string trimleft $name \\]
  regsub {\$.*$} $name {} name
  return $name
}

# Find the unit's registers
set unit_registers {}
dict for {name entry} $cells {
  if {[string first $prefix [string trimleft $name \\]] == 0 && [dict exists $sequential [lindex $entry 0]]} {
    lappend unit_registers $name
  }
}
if {[llength $unit_registers] == 0} { fail "no registers under $prefix" }
puts "unit registers: [llength $unit_registers]"

# Map the input registers to port bits
set input_bits [dict create]
foreach {port base} $inputs {
  dict for {name entry} $cells {
    set bit [register_bit $name]
    if {[regexp "^[string map {[ \\[ ] \\] . \\.} $base]\\\[(\\d+)\\\]\$" $bit -> index]} {
      dict set input_bits $name "$port\[$index\]"
    }
  }
}

# Walk the fan-in of every register pin back to registers and the clock
set kept [dict create]
set boundary [dict create]
set stack {}
foreach name $unit_registers {
  dict set kept $name 1
  lassign [dict get $cells $name] type pins
  dict for {pin net} $pins {
    if {[lsearch -exact [dict get $output_pins $type] $pin] < 0} { lappend stack $net }
  }
}
set seen [dict create]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {$net eq $clock || [regexp {^\d+'[bh][01]+$} $net]} continue
  if {![dict exists $driver $net]} { fail "net $net has no driver inside the netlist (port or undriven)" }
  lassign [dict get $driver $net] name pin
  lassign [dict get $cells $name] type pins
  if {[dict exists $sequential $type]} {
    if {[lsearch -exact $unit_registers $name] >= 0} continue
    if {![dict exists $input_bits $name]} { fail "register [register_bit $name] outside the unit drives $net" }
    dict set boundary $net [list [dict get $input_bits $name] $pin]
    continue
  }
  if {![dict exists $kept $name]} {
    dict set kept $name 1
    dict for {input_pin input_net} $pins {
      if {[lsearch -exact [dict get $output_pins $type] $input_pin] < 0} { lappend stack $input_net }
    }
  }
}
puts "cone: [dict size $kept] instances, [dict size $boundary] input register bits"

# Size the input ports and note bits that the unit never reads
set widths [dict create]
dict for {name bit} $input_bits {
  regexp {^(.*)\[(\d+)\]$} $bit -> port index
  if {![dict exists $widths $port] || [dict get $widths $port] <= $index} { dict set widths $port [expr {$index + 1}] }
}
set read_bits [lmap item [dict values $boundary] { lindex $item 0 }]
dict for {name bit} $input_bits {
  if {[lsearch -exact $read_bits $bit] < 0} { puts "note: input $bit is not read by the unit" }
}

# Map the output registers to port bits
set output_nets {}
foreach {port base} $outputs {
  set width 0
  foreach name $unit_registers {
    set bit [register_bit $name]
    if {[regexp "^[string map {[ \\[ ] \\] . \\.} $base]\\\[(\\d+)\\\]\$" $bit -> index]} {
      lassign [dict get $cells $name] type pins
      set pin [lindex [dict get $output_pins $type] 0]
      lappend output_nets "$port\[$index\]" [dict get $pins $pin] $pin
      if {$index + 1 > $width} { set width [expr {$index + 1}] }
    }
  }
  if {$width == 0} { fail "no unit register matches $base" }
  dict set widths $port $width
}

# Write the unit
set nets [dict create]
dict for {name -} $kept {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    if {$net ne $clock && ![regexp {^\d+'[bh][01]+$} $net]} { dict set nets $net 1 }
  }
}
set file [open $out w]
set ports [concat [list $clock] [dict keys [dict create {*}$inputs]] [dict keys [dict create {*}$outputs]]]
puts $file "module $module ([join $ports {, }]);"
puts $file "  input $clock;"
foreach {port base} $inputs { puts $file "  input \[[expr {[dict get $widths $port] - 1}]:0\] $port;" }
foreach {port base} $outputs { puts $file "  output \[[expr {[dict get $widths $port] - 1}]:0\] $port;" }
dict for {net -} $nets {
  if {[string index $net 0] eq "\\"} {
    puts $file "  wire $net ;"
  } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $net]} {
    puts $file "  wire $net;"
  } else {
    fail "net $net is neither a plain nor an escaped name"
  }
}

# Drive the nets of the input registers from the ports
# QN pins carry the complement of the register, so an inverter stands in.
dict for {net item} $boundary {
  lassign $item bit pin
  switch -- $pin {
    Q { puts $file "  assign $net = $bit;" }
    QN { puts $file "  assign $net = ~$bit;" }
    default { fail "input register pin $pin is neither Q nor QN" }
  }
}

# Drive the ports from the unit's registers
foreach {bit net pin} $output_nets {
  switch -- $pin {
    Q { puts $file "  assign $bit = $net ;" }
    QN { puts $file "  assign $bit = ~$net ;" }
    default { fail "output register pin $pin is neither Q nor QN" }
  }
}

# Copy the cone, names relative to the unit
dict for {name -} $kept {
  lassign [dict get $cells $name] type pins
  set local [string trimleft $name \\]
  if {[string first $prefix $local] == 0} { set local [string range $local [string length $prefix] end] }
  set connections [lmap {pin net} $pins { string cat ".$pin\($net[expr {[string index $net 0] eq "\\" ? " " : ""}]\)" }]
  puts $file "  $type \\$local ([join $connections {, }]);"
}
puts $file "endmodule"
close $file
puts "wrote $out"
