# Flow settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set site unithd
set threads 8
set sdc_func constraints/karisimbi_eq_func.sdc
set sdc_shift constraints/karisimbi_eq_shift.sdc

# Cells kept out of synthesis and repair
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}
set synth_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}

# Synthesis
set top karisimbi_eq
# ABC trades delay for area up to its target, so the target is the period less the setup uncertainty
# (0.4 ns), the 5% late derate and a flop's clock-to-output and setup (about 1.3 ns).
set synth_period_ps 11000
# Carry structure of the adders that yosys maps (empty: its own Brent-Kung)
set synth_adder_map +/choices/kogge-stone.v
# An ABC script of a grade's own, in place of ABC's script for a delay target (none for this grade)
set synth_abc_script {}
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer {sky130_fd_sc_hd__buf_4 A X}

# Scan
set scan_chain_max 600

# Floorplan
# The outline is fixed at the one that 46% utilization and a 1.4:1 aspect gave the frozen netlist, so
# that a small netlist change does not move every macro. The floorplan prints the netlist's own figures.
set core_utilization 0.46
set core_aspect 1.4
set die_size {2739.76 1966.56}
set core_box {12.42 13.60 2727.34 1952.96}
set macro_channel 40.0
set macro_keepout 4.0
set north_strip 120.0
set south_strip 120.0
set trunk_gap_min 80.0
set macro_top_step 6.9
set macro_top_offset 5.4
set pin_layer_horizontal met3
set pin_layer_vertical met2
# Orientation of the four banks in row A. MX puts port 1's read data on the south edge, facing the band.
set bank_orientation MX
# Signal pins are placed by interface, or, where a file is named, drawn as that file gives them.
set pins_file {}
# Starting utilization (synthesized and scan cells plus macros, over the core) must stay below this.
set start_utilization_max 0.465

# Power grid
set rail_width 0.48
set strap_width_met4 1.6
set strap_pitch_met4 54.28
set strap_width_met5 1.6
set strap_pitch_met5 27.2
set tap_distance 14
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Placement
set place_density 0.62
# Setup uncertainty by clock before the tree, over the constraints' (none for this grade), and whether
# detailed placement stops on a setup miss
set pre_tree_setup_uncertainty {}
set pre_tree_gate 0
# Setup margin of the placement's timing repair
set place_setup_margin 0
# Rounds of setup repair by sizing after detailed placement
set detail_place_sizing_rounds 0
set signal_layer_min met1
set signal_layer_max met4
set repair_passes_worst 20
set repair_passes_all 5

# Clock tree
# The root gates stand this many rows above the core's south edge, beside the core_clk pin.
set root_gate_row 2
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaf clusters are sized for 150 ps of clock-pin slew at tt, derived in the specification.
set cts_cluster_size 24
set cts_cluster_diameter 70
set cts_upper_inverter sky130_fd_sc_hd__clkinv_16
set root_delay_cell sky130_fd_sc_hd__clkbuf_2
# Hold is repaired at ss only, so the margin stands in for the fast corner until the flow loads it.
set hold_margin 0.1

# Global route
set clock_layer_min met3
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# A speed grade's flow names its own settings file in FLOW_GRADE_SETTINGS; it is read last and sets
# only what differs from the values above. Unset, as for release 1.2, nothing here changes.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
