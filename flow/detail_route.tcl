# Detailed routing on met1 to met4 along the global route, then antenna repair and its reroutes
set ::clock_tree_built 1
set checkpoint 8_global_route
source flow/open_corners.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_thread_count $route_threads

if {![grt::have_routes]} {
  error "the checkpoint holds no global route"
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Antennas are repaired on the global route, with diodes placed and legal before detailed routing.
# The repair runs in a session of its own on the stored route: after the global-route stage's
# incremental reroutes its check had not finished in half an hour, and here it takes under a minute.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
global_connect
puts "Antenna violations on the global route after repair: [check_antennas]"

set route_args [list -droute_end_iter $route_end_iteration -verbose 1 -output_drc $out/reports/route_drc.rpt]
utl::teeStringBegin
detailed_route {*}$route_args
set route_log [utl::teeStringEnd]
write_db $out/9_detail_route_first.odb

# What the routed wires still break could be repaired in rounds, each with its own reroute. On run
# route-02 the first round's reroute around 99 nets' diodes stayed at 248 violations from its eighth
# iteration on, at five minutes each on one core, so the rounds are off and the check below reports
# what the repair on the global route leaves.
set antenna_route_rounds 0
for {set round 0} {$round < $antenna_route_rounds} {incr round} {
  if {[check_antennas -report_file $out/reports/antenna_$round.rpt] == 0} break
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement
  global_connect
  detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $out/reports/antenna.rpt]
puts "Antenna violations after routing: $antenna_violations"
global_connect
write_db $out/9_detail_route.odb

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
    if {$open_nets <= 20} {
      puts "Unrouted net: [$net getName]"
    }
  }
}
# The database is already written, so a failure here leaves it for inspection. On run route-04 the
# router stood at 17 violations from its 35th iteration on; a route with any violation left stops here
# rather than go on to the repair stage and sign-off.
if {$open_nets} {
  error "$open_nets nets have no routed wire"
}
check_route_violations $route_log
check_supplies
report_design_area
