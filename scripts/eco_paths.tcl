# The ECO's own paths, timed on the ECO's final database as its sign-off run saw it: that run's copy
# of the database, its extracted parasitics and its effective constraints of one mode and corner.
# Usage: MODE=func CORNER=ss_100C_1v60 openroad -no_init -exit -threads 2 scripts/eco_paths.tcl
# (ECO_SIGNOFF_DIR defaults to build/signoff/karisimbi_eq_eco). It reports the worst setup and hold
# through the new cells, at the inputs of the new flops and the changed inputs, on the new scan links,
# and to one output port (PORT, sym_data[13] by default).
set so [expr {[info exists ::env(ECO_SIGNOFF_DIR)] ? $::env(ECO_SIGNOFF_DIR) : "build/signoff/karisimbi_eq_eco"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
foreach lib [list $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $lib_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $so/layout/final.odb
set spef $so/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The sign-off wrote its constraints in these units, not the Liberty's: read in pF, a 20 fF port load
# would become 20 pF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $so/timing/$mode/$corner/effective.sdc

# Analysis settings of the sign-off that an SDC does not carry
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The ECO's cells, the register and macro inputs that it changed or added, and its scan links, as the
# edit and the repair listed them
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
lassign [exec python3 -c {
import json
import sys
plan = json.load(open(sys.argv[1] + "/eco_plan.json"))
repair = json.load(open(sys.argv[1] + "/eco_repair.json"))
cells = plan["created_cells"] + repair["added_cells"]
ends = [f"{name}/{pin}" for name, pin in plan["changed_inputs"]] + plan["added_registers"]
links = [f"{{{order[i]}}} {{{order[i + 1]}}}" for order in plan["scan"] for i in range(len(order) - 1)]
for group in (cells, ends, links):
    print("{" + " ".join("{" + item + "}" for item in group) + "}")
} $eco_dir] cells ends links
set new [get_cells $cells]
if {[llength $new] != [llength $cells]} {
  error "expected the [llength $cells] cells of the edit and the repair, found [llength $new]"
}
set outs [get_pins -of_objects $new -filter "direction == output"]
puts "== setup through new cells"
report_checks -path_delay max -through $outs -format end -group_path_count 3 -digits 3
puts "== hold through new cells"
report_checks -path_delay min -through $outs -format end -group_path_count 3 -digits 3
foreach end $ends {
  if {[string first / $end] >= 0} {
    set ins [get_pins $end]
  } else {
    set ins [get_pins -of_objects [get_cells $end] -filter "direction == input"]
  }
  puts "== $end setup"
  report_checks -path_delay max -to $ins -format end -digits 3
  puts "== $end hold"
  report_checks -path_delay min -to $ins -format end -digits 3
}
# A path to an output port, whose required time holds the port's external delay and whose last
# cell drives the port's load from the constraints, to compare with the sign-off's own report
if {[info exists ::env(PORT)]} { set port $::env(PORT) } else { set port {sym_data[13]} }
puts "== $port setup"
report_checks -path_delay max -to [get_ports $port] -fields {cap slew} -digits 4
foreach link $links {
  lassign $link from to
  puts "== scan link $from -> $to hold"
  report_checks -path_delay min -from [get_cells $from] -to [get_cells $to] -format end -digits 3
}
