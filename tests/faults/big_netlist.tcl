# Fault for the floorplan check's starting-utilization rule: a copy of the netlist before the floorplan
# with unconnected buf_16 cells added, 40,000 um2 in all, about what a delay-driven mapping of the whole
# design would add. The check must then fail on the starting utilization.
#   BIG_IN=build/grade_90mhz/2_scan.odb BIG_OUT=build/grade_90mhz/big_scan.odb openroad -no_init -exit tests/faults/big_netlist.tcl
read_db $::env(BIG_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(40000.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master big_netlist_fault_$index
}
puts [format "Big netlist: %d buf_16 cells added, %.0f um2" $count [expr {$count * $area}]]
write_db $::env(BIG_OUT)
