# First global route, in a session of its own, for flow/global_route.tcl
# The clock nets that the congestion rounds sent round about are routed again on an empty grid
# (flow/clock_route.tcl). That leaves the router's own state with the clock nets alone, so the route is
# written here, and the stage reads it back from the guides in its own session.
set ::clock_tree_built 1
set checkpoint 7_cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/clock_route.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# Test controls
# The functional constraints hold scan_en and test_mode constant, and repair skips constant nets, so
# until here scan_en reached about 8,600 scan flops unbuffered (240 ns of slew). Repair runs with
# both free before the route.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_legal

# Routing capacity
# The reserve is set here and not before placement, because the placer reads the same adjustments and
# on a flat block with macros would inflate every cell.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A failed route still leaves a database, for the congestion map.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion.rpt -verbose} message]} {
  write_db $out/8_global_route_failed.odb
  error $message
}
estimate_parasitics -global_routing
puts "First global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

reroute_detoured_clocks $clock_detour_extra $clock_detour_ratio $out/reports/clock_detours_first.txt
write_db $out/8_global_route_first.odb
