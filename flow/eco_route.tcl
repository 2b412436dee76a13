# One detailed route of the repair stage's edits, in a session of its own, for flow/eco.tcl
# A second detailed_route in the session whose first one stopped on DRT-1231 never converged (run
# route-03's database: 8,900 violations, shorts mostly, from the fourth iteration to the eighth), so each
# attempt runs here. Exit 0: routed with no violation, written to ECO_ROUTE_OUT. Exit 3: the router
# stopped with DRT-1231; the wires of every net that passes the named pins' cells are taken up and the
# database is written back to ECO_ROUTE_IN for the next attempt. Any other end fails.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/checks.tcl
set out $::env(FLOW_OUT)
set route_in $::env(ECO_ROUTE_IN)
set route_out $::env(ECO_ROUTE_OUT)
set_thread_count $route_threads
read_db $out/$route_in.odb
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {2 * $row_height}]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Nets passing the gcells of an instance and its reach, found by their guides
proc nets_near {inst reach} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMax] > $x0 && [$g xMin] < $x1 && [$g yMax] > $y0 && [$g yMin] < $y1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc $out/reports/eco_drc.rpt} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {set pin}]]
  if {![string match "*DRT-1231*" $route_log] || ![llength $pins]} {
    error "the ECO route stopped: $message"
  }
  set cleared 0
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin in the router's message"
    }
    foreach net [nets_near $inst $reach] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "ECO route: stopped on DRT-1231 at [llength $pins] pins ([join $pins {, }]); the wires of $cleared nets near them are taken up"
  write_db $out/$route_in.odb
  exit 3
}
check_route_violations $route_log
set antenna_violations [check_antennas -report_file $out/reports/eco_antenna.rpt]
puts "Antenna violations after the ECO route: $antenna_violations"
global_connect
check_supplies
write_db $out/$route_out.odb
