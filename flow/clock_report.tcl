# Clock reports shared by the stages from the tree on

# Insertion delay and spread of every clock's sinks, macro clock pins included, as the mean of the
# early and late arrival at each pin
proc report_clock_spread {} {
  set spread {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set times [lsort -real $times]
    set low [lindex $times 0]
    set high [lindex $times end]
    puts [format "Clock %-8s sinks %5d  latency %6.3f to %6.3f ns  mean %6.3f ns  skew %6.3f ns" \
      $clock [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    dict set spread $clock [list $low $high]
  }
  if {[dict exists $spread core_clk] && [dict exists $spread cfg_clk]} {
    lassign [dict get $spread core_clk] core_low core_high
    lassign [dict get $spread cfg_clk] cfg_low cfg_high
    puts [format "Clock core_clk with cfg_clk: skew %6.3f ns" [expr {max($core_high, $cfg_high) - min($core_low, $cfg_low)}]]
  }
}

# Middle of the range of the arrivals at some clock pins, in ns
proc arrival_centre {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  set times [lsort -real $times]
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times end]) / 2}]]
}
