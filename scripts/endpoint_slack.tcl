# Setup slack at ss of every failing endpoint of a database, under the constraints named, with
# extracted parasitics where a SPEF is given (propagated clocks) or placement estimates otherwise
# (ideal clocks, a grade's pre-tree uncertainty). scripts/endpoint_groups.py sums the report by register.
#   SLACK_DATABASE=... SLACK_KIT=build/flow/kit SLACK_SDC=... [SLACK_SPEF=...] SLACK_OUT=dir
#   openroad -no_init -exit scripts/endpoint_slack.tcl
source flow/settings.tcl
set_thread_count $threads
read_db $::env(SLACK_DATABASE)
read_liberty $lib_slow
foreach master $sram_masters {
  read_liberty $::env(SLACK_KIT)/$master.lib
}
read_sdc $::env(SLACK_SDC)
source flow/layer_rc.tcl
set_corner_rc default 1.04 1.17
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
  set_propagated_clock [all_clocks]
} else {
  foreach {clock uncertainty} $pre_tree_setup_uncertainty {
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  }
  estimate_parasitics -placement
}
file mkdir $::env(SLACK_OUT)
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -format end -digits 3 \
  > $::env(SLACK_OUT)/endpoints.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $::env(SLACK_OUT)/paths.txt
