# Settings of the stages from the clock tree on. They stand apart from flow/settings.tcl, which every
# stage reads, so that a change here rebuilds only the tree and the stages after it.

# Clock drivers of the last inverted level with more loads than this are split in two.
set cts_split_fanout 8
# A driver of sinks gets copies until each copy's sinks span at most this half perimeter, in um. A leaf
# of 24 sinks within 70 um, as the tree builder clusters them, spans about 100 um.
set cts_leaf_span 150

# Hold is repaired at the fast corner, with this margin for the change from estimated to extracted wires.
set lib_fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set hold_margin 0.05

# Global route: a clock net whose first route is longer than on an empty grid by more than this many um
# and this many times follows the route of the empty grid (flow/clock_route.tcl).
set clock_detour_extra 100
set clock_detour_ratio 1.5
# Repair on the global route: margins below the slew and capacitance limits, for what sign-off's
# extraction finds beyond the estimate. They are percentages.
set route_slew_margin 30
set route_cap_margin 20

# Antenna repair on the global route. With a margin of 30% the repair left 1 net on the global route
# and the detailed route 98 (run route-03), whose met3 runs came out longer than the global route's.
# A margin of 50% (run route-04) placed 11,333 diodes against 7,428, and the detailed route then stood
# at 17 violations from its 35th iteration on, where route-03's had converged in 21, so the margin is
# 30% again.
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# Detailed routing: its own thread count, pinned, since the router's result follows it.
set route_threads 12
# The first pass ends at this iteration (run route-03 converged in 21); what it leaves goes on in up to
# route_passes new sessions of route_pass_iterations each. The violations left are reported every
# route_report_step iterations.
set route_end_iteration 36
set route_passes 2
set route_pass_iterations 24
set route_report_step 4
set antenna_route_rounds 2

# Filler, after routing: cells with no metal but their rails, so no routed wire is touched.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Repair on extracted parasitics after routing: margins for what the reroute of the edited nets moves.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# Loads whose extracted slew stands above (100 - eco_slew_margin)% of the limit before the repair get a
# buffer of this master that drives them alone (flow/eco_slew.tcl). Off for the 75 MHz grade, whose
# repair stage left no load over the limit (route-10); a grade's settings may turn it on.
set eco_slew_split 0
set eco_slew_split_buffer sky130_fd_sc_hd__buf_8
# Routes of the ECO, each after the wires near the pins where the last one stopped were taken up
set eco_route_attempts 3
# Rounds of antenna repair on the routed wires, at most (flow/eco.tcl)
set eco_antenna_rounds 3

# A speed grade's settings file is read again after these, so that it may set late values too.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
