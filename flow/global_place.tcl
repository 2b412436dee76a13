# Global placement, scan stitching, electrical and setup repair
set checkpoint 4_pdn
source flow/open.tcl
source flow/checks.tcl

# A grade's setup uncertainty before the clock tree, for the skew and clock OCV that the tree adds
foreach {clock uncertainty} $pre_tree_setup_uncertainty {
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

set scan_check_only 0
source flow/stitch.tcl

# Port buffers
# Every signal port meets a buffer, not logic, once the chains have joined the scan ports. The buffers
# start at their pins and stay near them in legalization. Repair skips nets under case analysis, so
# the test controls get theirs by hand. The clock pins get clock buffers with the trees.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_cell [lindex $port_buffer 0]
buffer_ports -inputs -outputs -buffer_cell $port_cell
foreach port {scan_en test_mode} {
  set pin_box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell $port_cell -buffer_name ${port}_port_buffer -net_name ${port}_buffered \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu + 20}]]
}

estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup repair with ideal clocks: the worst path first, then a few passes over every violation
set margin_args {}
if {$place_setup_margin > 0} {
  lappend margin_args -setup_margin $place_setup_margin
}
repair_timing -setup -repair_tns 0 -max_passes $repair_passes_worst {*}$margin_args
repair_timing -setup -repair_tns 100 -max_passes $repair_passes_all {*}$margin_args
global_connect

check_supplies -floorplanning
check_constraints

source flow/report.tcl
write_db $out/5_global_place.odb
