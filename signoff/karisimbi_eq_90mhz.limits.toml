# Karisimbi-EQ, 90 MHz grade: the specification's sign-off limits for configuration karisimbi_eq_90mhz,
# the same block for 6.952 Msym/s channels. Corners as for the 75 MHz grade: ss_100C_1v60 (setup,
# recovery), tt_025C_1v80 (power, clock slew), ff_n40C_1v95 (hold, removal), 5% derate early and late.
kind = "block"
kit = "sky130hd"

# Planned size, as for the 75 MHz grade.
cells = 81000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 10.0

# Functional mode: 90 MHz core, 45 MHz configuration (core divided by two, edge-aligned),
# 13.904 MHz front-end sample clock, 50 MHz FEC clock. Setup uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 71.922
uncertainty_ns = [0.05, 2.158]

[[timing.clock]]
name = ["fec_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every chain at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets keep their absolute values, counted from the mean clock arrival at the port registers.
[[timing.port]]
name = ["fe_t*"]
modes = ["func"]
input_ns = [0.0, 42.0]
output_ns = [0.0, 42.0]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port, and every port in scan shift: 40% of its clock's period outside the block.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: 128 new samples at 13.904 Msps take 828.5 core cycles at 90 MHz. The 75 MHz grade's
# 840 cycles give 6.6% more rate than its need of 895.5, and the same margin gives 777.
[[goal]]
figure = "bench_block_cycles"
max = 777

# Size: as for the 75 MHz grade. The outline's 46% starting utilization bounds the cell area more
# tightly, and the project's floorplan check measures it.
[[goal]]
figure = "synth_cells"
max = 85000

# Outline: the 75 MHz grade's die, so that either grade drops into the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 5388000
