# Route of the touched nets with every other net held

# The design is read from DEF, in which special_nets.py has made every net
# that the change did not touch a special net. The routers leave special
# wiring where it is, so only the touched nets are routed. The same design
# read from the .odb crashes the router.
set level $::env(LEVEL)
set out $::env(OUT)

# Read the views and the held design
if {$level eq "engine"} {
  source flow/common/platform.tcl
  read_layout_views
} else {
  set ::env(TOP_OUT) $out
  source flow/top/setup.tcl
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_def $::env(HELD)

# Set the layers as the start was routed
# In the top, M7 stays closed to signals over the engines.
if {$level eq "engine"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.10
} else {
  set_routing_layers -signal M2-M7 -clock M5-M7
  source flow/top/engine_keepout.tcl
}

# Route the touched nets
set started [clock seconds]
file delete $out/hold.congestion.rpt $out/hold.drc.rpt
global_route -congestion_report_file $out/hold.congestion.rpt
detailed_route -output_drc $out/hold.drc.rpt -droute_end_iter 64 -verbose 1
source tools/hooks/route_repair.tcl
set left [mend_route_markers]
puts "router markers left after the held route: $left"
puts "held route: [expr {[clock seconds] - $started}] s"
if {$left > 0} {
  error "held route left $left router markers"
}
write_def $out/hold.routed.def
