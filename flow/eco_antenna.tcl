# Antenna repair on the routed wires, in a session of its own, for flow/eco.tcl
# Reads ANTENNA_IN, checks the routed wires against the antenna rules, puts a buffer beside each SRAM
# input whose net breaks a rule at the pin (flow/eco_macro_pins.tcl) and a diode at each gate whose net
# breaks a rule, takes up the wires of every net that gained a cell or whose cells moved, and writes
# ANTENNA_OUT for flow/eco_route.tcl to route. Exit 0 with ANTENNA_OUT written; exit 4 when no net
# breaks a rule and exit 5 when the repair places no cell, with nothing written in either case. A
# round of diodes after detailed routing in the routing session never converged (run route-02: 248
# violations from its eighth iteration on), while the repair stage's reroute in a session of its own
# did, so the repair and its route are split the same way here.
# The SRAM inputs come back in every round: the reroute of the repair stage's edits, which takes up
# the nets of every cell within two rows of an edited one, gave four SRAM inputs new met3 and met4 runs
# over the rule (side-area ratios up to 15,744, where diodes allow 11,600) on route-07's detailed route
# with the flow of d8df6ba, whose rounds placed only diodes.
set ::clock_tree_built 1
set checkpoint $::env(ANTENNA_IN)
source flow/open_corners.tcl
source flow/checks.tcl
source flow/eco_macro_pins.tcl
set antenna_in $::env(ANTENNA_IN)
set antenna_out $::env(ANTENNA_OUT)
set_thread_count $route_threads
set block [ord::get_db_block]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set report $out/reports/${antenna_in}_antenna.rpt
set violations [check_antennas -report_file $report]
puts "Antenna violations on the routed wires: $violations"
if {$violations == 0} {
  exit 4
}
set macro_inputs [antenna_macro_pins $report $violations]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
foreach iterm $macro_inputs {
  set inst [buffer_macro_pin $iterm $macro_pin_buffer macro_pin_buffer]
  puts "Antenna repair: [$inst getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[llength $macro_inputs]} {
  detailed_placement
}
repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
check_placement

set nets {}
set diodes 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [$inst getLocation]} continue
    incr moved
  } else {
    incr diodes
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
if {!$diodes} {
  puts "Antenna repair: no diode or buffer placed on the $violations nets that break a rule"
  exit 5
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Antenna repair: $diodes new cells ([llength $macro_inputs] buffers beside SRAM inputs, the rest\
  diodes), $moved cells moved, [dict size $nets] nets to route again"
global_connect
global_route -end_incremental
write_db $out/$antenna_out.odb
