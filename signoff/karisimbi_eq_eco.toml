# Sign-off configuration of release 1.2, the lock_lost and pair-alignment ECO on release 1.1's final
# database; the limits are the same locked file as the base's.
include = "signoff/karisimbi_eq.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Only the ECO's own cells may be new: no start cell moves or is removed, and the outline, pins and
# clock tree stay as they were but for the added flops' clock pins.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regfile.locked_previous*", "u_regfile.lock_lost*", "u_input_stage.pair_open*"]
reason = "the two new scan flops of the lock_lost bit hang on existing cfg_clk leaves, and the input FIFO's pair flop on an existing core_clk leaf"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/karisimbi_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karisimbi_eq_shift.sdc"]

# Scan chains are stitched by the flow; the RTL carries the ports with the outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Synthesis drops the half-copy queue's eight constant-zero lanes (bits 3:0 and 19:16 of each word) and
# numbers the other 24 bits from 0, so the queue's register names no longer match the RTL's bits.
# Listed here, the queue is compared through what it feeds (the bank write registers and SRAM inputs),
# and make rtl-pairing proves its bits equal to the RTL's, paired by function.
[[retimed]]
registers = ["u_engine.u_half_copy.queue_data"]
reason = "synthesis removes the half-copy queue's eight constant-zero lanes and renumbers its other 24 bits, so its register names do not follow the RTL's bits"

# Register access
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two byte-address bits are not decoded"

# The SRAM views limit address and mask slew to 0.04 ns, which no cell can drive, and their tables end
# there. The constraints hold these pins to the design's 1.0 ns limit instead.
[[timing.macro_pin]]
name = ["*.u_sram/addr0", "*.u_sram/addr1", "*.u_sram/wmask0"]
reason = "the kit's SRAM views give address and mask pins a 0.04 ns slew limit that no sky130hd cell meets"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["pm_stop_req"]
to = ["u_clock_control.u_stop_sync.first"]
reason = "the power manager's stop request is asynchronous to the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_stage.u_fifo.rd_gray", "u_input_stage.u_fifo.u_wr_gray_sync.d", "u_output_stage.u_fifo.rd_gray", "u_output_stage.u_fifo.u_wr_gray_sync.d"]
reason = "Gray-coded FIFO pointers, which move one step at a time from a register"

[[crossing]]
scheme = "qualified"
from = ["u_input_stage.u_fifo.storage", "u_output_stage.u_fifo.storage"]
reason = "FIFO words, written a cycle before the write pointer is published and read only behind the synchronized pointer"

[[crossing]]
scheme = "other"
from = ["u_input_stage.u_fifo.clear_level", "u_output_stage.u_fifo.clear_level"]
reason = "the FIFO's common clear, registered on the free-running core clock, clears the far pointers asynchronously; it releases while both ports are closed, so every cleared flop's D equals its cleared value, and each port reopens only through a reset synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fe_rst_n", "fec_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer in every domain it reaches, and the FIFO clear detector samples both resets of a FIFO on the free-running core clock"
