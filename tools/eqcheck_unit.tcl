# Equivalence of one unit cut out of the engine netlist

package require json

lassign $argv work netlist top threads rtl prefix
set cut_options [lrange $argv 6 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "equivalence of $top ($prefix*) in $netlist with $rtl in $work"
file delete -force $work/in
file mkdir $work/in/lib

# Unpack the slow corner, macros last
# The checker refuses inputs in its working folder, so they lie one below.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    set source $kit/asap7sc7p5t_[format $group $vt]
    if {[file extension $source] eq ".gz"} {
      set target in/lib/[file rootname [file tail $source]]
      exec gzip -dc $source > $work/$target
    } else {
      set target in/lib/[file tail $source]
      file copy -force $source $work/$target
    }
    lappend libraries $target
  }
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} {
  file copy -force $kit/$macro.lib $work/in/lib/$macro.lib
  lappend libraries in/lib/$macro.lib
}

# Cut the unit at its registers
set unpacked [lmap library $libraries { string cat $work/ $library }]
exec tclsh flow/common/unit_cone.tcl $netlist $work/in/net.v $top $prefix {*}$cut_options {*}$unpacked >@ stdout 2>@ stderr

# Write the reference of the unit's RTL
exec gatesyn ref --top $top --threads $threads --findings $work/in/findings.txt -o $work/in/ref.v $rtl >@ stdout 2>@ stderr
puts "findings: [string trim [exec cat $work/in/findings.txt]]"

# Bring the unit's registers out as ports of the reference
# The cut netlist drives a port from every register named by -output, so
# each register is a compare point of its own and not only through the sum.
# Synthesis removes the top bits of a register that nothing reads, so such a
# port is narrower in the cut, and the reference gives only its low bits.
set file [open $work/in/net.v]
set cut [read $file]
close $file
set file [open $work/in/ref.v]
set text [read $file]
close $file
set added {}
foreach {option mapping} $cut_options {
  if {$option ne "-output"} continue
  set port [lindex [split $mapping =] 0]
  if {[regexp "\n\\s*output\\s+(\\\[\[0-9:\]+\\\]\\s+)?$port;" $text]} continue
  if {![regexp "\n\\s*output\\s+\\\[(\\d+):0\\\]\\s+$port;" $cut -> cut_high]
      || ![regexp "\n\\s*wire\\s+\\\[(\\d+):0\\\]\\s+$port;" $text -> high]} {
    puts "equivalence of $top: register $port not found as a bus in the cut and the reference"
    exit 1
  }
  if {$cut_high == $high} {
    regsub "(\n\\s*)wire(\\s+\\\[$high:0\\\]\\s+$port;)" $text "\\1output\\2\\1wire\\2" text
  } elseif {$cut_high < $high} {
    regsub -all "\\m$port\\M" $text "${port}_register" text
    regsub "(\n\\s*wire\\s+\\\[$high:0\\\]\\s+${port}_register;)" $text \
      "\\1\n  output \[$cut_high:0\] $port;\n  wire \[$cut_high:0\] $port;\n  assign $port = ${port}_register\[$cut_high:0\];" text
    puts "register $port: bits $cut_high:0 of $high:0 compared, the rest removed by synthesis"
  } else {
    puts "equivalence of $top: register $port is wider in the cut than in the reference"
    exit 1
  }
  lappend added $port
}
if {[llength $added]} {
  if {![regsub "(module\\s+$top\\s*\\(\[^)\]*)\\)" $text "\\1, [join $added {, }])" text]} {
    puts "equivalence of $top: port list of the reference not found"
    exit 1
  }
}
set file [open $work/in/ref.v w]
puts -nonewline $file $text
close $file
puts "registers brought out: [join $added { }]"

# Write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1200"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Prove, and pass only on exit 0
cd $work
file delete -force report.json
set code 0
if {[catch { exec eqcheck --config job.yaml >@ stdout 2>@ stderr } message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
if {$code == 1} {
  puts "equivalence of $top: differs (exit 1)"
  exit 1
} elseif {$code != 0} {
  puts "equivalence of $top: not proved (exit $code)"
  exit 1
}

# Check that every port bit was compared and none left open
set file [open report.json]
set report [json::json2dict [read $file]]
close $file
set golden [lindex [dict get $report designs] 0]
set points [dict get $golden compare_points]
set compared [dict get $report comparison compare_points_compared]
set outputs [dict get $points top_outputs]
puts "compare points: $compared of [dict get $report comparison compare_points_comparable] compared, $outputs port bits, [dict get $points open] open, [dict get $points broken] broken, [dict get $report comparison sat_result]"
if {[dict get $report verdict] ne "EQUIVALENT" || $compared != $outputs || $outputs == 0
    || [dict get $points open] != 0 || [dict get $points broken] != 0} {
  puts "equivalence of $top: report does not show every port bit proved"
  exit 1
}
puts "equivalence of $top: proved"
