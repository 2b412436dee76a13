# Standard-cell power of a database with the activity of one gate-level run
# openroad -no_init -exit tests/power/power_report.tcl, with POWER_DATABASE, POWER_VCD, POWER_SCOPE,
# POWER_SDC, POWER_SRAM_LIBS, POWER_REPORT and POWER_ANNOTATION set, from the repository root
set database $::env(POWER_DATABASE)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)

# Views at the typical corner
read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach library $::env(POWER_SRAM_LIBS) {
  read_liberty $library
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set block [ord::get_db_block]
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
}
if {2 * $routed_nets > $signal_nets} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  puts "POWER parasitics extracted, $routed_nets of $signal_nets signal nets routed"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement, $routed_nets of $signal_nets signal nets routed"
}

# Activity
read_vcd -scope $scope $vcd
report_activity_annotation
report_activity_annotation -report_annotated -report_unannotated > $::env(POWER_ANNOTATION)

# Power of the whole block and of the macros
set macros {}
foreach inst [get_cells *] {
  if {[string match sky130_sram_* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macro_power {0.0 0.0 0.0 0.0}
foreach inst $macros {
  set macro_power [lmap sum $macro_power part [lrange [sta::instance_power $inst $scene] 0 3] {expr {$sum + $part}}]
}

report_power > $report
puts "POWER design $internal $switching $leakage $total"
puts "POWER macros [llength $macros] [join $macro_power { }]"
foreach inst $macros {
  puts "POWER macro [get_full_name $inst]"
}
