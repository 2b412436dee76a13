# Flow settings of the 90 MHz grade (release 2.0), read after flow/settings.tcl and
# flow/late_settings.tcl. Only what differs from the 75 MHz grade is set here.

set sdc_func constraints/karisimbi_eq_90mhz_func.sdc
set sdc_shift constraints/karisimbi_eq_shift.sdc

# Synthesis
# ABC's rewriting (dc2, dch) and its area recovery turn the adders' carry trees into ripple chains of
# maj3 and a21o cells wherever a path is shorter than its longest one, which it takes for about 10 ns
# whatever the delay target. The grade keeps yosys's Brent-Kung carries and maps them without
# rewriting (flow/grade_90mhz.abc), and leaves sizing and buffering to placement.
set synth_adder_map {}
set synth_abc_script flow/grade_90mhz.abc

# Floorplan
# The banks turn so that port 0's write data, on the south edge, faces the band where the butterfly
# and its write registers are; port 1's read data faces the north strip, and the capture flops sit
# beside it. Release 1.2's worst path ran from the port 0 arbitration round bank 1 to its write
# register at the north edge.
set bank_orientation R0
# Release 1.2's signal pins, drawn as they are in its final database (scripts/pins_from_db.tcl)
set pins_file grade_90mhz/pins.tcl

# Placement
# Release 1.2's 20 worst routed setup paths lost at most 0.34 ns from the placed database to the
# routed one, apart from the two that ran round bank 0 and bank 1 (2.2 and 3.1 ns), which the turned
# banks remove. The tree's skew and clock OCV took up to 0.24 ns of that (0.10 ns on average). Every
# clock's setup uncertainty before the tree is raised by 0.35 ns, and placement must meet it.
set pre_tree_setup_uncertainty {core_clk 0.683 cfg_clk 1.017 fe_clk 2.508 fec_clk 0.950}
set pre_tree_gate 1
# Setup repair works longer at each stage than for the 75 MHz grade
set repair_passes_worst 40
set repair_passes_all 20
# The placement's repair aims 0.2 ns beyond the gate, and detailed placement sizes again after
# legalization, which cost 0.07 to 0.11 ns on the bin unit's product (runs grade-07 and grade-08)
set place_setup_margin 0.2
set detail_place_sizing_rounds 4

# Repair stage
# On run grade-10, repair_design left two loads of one long net at 1.039 ns of slew at ss (limit 1.0),
# as it found before the repair and after it, and sign-off's electrical check failed on them: the
# repair stage buffers such loads on the extracted wires (flow/eco_slew.tcl).
set eco_slew_split 1
# The reroute of the third antenna round gave an SRAM input (u_spectra addr1[3]) a new met3 run over
# the rule, which only a further round buffers (run grade-11), so up to five rounds run.
set eco_antenna_rounds 5
