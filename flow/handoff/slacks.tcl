# Worst slack of each check

# Write one line a check: item, slack in ns, endpoint. Checks at ports are
# kept apart, as output_setup and output_hold.
proc record_worst_slacks {label mode corner result} {
  set worst {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set kind [string map {{ } _} [$end check_role]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name [$end pin]]]
      }
    }
  }
  if {![dict size $worst]} {
    error "$label $mode $corner: no timed endpoint"
  }
  set output [open $result w]
  dict for {kind found} $worst {
    lassign $found slack endpoint
    puts $output [format "%s/%s/%s\t%.6f\t%s" $kind $mode $corner $slack $endpoint]
    puts [format "%s %s %s %s: %.6f ns at %s" $label $kind $mode $corner $slack $endpoint]
  }
  close $output
}
