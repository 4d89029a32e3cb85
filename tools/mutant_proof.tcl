# Equivalence of a mutant with the design

lassign $argv number work threads
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Mutants, each with its unit and the text that plants it
# The broken twins change what the unit's outputs show, so their proofs must fail.
set mutants [dict create \
  24 {credit_unit rtl/top/doa_dispatch.sv {if (reset || !engines_running) begin} {if (!engines_running) begin}} \
  24-broken {credit_unit rtl/top/doa_dispatch.sv {if (reset || !engines_running) begin} {if (reset) begin}} \
  90 {config_unit rtl/top/doa_ingress.sv {assign register_packet = at_header ?} {assign register_packet = 1'b0 ?}} \
  90-broken {config_unit rtl/top/doa_ingress.sv {assign register_commit = head_valid & head_last & register_packet;}
             {assign register_commit = head_valid & register_packet;}}]
set units [dict create \
  credit_unit {rtl/doa_pkg.sv rtl/common/sync_2ff.sv rtl/top/doa_dispatch.sv rtl/top/doa_power.sv
               tests/mutants/credit_unit.sv} \
  config_unit {rtl/doa_pkg.sv rtl/top/doa_ingress.sv rtl/top/doa_config.sv tests/mutants/config_unit.sv}]

lassign [dict get $mutants $number] unit path old new
set sources [dict get $units $unit]
puts "mutant $number: $path in $unit, in $work"
file delete -force $work
file mkdir $work/in/lib $work/in/net $work/mutant

# Plant the mutant in a copy
set file [open $path]
set text [read $file]
close $file
set first [string first $old $text]
if {$first < 0 || $first != [string last $old $text]} {
  puts "mutant $number: the text to change does not stand exactly once in $path"
  exit 1
}
set file [open $work/mutant/[file tail $path] w]
puts -nonewline $file [string map [list $old $new] $text]
close $file
set mutant_sources [lmap source $sources {
  expr {$source eq $path ? "$work/mutant/[file tail $path]" : $source}
}]
puts "planted: $new"

# Unpack the slow corner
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
set lib_options {}
foreach library $libraries { lappend lib_options --lib $work/$library }

# Synthesize the mutant
# The checker compares a netlist with a reference, so the mutant is mapped to cells first.
set script [open $work/synth.tcl w]
puts $script "set_thread_count $threads"
foreach library $libraries { puts $script "read_liberty $work/$library" }
puts $script "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}"
puts $script "set_register_policy keep"
puts $script "set_keep_registers"
puts $script "set_design_rules -same_polarity"
puts $script "read_rtl -top $unit $mutant_sources"
puts $script "link_design $unit"
puts $script "create_clock -name clk -period 0.943 \[get_ports clk\]"
puts $script "synthesize -stages $work/stages"
puts $script "write_hints $work/in/hints"
puts $script "write_netlist $work/in/net/$unit.v"
close $script
exec gatesyn $work/synth.tcl > $work/synth.log 2>@ stderr
puts "synthesized: [file size $work/in/net/$unit.v] bytes"

# Write the references of the mutant and the design
exec gatesyn ref --top $unit {*}$lib_options --threads $threads --findings $work/in/own.findings \
  -o $work/in/own.v {*}$mutant_sources > $work/own_ref.log 2>@ stderr
exec gatesyn ref --top $unit {*}$lib_options --threads $threads --findings $work/in/design.findings \
  -o $work/in/design.v {*}$sources > $work/design_ref.log 2>@ stderr

# Write a job for each reference
# The netlist is first held to its own RTL, as after any synthesis. It is then
# held to the design from a reset of two cycles, with registers free to differ
# where no output shows it. reset is a free input after that.
proc write_job {reference mode} {
  global libraries unit threads work
  set job [open $work/$reference.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/$reference.v'\]"
  puts $job "  - \['in/net/$unit.v'\]"
  puts $job "verilog_design1_top: '$unit'"
  puts $job "verilog_design2_top: '$unit'"
  puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
  puts $job "mode: $mode"
  if {$mode eq "reset"} {
    puts $job "reset: {reset: 1}"
    puts $job "reset_cycles: 2"
  }
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock: \['clk'\]"
  puts $job "hints: \['in/hints'\]"
  puts $job "threads: $threads"
  puts $job "budget_wall_s: 900"
  puts $job "report_json: '$reference.json'"
  puts $job "log_file: '$reference.log'"
  close $job
}
write_job own replace
write_job design reset

# Prove both, and pass only on exit 0
# The checker refuses inputs in its working folder, so they lie one below.
cd $work
foreach {reference text} {own "the mutant's netlist against its RTL" design "the mutant against the design"} {
  if {[catch { exec eqcheck --config $reference.yaml > $reference.out 2>@ stderr } message options]} {
    set code [lindex [dict get $options -errorcode] end]
    puts "mutant $number: $text: not proved (exit $code)"
    puts [exec tail -3 $reference.out]
    exit 1
  }
  puts "mutant $number: $text: proved"
}
