# Hold repair against the built tree at the fast corner, with the slow corner kept for setup
set ::clock_tree_built 1
set checkpoint 7_cts_tree
source flow/open_corners.tcl
source flow/clock_report.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement

report_worst_slack -min -digits 3
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair: [expr {[llength [$block getInsts]] - $cells_before_hold}] buffers"

detailed_placement
check_legal
global_connect
check_supplies
check_constraints

source flow/report.tcl
report_clock_spread
report_clock_latency
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 3
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
write_db $out/7_cts.odb
