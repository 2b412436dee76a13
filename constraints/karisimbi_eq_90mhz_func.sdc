# Functional mode of the 90 MHz grade (release 2.0): the 75 MHz grade's constraints with the grade's
# periods and 3% setup uncertainty. Port budgets keep their absolute values.

# Core clock
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.333 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Configuration clock
# cfg_clk is the generator's divide-by-two of core_clk, edge-aligned at the pins. We model it at the
# boundary as a clock derived from core_clk, so paths between the two domains are timed and the
# crossing check counts the two as one domain. Its source pin is reached by no path inside the block,
# which the timer reports (STA-1062) and then times it from its own pin with the derived edges. A
# primary clock with the same edges times the same, but the crossing check then takes every path
# between the two as an unlisted crossing.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.667 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks cfg_clk]

# Front-end clock
create_clock -name fe_clk -period 71.922 [get_ports fe_clk]
set_clock_uncertainty -setup 2.158 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fe_clk]

# FEC clock
create_clock -name fec_clk -period 20.000 [get_ports fec_clk]
set_clock_uncertainty -setup 0.600 [get_clocks fec_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fec_clk]

# Test controls
# Scan and the clock-gate test enables are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/karisimbi_eq_common.sdc
source /opt/signoff/sdc.tcl

# Samples from the front end
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max 42.0 [get_ports {fe_tdata[*] fe_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_tdata[*] fe_tvalid}]
set_output_delay {*}$outside -max 42.0 [get_ports fe_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fe_tready]

# Soft symbols to the FEC
set outside [at_mean_arrival fec_clk]
set_input_delay {*}$outside -max 10.0 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 10.0 [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_data[*] sym_valid}]

# Register access
set outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid}]
set_input_delay {*}$outside -max 11.0 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 11.0 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# Power manager
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {0.4 * 11.111}] [get_ports pm_stop_ack]
set_output_delay {*}$outside -min 0.0 [get_ports pm_stop_ack]

# Scan ports
foreach clock $::scan_chain_clocks {
  set chain_outside($clock) [at_mean_arrival $clock]
}
# A generated clock reports no period before it is propagated, so the periods are written out here.
array set chain_period {core_clk 11.111 cfg_clk 22.222 fe_clk 71.922 fec_clk 20.0}
set chain 0
foreach clock $::scan_chain_clocks {
  set budget [expr {0.4 * $chain_period($clock)}]
  set_input_delay {*}$chain_outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

source constraints/karisimbi_eq_crossings.sdc
