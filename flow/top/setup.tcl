# Top design setup

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set out_dir [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/top"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "$out_dir/doa_engine.placeholder.lef"}]
file mkdir $out_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef
puts "engine abstract: $engine_lef"

# Read timing views when a stage needs them
proc read_timing_views {corner} {
  global platform
  set kit $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $kit/asap7sc7p5t_$group
    }
  }
  if {[info exists ::env(ENGINE_LIB)]} {
    read_liberty $::env(ENGINE_LIB)
  }
}

# Read the slow and fast views for the back end
# Setup is repaired at the slow corner and hold at the fast one, each with the
# engine's own view of that corner.
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/engine_be/doa_engine"}]
proc read_corner_views {corners} {
  global platform engine_views
  set kit $platform/lib/NLDM
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $name $kit/asap7sc7p5t_$group
      }
    }
    read_liberty -corner $name ${engine_views}_$name.lib
  }
}

# Report setup and hold at each corner
proc report_slack {stage} {
  global out_dir
  set report [open $out_dir/$stage.slack.rpt w]
  foreach scene [sta::scenes] {
    set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    puts $line
    puts $report $line
  }
  close $report
}

# Find the worst slack over the corners, in ps
proc worst_slack {min_max} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $min_max] * 1e12)}]
  }
  return $worst
}

# Load wire values for M8 and M9
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). They take the extraction rules' resistance, and M7's
# capacitance, since no signal is routed on them.
proc set_top_layer_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-1
}

# Repair slew, load and wire length with scan_en free
# The functional constraints hold scan_en at 0, and a net under case analysis
# keeps all its loads in repair. Sign-off holds the scan-enable tree to the
# slew limit in every mode, so the tree is built with the case taken off,
# and the margins keep the nets clear of the limits after extraction.
proc repair_design_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# Find the buffers on the ingress trunks
# Each s_axis data input runs through buffers alone, its port buffer among
# them, to the two entries of the ingress skid buffer.
proc ingress_trunk_buffers {} {
  set buffers {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match s_axis_tdata* [$port getName]] && [$port getName] ne "s_axis_tlast"} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
        }
      }
    }
  }
  return $buffers
}

# Repair hold with fast-threshold buffers only
# The ingress inputs leave a few ps between setup at SS and hold at FF. An
# SLVT buffer's delay grows 1.6 to 1.7 times from FF to SS, an RVT one's 1.9
# times, so hold bought with SLVT buffers costs the least setup.
# The repair pads ends that meet hold narrowly, so the ingress trunks are
# left out of the repair at the stage's margin and repaired after it to a
# margin of their own, 4 ps. Their buffers are then kept from setup repair,
# which swapped some of them for larger RVT buffers on paths that met setup.
set slow_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set ingress_inputs {s_axis_tdata* s_axis_tlast}
set ingress_hold_margin 4
proc repair_hold_fast_buffers {margin} {
  global slow_buffers ingress_inputs ingress_hold_margin
  set_dont_use $slow_buffers
  set_false_path -hold -from [get_ports $ingress_inputs]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from [get_ports $ingress_inputs]
  repair_timing -hold -hold_margin $ingress_hold_margin
  set buffers [ingress_trunk_buffers]
  foreach buffer $buffers { $buffer setDoNotTouch 1 }
  puts "ingress trunks: [llength $buffers] buffers kept"
  unset_dont_use $slow_buffers
}
