# Filler, the final database, DEF and netlist, then timing on extracted parasitics at both corners
set ::clock_tree_built 1
set checkpoint 9_detail_route
source flow/open_corners.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

filler_placement $fill_cells
check_placement
global_connect
check_supplies
report_design_area

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing on parasitics extracted with the kit's rules, for the record; sign-off extracts its own.
# The extraction reaches the timer only through a SPEF read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 3
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
