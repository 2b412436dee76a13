# Worst setup and hold path of one sign-off run at one mode and corner, for scripts/path_split.py
# Usage: PATH_SIGNOFF_DIR=SO PATH_MODE=func PATH_CORNER=ss_100C_1v60 [PATH_OUT=dir] openroad -no_init -exit -threads 2 scripts/path_split.tcl
set so $::env(PATH_SIGNOFF_DIR)
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set out [expr {[info exists ::env(PATH_OUT)] ? $::env(PATH_OUT) : "."}]
set here $so/timing/$mode/$corner
set spef $so/parasitics/$corner.spef
set sdc $here/effective.sdc

# Inputs
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set libs [list $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $lib_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach file [concat $libs [list $so/layout/final.odb $spef $sdc $here/sta.tcl]] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
file mkdir $out

# The sign-off's own list of views must be the one read here.
set script [open $here/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> signoff_libs]} {
  error "no library list in $here/sta.tcl"
}
set signoff_libs [string map [list $::env(PDK_ROOT) PDK_ROOT] [subst $signoff_libs]]
if {$signoff_libs ne [string map [list $::env(PDK_ROOT) PDK_ROOT] $libs]} {
  error "the sign-off read $signoff_libs, this script reads $libs"
}

# Design and constraints
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $so/layout/final.odb

# The sign-off wrote its constraints in these units, not the Liberty's: read in pF, a 20 fF port load
# becomes 20 pF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc

# Parasitics after the constraints, as the sign-off's final read was.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Analysis settings of the sign-off that an SDC does not carry
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst path of each check, first in each report
# This OpenSTA spells the net field "net"; it warns on "nets" and leaves the net lines out. Its path
# handles from find_timing_paths crash it at random on this design, so only scalars and reports are read.
set facts [open $out/timer.tsv w]
foreach {side check} {max setup min hold} {
  puts $facts [join [list worst $check [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins net slew cap} -digits 3 > $out/$check.rpt
}
close $facts
puts "path_split: reports in $out"
