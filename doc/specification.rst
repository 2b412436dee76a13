Karisimbi-EQ
============

Karisimbi-EQ equalizes one cable-modem downstream channel at 5.36 Msym/s, in 64-QAM or 256-QAM.
The cable-modem chip carries four of them, one for each bonded channel, and stops and restarts
their clocks as channels join and leave the bonding group. The block is one level,
``karisimbi_eq``, built flat on sky130hd at 75 MHz. Its planned size is that of the frozen RTL,
81,000 cells (80,647 from synthesis), with eight SRAM macros.

Samples arrive from the front end at two per symbol on a 24-bit AXI4-Stream port. We filter them
in the frequency domain with an overlap-save scheme. Each block is a 256-point transform, of which
128 samples are new, and every bin is multiplied by its own coefficient. The background for
per-bin equalization is in *Performance Comparisons of Equalizers for MC-CDMA UWB Communication
Systems*, Section II.C. The 256 coefficients adapt blindly. They follow the constant-modulus error
during acquisition and the decision-directed error once the lock detector is satisfied. The
equalized samples are decimated to symbols and pass a back end that removes the carrier offset
with a second-order loop, runs a symbol-spaced decision-feedback equalizer and slices. The
feedback structure follows *Equalization for DS-UWB Systems*, Section 3.2.1.2. Soft symbols leave
for the FEC on a 20-bit valid/ready port, and a 32-bit AXI4-Lite port sets the step sizes and
reads the lock status.

One radix-4 FFT engine does every transform. It works on four SRAM banks in slots with a fixed
schedule, one slot for each block, well inside the 840 core cycles a block that the requirement
allows. The error of a block travels back through the same engine, so the coefficient update of
block k applies to block k+2, which is the latest that blind adaptation tolerates.

The block has four clock domains (core, configuration, front end and FEC), each with its own
reset. When the channel is dropped, clock control closes root clock gates between slots and the
datapath keeps its coefficients, loop state and memory contents until it is released.

Units
-----

Each unit has its top module in ``rtl/``, one module to a file. Every unit of the datapath runs on
the gated core clock.

===================  ======================  =====================  ============================================
unit                 module                  clock                  work
===================  ======================  =====================  ============================================
clock control        ``keq_clock_control``   ``core_clk``, ungated  stop and restart, root clock gates, core
                                                                    reset synchronizers
register file        ``keq_regfile``         ``cfg_clk``            AXI4-Lite slave, configuration fields, status
input stage          ``keq_input_stage``     ``fe_clk`` and core    sample FIFO and ring writer
overlap buffer       ``keq_overlap_buffer``  core                   ``u_overlap`` and its port arbitration
FFT engine           ``keq_fft_engine``      core                   slot control, bank map, butterfly, every
                                                                    transform, ``u_bank0`` to ``u_bank3``
bin unit             ``keq_bin_unit``        core                   coefficient update and bin product,
                                                                    ``u_coef_re``, ``u_coef_im``, ``u_spectra``
back end             ``keq_back_end``        core                   decimation, carrier loop, DFE, slicer, lock
                                                                    detector
output stage         ``keq_output_stage``    core and ``fec_clk``   symbol queue and symbol FIFO
===================  ======================  =====================  ============================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``keq_sram_256x32``,
``keq_sram_512x32``, ``keq_clock_gate``, ``keq_sync`` and ``keq_reset_sync``. The FFT engine is
described in :doc:`engine`, the bin unit and back end in :doc:`bin_unit_back_end`, and the
register file in :doc:`registers`.

Data flow
---------

A sample is accepted on ``fe_clk`` into a 16-entry asynchronous FIFO. The ring writer moves it,
on the core clock, into the sample ring in ``u_overlap``. The ring has three segments of 128
words at addresses 0 to 383, and word n of segment s is at address s*128 + n in arrival order.
When a segment is full the input stage raises ``seg_ready``, and the engine takes the segment at
the next slot start.

Slot k works on block k. Stage 1 of the forward transform reads the old half of block k from the
banks and the new half from ``u_overlap``. After stage 4 each bin goes straight to the bin unit,
which updates the coefficient with the delayed gradient, multiplies the bin by it, keeps the
spectrum for two slots in ``u_spectra`` and returns the product to the engine. The inverse
transform writes outputs 128 to 255 into the banks. In the next slot the engine sends the even
outputs (128, 130 and so on) to the back end, one symbol every four cycles.

The back end derotates each symbol, subtracts the feedback, slices and writes the soft symbol into
the symbol queue, a two-block area of ``u_overlap`` at addresses 384 to 511. The output stage
drains the queue into a 16-entry asynchronous FIFO, and ``sym_data`` carries the symbols to the
FEC on ``fec_clk``. The
back end also rotates each error back into the equalizer frame and returns it to the engine,
which transforms the 64 errors of the block and hands them to the bin unit in the following slot.

::

   fe_t* -> FIFO -> ring -> forward FFT -> bin unit -------> inverse FFT
                                               ^                  |
                                               |                  v
                               error transform + <-- errors -- back end
                                                                  |
   sym_* <- FIFO <- symbol queue <-- soft symbols ----------------+

Block schedule
--------------

A slot starts when a complete segment waits in the ring, the symbol queue has room for a whole
block of 64 symbols, the bin unit has finished its coefficient initialisation, no stop is pending
and the previous slot is done. The engine copies the live configuration at that moment, and every
unit uses the copy for the whole slot. With the engine idle, a slot starts at most two ``fe_clk``
cycles and seven ``core_clk`` cycles after the handshake of its block's last sample. The input
FIFO publishes the sample on the second ``fe_clk`` edge after the handshake, and the engine copies
the configuration on the seventh ``core_clk`` edge after that. :doc:`engine` gives the schedule
cycle by cycle.

=====  ==============================================================================  ======
phase  work in slot k                                                                  cycles
=====  ==============================================================================  ======
A      forward stages 1 to 3 of block k                                                192
B      forward stage 4, bin unit and inverse stage 1 as one stream, one bin a cycle.   256
       The back end runs block k-1 at one symbol per four cycles, and the new half of
       block k is copied into the banks for slot k+1.
C      inverse stages 2 to 4, keeping outputs 128 to 255                               192
D      error transform of block k-1, two 64-point transforms                           96
fill   pipeline fill and drain at the phase edges, at most                             60
total  slot length, at most                                                            796
=====  ==============================================================================  ======

Phase B ends when the bin stream, the back end and the copy are all done. The back end never
waits for the FEC inside a slot, because a slot starts only with room for a whole block in the
queue. The extra pipeline cycle of the ``u_overlap`` port-0 read in phase A is part of the fill
allowance. The engine's unit testbench measures at most 780 cycles a slot, with the back end
returning each error at the latest time it is allowed, and :doc:`engine` gives the breakdown.

The decimation phase is fixed at the even outputs and has no register. At that phase the
256-point error transform is the 128-point transform of the 64 errors repeated with alternate
signs, which we compute as two 64-point transforms in 96 cycles. :doc:`arithmetic` defines the
shortcut.

Block k-1's error is produced in phase B of slot k and transformed in phase D of slot k. The bin
unit applies it in phase B of slot k+1, to block k+1. The gradient uses the spectrum of the same
block, which ``u_spectra`` keeps for two slots.

After a core reset the bin unit loads every coefficient with the centre tap in 256 cycles while
block 0 arrives. Slot 0 takes its old half as zeros, sends nothing to the back end and skips
phase D. The coefficient update is skipped in slots 0 and 1. The first symbol comes from block 0
in slot 1.

Memories
--------

All eight memories are the kit's 1RW+1R macros. Port 0 reads and writes, and port 1 only reads.
The macros register their inputs at the rising edge, and read data appears after the falling
edge, so a read issued at edge t is captured at edge t+1 by a flop placed at the macro. A read
pin drives at most 27.6 fF, which is one capture flop and its wire. No unit reads and writes one
address on the two ports in the same cycle.

==========================  =================================  =====  ====================================
instance                    macro                              words  contents
==========================  =================================  =====  ====================================
``u_bank0`` to ``u_bank3``  sky130_sram_1kbyte_1rw1r_32x256_8    256  FFT working banks
``u_coef_re``               sky130_sram_1kbyte_1rw1r_32x256_8    256  coefficient real parts, bits 23:0
``u_coef_im``               sky130_sram_1kbyte_1rw1r_32x256_8    256  coefficient imaginary parts, bits 23:0
``u_spectra``               sky130_sram_2kbyte_1rw1r_32x512_8    512  input spectra of the last two blocks
``u_overlap``               sky130_sram_2kbyte_1rw1r_32x512_8    512  sample ring (three segments of 128)
                                                                      and symbol queue (two blocks of 64)
==========================  =================================  =====  ====================================

Bank map
~~~~~~~~

Word n of a 256-point area lies in bank (sum of the base-4 digits of n) mod 4. The four words of
every radix-4 butterfly, in every stage, then fall in four different banks, so the engine reads
and writes all four banks every cycle without a conflict. The banks hold 1024 words, all used.

===================  =====  ==========================  ==========================
area                 words  written                     read
===================  =====  ==========================  ==========================
forward working      256    phase A                     phases A and B
inverse working      256    phases B and C              phase C
equalized output     128    phase C of slot k           phase B of slot k+1
old half             128    copy in phase B of slot k   phase A of slot k+1
error, two areas     128    phase B and D of slot k     phase B of slot k+1
===================  =====  ==========================  ==========================

The error areas alternate between slots. The back end writes the errors of block k-1 into one
area while the bin unit reads the transformed errors of block k-2 from the other.

Port use
~~~~~~~~

In phases A, C and D the engine uses both ports of every bank in every cycle. Phase B runs one
butterfly every four cycles. Port 1 of the banks then follows a fixed four-cycle pattern (the
stage 4 butterfly, two error-bin reads and one read for the back end), and port 0 is given each
cycle by fixed priority to the butterfly writes, then an error pair, then a copy word.

=====  ==================================  ===================================  ===========================
phase  banks                               ``u_overlap``                        coefficients and spectra
=====  ==================================  ===================================  ===========================
A      engine, both ports, every cycle     stage 1 reads on both ports for      idle
                                           about 65 cycles
B      port 1 in a four-cycle pattern,     copy reads on port 1, queue and      one bin a cycle, read on
       port 0 by priority                  ring writes on port 0                port 1, write on port 0
C, D   engine, both ports, every cycle     queue and ring writes on port 0,     idle
                                           queue reads on port 1
=====  ==================================  ===================================  ===========================

The engine has priority on both ports of ``u_overlap``, and the overlap buffer serves every
engine request at once. On port 0 a symbol write comes before a ring write, and on port 1 the
queue reads take the cycles that the engine leaves. Stage 1 of phase A holds port 0 for about 65
cycles, while about nine samples arrive, well within the input FIFO. The copy is done about 210
cycles into phase B, and the engine then frees the segment.

Arithmetic
----------

Samples are 12-bit I and Q, bank words and spectra are 16-bit, coefficients are 24-bit with 1.0 at
2**22, and soft symbols are 10-bit. Multipliers are 16 by 16 in the engine and the back end and 24
by 16 for the coefficient product, and each is pipelined over at least two stages.
:doc:`arithmetic` defines every operation bit for bit, and the reference model follows it.

Clocks and resets
-----------------

=============  ============  =========  ===========  ==============================================
clock          port          period ns  setup unc.   source and relation
=============  ============  =========  ===========  ==============================================
core           ``core_clk``  13.333     0.40         chip clock generator
configuration  ``cfg_clk``   26.667     0.80         generator's divide-by-two of core, edge-aligned
front end      ``fe_clk``    93.284     2.80         sample clock, asynchronous to core
FEC            ``fec_clk``   20         0.60         decoder clock, asynchronous to core
scan shift     every clock   40         1.20         25 MHz on every clock in ``shift``
=============  ============  =========  ===========  ==============================================

Setup uncertainty is 3% of each period, and hold uncertainty is 50 ps on every clock.

Paths between the core and configuration domains are timed, with no synchronizer on the
configuration fields. The two FIFOs cross to the front end and the FEC with Gray pointers and
two-flop synchronizers. ``pm_stop_req`` and the lock status are synchronized where they arrive.

Each domain has an active-low reset (``core_rst_n``, ``cfg_rst_n``, ``fe_rst_n``, ``fec_rst_n``),
asserted asynchronously and released through a synchronizer in that domain. A reset of one domain
leaves the others running, and no port accepts a transfer while the logic behind it is in reset. A
core reset reaches the two stream ports as a synchronized level, which closes each port on its own
clock edge, and the FIFOs keep what they hold until the core is out of reset. The configuration
fields that the core reads are cleared by a copy of the configuration reset that asserts and
releases on ``cfg_clk`` edges, and a configuration reset therefore takes effect at the next slot.
:doc:`clocking_resets` gives each reset's effect and minimum length, and :doc:`interface` gives what
is seen at the ports.

The datapath clock ``clk_dp`` passes through root clock gates next to the clock pin. Clock
control's own flops are clocked through a gate of the same kind with its enable tied high and the
same trunk, so that every core sink lands within the skew limit. The gates are held open while
the core reset is asserted and until the datapath reset synchronizer has released.

Modes
-----

The block has two timing modes.

==========  ========================  =================================================================
mode        clocks                    conditions
==========  ========================  =================================================================
``func``    as in the clock table     ``test_mode`` and ``scan_en`` at 0
``shift``   every clock at 25 MHz     ``test_mode`` and ``scan_en`` at 1, clock gates transparent,
                                      every reset held inactive
==========  ========================  =================================================================

Each scan chain stays within one clock domain and holds no more than 600 flops. The number of
chains is ``SCAN_CHAINS`` in ``keq_pkg``, and :doc:`floorplan` gives the chains of each clock.

In functional mode the block is running, stopping or stopped. It is running while
``pm_stop_req`` is low. After ``pm_stop_req`` rises it finishes the slot in progress, starts no
other, closes the gates and raises ``pm_stop_ack``, whatever the input count. While stopped it
keeps its coefficients, loop state, macro contents and FIFO contents. When ``pm_stop_req`` falls
the gates open and the slot that is due starts. :doc:`interface` gives the sequences.

The equalizer acquires with the constant-modulus error and switches to the decision-directed error
when the lock detector sets ``locked``, unless ``err_mode`` forces one of them. ``eq_freeze``
holds every coefficient, and ``qam256`` selects the constellation.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, at 46% starting utilization counting
cells and macros. Data flows west to east through a central band. :doc:`floorplan` gives the
placement and the clock tree in full.

::

   north strip:  register file, bank write registers, AXI4-Lite pins
   row A:        u_bank0   u_bank1   u_bank2   u_bank3          (read pins face the band)
   central band: u_overlap, input stage | FFT engine | bin unit | back end, output stage
   row B:        u_coef_re   u_coef_im   . trunk .   u_spectra  (read pins face the band)
   south strip:  clock pins, root gates, reset synchronizers, row B write registers

Every read port that the engine uses at full rate faces the band, with its capture flops beside
the read pins. Port 0 of ``u_overlap`` faces away and costs one more cycle in phase A. Write
ports face the outer strips, where the write registers have a whole cycle. Each macro keeps a
channel of at least 40 um on every side, because all four sides carry pins, and row B leaves a
gap of at least 80 um at mid-width for the clock trunk.

=========  ==========================  ==============================
edge       interface                   pins
=========  ==========================  ==============================
west       samples, ``fe_t*``          26
east       soft symbols, ``sym_*``     22
north      AXI4-Lite, ``axil_*``       98
south      clocks, resets, power       12, and 2 for each scan chain
           manager, test and scan
=========  ==========================  ==============================

Signals route on met1 to met4. The grid is met1 rails with met4 and met5 straps, and the macros'
met4 supply pins are joined from met5. The block's supply pins are the met5 strap ends on the
west and east edges.

Budgets and margins
-------------------

Throughput
~~~~~~~~~~

The channel brings 128 samples every 895.5 core cycles (128 samples at 10.72 Msps is 11.94 us).
The plan allows at most 796 cycles a slot, 44 cycles inside the 840-cycle requirement, so the
engine can take 12.06 Msps and idles for about 100 cycles a block in service.

The design comes in under the plan. The engine's unit testbench gives 764 cycles a slot plus
the back end's error latency, which :doc:`bin_unit_back_end` gives. The top-level testbench
measures the block rate in its throughput run, whose sample clock never starves the engine, and
prints it as ``FIGURE block_cycles``. The committed RTL gives 775 cycles, which leaves 65 cycles
against the requirement and 120 against the sample period.

The first symbol after a core reset comes from block 0 in phase B of slot 1. Slot 1 starts when
block 1 is complete, 1,791 cycles after the first sample, and the back end gets its first output
about 200 cycles later. With the back end and the output FIFO that is about 2,020 cycles, or 2.3
blocks of samples. After a restart the partial block needs at most 128 more samples before the
next slot starts and sends the first new symbol, about 1,120 cycles or 1.25 blocks. Both are
inside the three blocks that the requirement allows.

Adaptation and feedback latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update of block k applies to block k+2, as the schedule above shows. A decision reaches the
next symbol's slicer input within four core cycles, against the 13 that the requirement allows.
The carrier phase and the feedback taps lag by one symbol, as :doc:`arithmetic` states.

SRAM read path
~~~~~~~~~~~~~~

Read data has half a cycle. The typical view gives 0.38 to 0.53 ns from the falling edge to read
data at the full 27.6 fF load. The kit has only this view, so the constraints derate the macros
by 10%, twice the OCV derate, and we take 0.58 ns at ss. This is an estimate. The real ss delay
of the macros is not characterized and may be longer.

===========================================  ========
item                                         ns
===========================================  ========
falling edge after the rising edge           6.667
read delay at ss, derated (estimate)         0.58
setup uncertainty                            0.40
left for wire, capture setup and skew        5.69
===========================================  ========

The capture flop sits beside the read pins, so the wire is short and most of the 5.69 ns is
margin. The macro clock pins may arrive early within the skew window, which adds to it.

Clock tree
~~~~~~~~~~

The core insertion delay must stay under 3.5 ns at ss, root gates included. The trunk runs from the
south pin up the row B gap to the centre of the band and branches as an H-tree from there. A
``clkbuf_16`` stage costs 0.36 to 0.57 ns at ss on these loads, most of it in the cell's own first
stage, while a ``clkinv_16`` costs 0.22 to 0.40 ns. The tree root and every H-tree level down to the
first level that drives a leaf are therefore inverters, six on every path, and the trunk driver and
the leaves are buffers. The budget below is set about 6% above the delays that the global route of
the datapath tree gave at ss, with the slow corner's wire RC scaled to sign-off's extraction. It was
first 3.2 ns. The rule that every port has a buffer then put a ``clkbuf_16`` at the ``core_clk`` pin,
0.22 ns at ss on the global route of run route-04, and the budget is now 3.43 ns, 0.07 ns under the
limit.

==========================================  ===============  ======
segment                                     cell             ns
==========================================  ===============  ======
clock pin, from the constraints' driver     ``buf_4``        0.07
port driver beside the pin                  ``clkbuf_16``    0.23
root gate                                   ``sdlclkp_4``    0.36
trunk up the row B gap                      ``clkbuf_16``    0.48
tree root at the centre of the band         ``clkinv_16``    0.42
H-tree level 1                              ``clkinv_16``    0.31
H-tree level 2                              ``clkinv_16``    0.28
H-tree level 3                              ``clkinv_16``    0.33
H-tree level 4                              ``clkinv_16``    0.35
last level, at most eight leaves each       ``clkinv_16``    0.24
leaf, at most 24 sinks within 70 um         ``clkbuf_16``    0.36
total, against 3.5                                           3.43
==========================================  ===============  ======

The leaves are sized for the sign-off limit of 150 ps of clock-pin slew at tt. Between 28 and
105 fF the kit's ``clkbuf_16`` gives an output transition at tt of about 0.025 ns plus 0.93 ns
per pF, so 150 ps allows 134 fF. We aim at about 100 fF, which leaves room for the maximum-RC
extraction and for the wire's own resistance to the far pin. A flop's clock pin is 1.8 fF, so 24
sinks within 70 um carry 43 fF of pins and, with about 280 um of wire at 0.17 fF/um, some 90 fF in
all, which gives about 110 ps at tt. The last inverted level drove up to 15 leaves over its region
(0.64 pF and 0.61 ns of slew at ss on the global route), so a driver with more than eight leaves is
split in two. Where a tree has few sinks over a wide area, as the configuration, ``fec_clk`` and
free-running trees have, a driver of sinks reached flops up to 1.9 mm apart (run route-03, 362 ps of
slew at tt). A driver whose sinks span more than 150 um (half perimeter) therefore gets copies, each
beside its own part of the sinks, so that no part spans more.

Every clock net is routed on met3 and met4, and its global route may not be much longer than the same
net's route on an empty grid, since one detour can make the whole miss: on run route-03 one level-5
net took 3.6 mm round a bank for a 274 um span and put its 209 sinks 0.8 ns after the rest.

The skew limit of 0.7 ns covers every core sink (gated flops, clock control's flops and the macro
clock pins) and the configuration flops against the core flops. The configuration tree is short
and is delayed at its root to land inside the same window. Insertion delay and skew are measured on
the routed database with the kit's maximum, nominal and minimum extraction rules at ss, tt and ff.

Port budgets
~~~~~~~~~~~~

The budgets are the time outside the block. They are counted from the mean clock arrival at the
port registers, so the insertion delay does not come out of them. What is left inside is the
period less the outside budget and the setup uncertainty.

===========================  ==========  =========  =================  =====================
ports                        clock       period ns  outside ns         inside ns
===========================  ==========  =========  =================  =====================
``fe_t*``, in and out        fe_clk      93.284     42                 48.49
``axil_*``, in and out       cfg_clk     26.667     11                 14.87
``sym_*``, in and out        fec_clk     20         10                 9.40
``pm_stop_ack``              core_clk    13.333     5.33               7.60
scan ports, ``func``         chain's                40% of the period  60% less uncertainty
every port, ``shift``        any         40         16                 22.80
===========================  ==========  =========  =================  =====================

The resets and ``pm_stop_req`` are asynchronous. Each gets a bound of 10 ns from its pin to the
first flop, and no hold check.

The output budget of ``fe_tready`` and the input budget of ``sym_ready`` are not in the
requirements, so we take the interface's other budget for them. Ports are driven by
sky130_fd_sc_hd__buf_4 and loaded with 20 fF.

Die size
~~~~~~~~

The macros are 479.78 by 397.5 um (six 256-word macros) and 683.1 by 416.54 um (two 512-word
macros), 1.713 mm2 in all. The core holds the cells, with scan flops in place, and the macros at
46% utilization, and it is 1.4 times as wide as it is tall, so its height is the square root of
its area over 1.4. The die adds about 12 um on every side for the pins.

The first estimate of about 38,000 cells is missed by a factor of 2.1. The frozen RTL synthesizes
flat with ``flow/synth.tcl`` to 80,647 cells at ``DFE_TAPS`` = 8, the smallest setting accepted.
The planned size is now that count, given as 81,000 cells in the sign-off limits, and a sign-off
goal holds the synthesized count to at most 85,000 cells. The estimate took the cells, with scan
flops, as 0.50 mm2 at an average of 13.2 um2. The frozen netlist's cells take 705,901 um2 with
scan flops in place, which is 1.41 times that area, and they average 8.75 um2 (8.0 um2 as mapped).
The count therefore grew by more than the area. Scan replacement swaps each flop for a scan flop,
so it adds area but no cells.

The first estimate has no split by unit, so the table below gives what fills each unit rather
than a comparison with a share. The counts come from a synthesis with the flow's script
that keeps each unit of the top as a module and flattens everything below it. That run gives
80,508 cells and 8,666 flops in all, against 80,647 cells and 8,650 flops for the flat synthesis.
The figures for parts of a unit (tap units, multipliers, tables) come from a further run that
keeps those parts as modules as well.

===============  ======  =====  ================================================================
unit             cells   flops  what takes the cells
===============  ======  =====  ================================================================
back end         35,255  2,471  Eight feedback taps in four tap units of two taps, each unit with
                                its own gradient, step, update and product datapaths for both
                                parts (about 4,090 cells a unit). The decision history, the level
                                recoding and the trees that sum the taps add 4,113, the two shared
                                complex multipliers (16 by 16 and 19 by 16) 11,596 and the
                                carrier loop 1,668.
FFT engine       27,326  3,919  Three twiddle multipliers (lanes 1 to 3) at about 4,640 cells
                                each. Their products are split at bit 8 of the twiddle so that
                                each fits a cycle at ss, and the split cost 838 cells a
                                multiplier in the comparison that :doc:`engine` gives. Each of
                                these lanes has its own copy of the twiddle table (787 cells).
                                The twelve-cycle butterfly pipeline, the bin stream and the error
                                and copy queues give the engine 45% of the block's flops.
bin unit         14,445  1,073  Two complex multipliers, the 24 by 16 coefficient product (7,178
                                cells) and the 16 by 16 gradient (5,367), each of radix-4 rows
                                and a carry-save tree over two stages. A bin enters in every
                                cycle of phase B, so neither can be shared in time as in the back
                                end. The coefficient update and its pipeline take the other 2,010
                                cells.
input stage      1,403   505    The 16-word sample FIFO, whose 24-bit words are 384 flops, with
                                its Gray pointers, synchronizers and the ring writer.
output stage     1,300   457    The 16-word symbol FIFO, whose 20-bit words are 320 flops, with
                                its Gray pointers, synchronizers and the queue reader.
register file    619     167    AXI4-Lite slave, configuration fields and status synchronizers.
overlap buffer   122     64     Read-data capture flops of both ``u_overlap`` ports and the port
                                arbitration.
clock control    19      10     Stop and restart, the two root clock gates and the core reset
                                synchronizers.
top level        19      0      Buffers on the 18 ``scan_out`` ports, which are tied low until
                                the chains are stitched, and their tie cell.
total            80,508  8,666
===============  ======  =====  ================================================================

The arithmetic is the main cause. The seven complex multipliers (three twiddle, two in the bin
unit and two in the back end) take 38,051 cells, about the whole first estimate, and the four tap
units another 16,373. The 8,650 flops are 11% of the cells, so the pipeline registers that 75 MHz
at ss called for are a small part of the count.

The outline is fixed at the one that 46% utilization and the 1.4:1 aspect give the frozen
netlist, and a later netlist change does not move it. Its cells (705,901 um2) and macros (1,713,352 um2) over 0.46 give a core
of 5,259,246 um2, which is drawn as 2,714.92 by 1,939.36 um on the row and site grid inside a die
of 2,739.76 by 1,966.56 um. :doc:`floorplan` gives the rounding.

=============================================  =================  ===================
item                                           plan (estimate)    frozen RTL
=============================================  =================  ===================
cells, with scan flops                         0.50 mm2           0.706 mm2
macros                                         1.713 mm2          1.713 mm2
core area at 46%                               4.81 mm2           5.26 mm2
core height                                    1,854 um           1,939 um
core width, at 1.4:1                           2,595 um           2,715 um
die                                            2,619 by 1,878 um  2,740 by 1,967 um
=============================================  =================  ===================

Row A needs 2,239 um of width with its channels, and row B needs 1,963 um with its channels and
the trunk gap, so both fit either core. Row B could not hold ``u_overlap`` as well, since four
macros with their channels need 2,646 um. :doc:`floorplan` places the rows from these figures.

Power grid
~~~~~~~~~~

Static IR drop must stay within 3% of the supply on each rail, 54 mV at 1.80 V, with each active
macro at 5 mW. The eight macros draw 40 mW. We take 30 mW for the cells until the power run
measures it, an estimate from about 8,700 flops and their clock tree at 75 MHz. That gives
70 mW, or 39 mA. The supply enters at the met5 strap ends on the west and east edges, so the worst
point is at mid-width, 1.36 mm from either edge.

A strap fed from both ends, with its load spread evenly, drops I*R/8 at its middle. The grid of
:doc:`floorplan` gives each rail about 71 met5 straps of 1.6 um across the core height, 114 um of
width in all, so the met5 drop at mid-width is::

   0.039 A * 0.0285 ohm * 2,715 um / (8 * 114 um) = 3.3 mV

Nearly all of the 54 mV is then left for the met4 straps, the vias and the met1 rails around the
macros, where the current of each macro is concentrated. These figures are estimates, and the
drop is to be measured on the routed database.

Stopped power
~~~~~~~~~~~~~

With the channel dropped and the clocks still supplied, only the sinks ahead of the root gates
toggle: clock control, the register file, and the FIFO sides on ``fe_clk`` and ``fec_clk``. With
the flop counts of :doc:`floorplan`, that is about 670 of 8,650 flops, and most of them on slower
clocks.

=================================  ========  ==========  =============
sinks                              flops     clock MHz   flop-MHz
=================================  ========  ==========  =============
register file                      167       37.5        6,260
front-end side of the input FIFO   434       10.72       4,650
FEC side of the output FIFO        48        50          2,400
clock control and clear detectors  about 20  75          1,500
running block, every flop          8,650     mostly 75   about 649,000
=================================  ========  ==========  =============

Clock toggling in the stopped block is therefore about 2% of the running block's, and the running
block adds data activity on top. With the short ungated trunk included, we expect the stopped
power to be a few percent of full load, against the limit of 15%. This is an estimate, and the
figure is to be measured from the stopped simulation.

Speed grade: 90 MHz
-------------------

Release 2.0 is the same block with a 90 MHz core, for EuroDOCSIS (Annex A) channels at 6.952
Msym/s, whose front end delivers 13.904 Msps. It has release 1.2's function, with the
``lock_lost`` bit, the same outline and the same pins in the same places, so the chip can place
either grade. Its sign-off configuration is ``signoff/karisimbi_eq_90mhz.toml``, and the names of
clocks, modes and ports do not change.

=============  ============  ===========  ===========  =================================
clock          port          75 MHz (ns)  90 MHz (ns)  setup uncertainty at 90 MHz (ns)
=============  ============  ===========  ===========  =================================
core           ``core_clk``  13.333       11.111       0.333
configuration  ``cfg_clk``   26.667       22.222       0.667
front end      ``fe_clk``    93.284       71.922       2.158
FEC            ``fec_clk``   20           20           0.60
scan shift     every clock   40           40           1.20
=============  ============  ===========  ===========  =================================

Setup uncertainty is again 3% of each period and hold uncertainty 50 ps. The port budgets keep
their absolute values (``fe_t*`` 42 ns, ``axil_*`` 11 ns, ``sym_*`` 10 ns), because they come from
the devices on the other side, and ``pm_stop_ack`` keeps 40% of the core period. The grade's
functional constraints are ``constraints/karisimbi_eq_90mhz_func.sdc``, which differs from the
75 MHz file only in these periods and uncertainties. Scan shift is the same 25 MHz in both grades,
so the grade uses the 75 MHz shift constraints. Every other target holds at the grade's clocks:
setup and hold in both modes at ss, tt and ff with 5% OCV, recovery and removal, a core insertion
delay of at most 3.5 ns at ss, skew of at most 0.7 ns, the clock-pin slew, stopped-channel power
of at most 15% of full load (now at 90 MHz), and 3% static IR drop.

Throughput
~~~~~~~~~~

A block of 128 new samples at 13.904 Msps takes 128 x 90 / 13.904 = 828.5 core cycles. The 75 MHz
grade has 840 cycles against a need of 895.5, a rate margin of 6.6%, which is what lets the
engine catch up after the FEC has held it. The grade keeps that margin, 828.5 / 1.066 = 777
cycles, so ``FIGURE block_cycles`` of the throughput run at the grade's core period may be at most
777. Release 1.2's RTL measures 775 at 11.111 ns, so a change that adds a cycle to the slot must
pay it back inside the slot. A limit of 828 would leave the engine only 0.08 samples a slot to
catch up with, and the input FIFO and the spare ring segment would take about 1,700 slots to drain
after a pause.

Latency
~~~~~~~

A block's update still applies no later than the second following block. A symbol is 90 / 6.952 =
12.95 core cycles, so a DFE decision must reach the next symbol's slicer input within 12 cycles.
That bound is loose. Phase B fits 64 symbols at four cycles each into its 256 cycles, so every
back-end loop (DFE, carrier loop, slicer) keeps its four cycles a symbol. A fifth cycle would cost
64 cycles a block and put the slot near 839, over 777, which the throughput run shows.

Area
~~~~

The grade keeps the 75 MHz outline and its 46% rule. Its starting utilization, the synthesized
and scan cells and the macros over the core, must stay below 46.5%. That leaves about 24,000 um2
of cell area beyond release 1.2's for faster structures and any pipeline register. The
synthesized count stays at most 85,000 cells. Buffering and sizing by the placement and route
repairs come after the start and are bounded only by a placed density that routes.
``scripts/check_floorplan.py`` gives the starting utilization from the netlist before the
floorplan and fails at 46.5% or more, and ``make check-floorplan`` also runs it on a netlist with
40,000 um2 of cells added, which it must reject.

Drop-in
~~~~~~~

The die (2,739.76 x 1,966.56 um), the eight macros and every signal pin are release 1.2's. The
grade's floorplan draws each pin from ``grade_90mhz/pins.tcl``, which
``scripts/pins_from_db.tcl`` writes from release 1.2's final database, and the supply pins are the
ends of the same met5 straps. Sign-off's ``[frozen]`` table holds ports, pin shapes, pin order and
outline against release 1.2's final database. Macro places and orientations, regions, the grid's
detail and the clock tree inside the outline are the grade's own.

Synthesis and floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed with the grade's constraints, release 1.2's routed database (route-10) misses setup at ss on
1,217 endpoints, by up to 1.947 ns (``scripts/endpoint_slack.tcl`` with its extracted parasitics).
Most of those paths are adders that ABC had mapped as ripple chains of ``maj3`` and
``a21o`` cells, about 0.7 ns a stage at ss. ABC's rewriting and its area recovery relax every path
to the longest one that it sees, and no delay target from 4 to 9 ns changed its netlist. The grade
therefore keeps yosys's Brent-Kung carries and maps them with ABC without rewriting and without
sizing (``flow/grade_90mhz.abc``), and leaves buffering and sizing to placement. On release 1.2's
RTL that netlist has 72,549 cells, fewer than release 1.2's, and a starting utilization of 46.34%.

One RTL change follows from the placed reports (runs grade-03 to grade-05 under ``runs/``). The
twiddle multipliers' half products were the worst endpoints of each placement, about 10.1 ns of
cells from the twiddle register, of which 0.7 ns recoded the twiddle byte into radix-4 digits,
while the twiddle registers had 3.9 ns or more to spare. The grade's twiddle table therefore
registers the digits of each byte (five for the low byte, four for the high byte, each as
negative, two and one), and the multiplier builds its rows from them. No cycle is added, and
every back-end loop is release 1.2's. The change is a patch applied after the ECO's
(``grade_90mhz/rtl_twiddle_digits.patch``), so ``rtl/`` stays frozen. It adds 72 flops, and the
grade's netlist has 74,192 cells at a starting utilization of 46.28%.

The second cause was distance. Release 1.2's worst path ran from the port 0 arbitration round
bank 1 to the bank write register at the north edge. The grade turns the four banks of row A to
R0, so port 0's write data and its write registers face the band, where the butterfly and the
error loader are, and port 1's read data faces the north strip. The read capture flops stay beside
the read pins, and the path from them to the lane rotation has a whole cycle and only a
multiplexer. Every other macro stays where release 1.2 has it.

Before the clock tree, every clock's setup uncertainty is raised by 0.35 ns (0.683 ns on
``core_clk``), and detailed placement stops unless its setup slack at ss is zero or better. The
placement's repair aims 0.2 ns beyond that, and after legalization detailed placement repairs by
sizing alone and legalizes again, since legalization took back up to 0.11 ns of the repair.
Release 1.2's 20 worst routed paths lost at most 0.34 ns from the placed database to the routed
one, apart from the two that detoured round a bank (2.2 and 3.1 ns), which the turned banks
remove. The tree's skew and clock OCV took up to 0.24 ns of that, 0.10 ns on average.

The repair stage after detailed routing gives every load whose extracted slew stands above 0.9 ns
(the limit less the stage's 10% margin) a buffer that drives it, placed where its branch leaves
the rest of the net. ``repair_design`` finds such loads on the extracted wires but sizes its fix on
its own wire estimate, which can show none. In run grade-10 two loads of one long net kept 1.039 ns
through the stage, and the electrical check failed on them. The grade allows five rounds of
antenna repair after that, where release 1.2 allows three, because each round's reroute can give
an SRAM input a new run over the rule that only the next round buffers (run grade-11).

Spare cells (release 1.3)
-------------------------

Release 1.3 is release 1.2's final database with spare cells added, so that the next change can be
made in metal alone. No cell of release 1.2 moves, changes size or loses a connection. The spares
take sites that fillers held, and sign-off's ``[frozen]`` table holds ports, pins, pin order,
outline, placement, clock tree and netlist against release 1.2's final database, with every name
``spare_*`` excepted (``signoff/karisimbi_eq_spares.toml``). The stage is ``flow/spares.mk``, and
it works under ``build/spares``. ``make spares-place`` places the spares (``flow/spares_place.py``),
``make spares-route`` routes their tie nets (``flow/spares_route.py`` and
``flow/spares_splice.py``), ``make spares-final`` writes the final database and times it on
extracted wires, stopping on any setup or hold miss as the ECO does, and ``make spares-gds`` writes
the GDS. ``make spares-signoff`` signs the database off.

The spares stand in clusters. A cluster holds 19 spare cells and one ``conb_1`` tie cell, and the
clusters are spread so that every register and logic cell of release 1.2 has a spare of every
kind within 200 um (Manhattan, centre to centre).

Mix of a cluster
~~~~~~~~~~~~~~~~

The mix follows the cells that release 1.2 uses most, because a metal-only change rebuilds a small
piece of the logic that is already there. The table counts the instances of each master in release
1.2's final database, with fillers and taps aside.

==========  =========  ==========  =========
cell        instances  cell        instances
==========  =========  ==========  =========
xnor2_1     11,352     maj3_1      2,081
nand2_1     11,118     nand2b_1    2,011
nor2_1      7,912      mux2_1      1,883
diode_2     7,294      nor2b_1     1,623
buf_2       6,338      nand3_1     1,224
sdfxtp_1    6,116      sdfrbp_1    1,119
a21oi_1     4,795      o21ai_1     640
xor2_1      4,752      sdfxtp_4    570
o21ai_0     4,144      sdfxtp_2    528
a22oi_1     3,272      sdfrbp_2    298
buf_4       3,013      inv_1       18
clkinv_1    2,295
==========  =========  ==========  =========

The ``diode_2`` cells are the route's antenna diodes. Every register is a scan flop, 8,652 in all,
of which 7,214 have no reset (``sdfxtp_*``), 1,417 have an asynchronous reset (``sdfrbp_*``) and
21 have a set (``sdfstp_*``).

==========  =====  ===  ===============================================================
cell        count  tie  reason
==========  =====  ===  ===============================================================
dfrbp_1     2      LO   the registers' asynchronous-reset type (``sdfrbp_1`` without its
                        scan multiplexer)
dfxtp_1     2      LO   registers without reset (``sdfxtp_1`` without its scan
                        multiplexer), five times as many as those with reset
mux2_1      1      HI   a choice between two nets in one cell
xor2_1      1      HI   much used in the datapath
xnor2_1     1      HI   the most used cell
a22oi_1     1      HI   two AND terms into one NOR, much used
buf_4       1      LO   drives a new long net (below)
a21oi_1     1      HI   much used complex gate
o21ai_0     1      HI   much used complex gate
nand2_1     2      HI   the commonest two-input gates, from which any small function can
                        be built
nor2_1      2      HI   as ``nand2_1``
clkinv_1    2      HI   the inverter that synthesis and repair use (``inv_1`` is almost
                        unused)
diode_2     2      LO   antenna repair of a new long wire in a metal-only change
conb_1      1           the cluster's tie cell, which drives the LO and HI nets
total       20          182.7 um2 (146 sites), from the cells' LEF sizes
==========  =====  ===  ===============================================================

The spare flops are plain flops, because a spare is on no scan chain and needs no scan
multiplexer. Registers with a set get no spare of their own. A ``dfrbp_1`` with an inverted D,
read at ``Q_N``, serves as one.

Drive of the buffer
~~~~~~~~~~~~~~~~~~~

The ``buf_4`` must drive a 400 um net at 75 MHz within the design's slew limit (``set_max_transition
1.0`` in ``constraints/karisimbi_eq_common.sdc``) at the slow corner, ss_100C_1v60. We take the net
as met3, which has the higher capacitance of met2 and met3 in the flow's wire estimate. The
platform's layer RC gives met3 0.215 fF/um, and ``flow/layer_rc.tcl`` scales it by 1.04 for the
slow corner (``set_corner_rc slow 1.04 1.17``), which gives 0.224 fF/um and 89.4 fF for 400 um
(met2 would give 0.142 fF/um). With one load pin, an ``xnor2_1`` input of 4.4 fF, the largest input
among the cluster's gates, the load is 93.9 fF. The output transition of pin X comes from the
Liberty file ``sky130_fd_sc_hd__ss_100C_1v60.lib`` at an input slew of 0.22 ns, one of the table's
points, and interpolated in load.

========  ========================  ==========================  ===============================
cell      rise transition at        fall transition at          met3 with one pin at which the
          93.9 fF                   93.9 fF                     rise reaches 1.0 ns
========  ========================  ==========================  ===============================
buf_4     0.42 ns                   0.22 ns                     about 1,020 um
buf_2     0.72 ns                   0.41 ns                     about 570 um
========  ========================  ==========================  ===============================

The input slew hardly matters, since ``buf_4`` gives 0.418 ns at an input slew of 1.0 ns. The
wire's resistance (73 ohm for 400 um of met3 at the slow corner) adds less than 0.01 ns at the far
pin. ``buf_2`` would pass at 400 um with one pin, but a detour or a second load takes it towards the
limit, while ``buf_4`` keeps more than half the limit in hand.

Lattice
~~~~~~~

The clusters stand on a checkerboard lattice, a square grid turned by 45 degrees, with 180 um
between neighbouring lattice rows and columns. The diamonds of radius 180 um (Manhattan) round its
points tile the plane, so in an unbounded plane every point is within 180 um of a lattice point.
A square grid of pitch p leaves the centre of each square p away from its four corners and needs
twice as many points for the same radius. A missing point of a square grid also leaves its place
only p away from its neighbours, and the distance check cannot see it, while a missing point of the
checkerboard leaves a hole of 360 um.

The core is 2,714.92 x 1,939.36 um, and the eight SRAMs take about 1.7 mm2 of it. A lattice point
serves 2 x 180 x 180 um2, and the 3.5 mm2 of logic area needs about 54 points in the ideal case.
The covering radius only holds in an unbounded plane, however. The core's edges and the SRAMs cut
it, and cells along an SRAM's side or the core's edge then lie up to about 340 um from the nearest
remaining lattice point. The placement step therefore chooses the clusters' targets in three steps.

#. It tries the lattice's offset from the core's lower-left corner on a 20 um step over one period,
   and drops the points that fall inside an SRAM or its 10 um halo.
#. For each offset it adds targets one at a time, each at the point of a 20 um grid clear of the
   SRAMs that brings the most of the remaining cells within 185 um, until every cell is. The search
   judges every tenth cell, and it keeps the offset that needs the fewest targets in all. For that
   offset the cells that the sample missed are then added until every cell is within 185 um.
#. It places the clusters, and measures for every kind of spare the distance from every register
   and logic cell to the nearest spare of that kind. Where a flop had to go far from its target in a
   crowded area, some cells are beyond 198 um of a kind, and targets are added where they cover the
   most of those cells, in rounds, until no cell is.

The 13 um between 185 and 198 um is left for the cluster's own extent, and the last 2 um of the
200 um bound is a margin for the check.

Placement of a cluster
~~~~~~~~~~~~~~~~~~~~~~

No placer runs. The start cells are locked during the step and keep their place, and only fillers
are removed. Each cell of a cluster, widest first, goes to the position nearest its target
(Manhattan) on consecutive filler sites within a window of +-40 um by +-24 um, widened in steps up
to six times where nothing fits. A position counts only where no li1 or mcon shape of a start net
lies in the cell, no start net's met1 comes within the met1 spacing (0.14 um) of the spare's own
met1 (its pins and obstructions), and every signal pin keeps at least one access point (an mcon on
the pin's li1, on a met1 track, with its met1 pad) clear of start-net met1 by the spacing. A
position whose whole row band between the rails is free of start-net shapes counts 10 um nearer
than it is, because the tie wires and stubs then have the cell's met1 to themselves. Besides the
row's own orientation, a cell may be mirrored about the y axis (``MY`` in an ``R0`` row,
``R180`` in an ``MX`` row), which moves its met1 bars and pins along the row.

A ``dfrbp_1`` is the hardest cell to place in the dense middle of the die, because its ``RESET_B``
pin and two obstructions are met1 bars across three of the six free met1 tracks of its row. A
``conb_1`` gets one filler site of padding on each side, since it breaks rule npc.2 where it abuts
an ``o21ai_0`` or an ``and3_1``. The sites that removed fillers held and no spare takes get new
fillers (``spare_fill_N``).

Ties, stubs and routing
~~~~~~~~~~~~~~~~~~~~~~~

The inputs of the flops, the buffer and the diodes are tied to the ``conb_1``'s LO. The ``dfrbp_1``
then sit in reset, and every flop's clock is low. The inputs of the gates are tied to HI. Each
output has a net of its own with a met1 stub and no load. Every logic pin is on li1, and a
metal-only change may not add an mcon, so every spare pin must already be reached on met1: the
inputs through their tie wires and the outputs through their stubs. A stub is an mcon with the
square met1 pad of ``L1M1_PR_C`` (0.29 by 0.29 um, 0.084 um2, just above the met1 minimum area of
0.083 um2) on the output's li1, at an access point whose pad keeps the met1 spacing from every
start net's met1. Where it can, the placement step takes a point whose pad also stays clear of the
access of the input pins round it. The spares are not scan flops and are on no chain or clock tree.
Every spare and every spare net carries dont_touch, to avoid any later repair using or removing
them.

The placement step starts the incremental global route before its first edit, so that only the
new nets get guides. The tie nets are then routed by the ECO's route stage
(``flow/functional_eco_route.tcl``, with its antenna rounds), which routes the nets that have no
wire. The detailed router drops the wire of a net with one pin, so each stub's pad and cut are
routing obstructions during the route, which the tie wires must go round, and
``flow/spares_rerouted.py`` removes them afterwards and draws the stubs in their place, each
checked again against every other net's met1 and mcon. The router also moves a start net where the
access point that it picks for a spare's pin, or a tie wire, needs that net's track, so the start
nets are not held exactly. Every start net whose wire differs from release 1.2's is listed in
``build/spares/spares_rerouted.txt`` with the spare nearest to its changed shapes, and the run
record gives the count and the list.

We first held the start nets as special wiring in a scratch copy of the database and routed only
the tie nets there. That route left about 95 shorts and spacing violations after 36 iterations, at
spare pins whose access the router took under a start net's met1, and the router then stopped with
a segmentation fault while writing its access points back, so the scratch copy was given up. Stubs
of one met1 track pitch of wire, reserved the same way, left 4 to 20 spacing violations against the
tie wires (run spares-01's record).

Names follow the cluster. Clusters are ``spare_NN``, their cells ``spare_NN_<cell>_<k>`` and the
tie cell ``spare_NN_tie``. The nets are ``spare_NN_lo``, ``spare_NN_hi`` and
``spare_NN_<cell>_<k>_<PIN>``.

Checks and the first run
~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-check`` (``scripts/spare_check.py``) measures, for every kind of spare, the largest
Manhattan distance from a register or logic cell of release 1.2 to the nearest spare of that kind,
against the bound above. It also checks that every spare input is tied to its cluster's
``conb_1``, that every output has its met1 stub and no load, that no ``conb_1`` abuts a cell other
than a filler, that no spare is in a scan chain or on a clock tree and that every spare and spare
net carries dont_touch. It counts clusters, cells and area. ``make spare-check-fault`` plants four faults (one interior cluster removed, one spare
input floating, one output stub missing and one ``conb_1`` abutting a cell), and the check must
fail on each. The scan flush now fails on a flop that is on no chain unless its name is excluded,
and release 1.3 excludes its spare flops (``spare_*``).

Run spares-01 placed every cluster under the rules above, and its placement is the same in every
try. Its route is not yet clean, so release 1.3 has no final database and no sign-off result yet
(run spares-01's record).

======================================  ===============================
item                                    run spares-01
======================================  ===============================
lattice offset from the core's corner   (180, 160) um
clusters on the lattice                 40
clusters added                          50
clusters in all                         90
spare cells and tie cells               1,800 (90 of 20), 16,440.8 um2
fillers removed                         2,704
new fillers                             1,623
spares on a clear row band              890
largest distance to a kind              197.7 um (``conb_1``)
======================================  ===============================

Using a spare
~~~~~~~~~~~~~

A metal-only change that uses a spare goes as follows.

#. It clears dont_touch on the spare and on its nets.
#. It cuts the tie wire of each input that it uses, on met1 or above, so that the pin is free.
#. It connects the inputs and the output stub to the logic on met1 to met4, with via, via2 and
   via3 only. The li1 and mcon layers are held.
#. It mends an antenna fault on a new long wire with one of the cluster's ``diode_2``, whose tie is
   moved to the offending net, or with a jumper to a higher layer.
#. It lists the spares that it used.

For example, a change that must invert one input of an existing ``nand2_1`` takes a ``clkinv_1``
from the nearest cluster. Its A pin is cut from the HI tie and joined on met2 to the net that fed
the ``nand2_1``, and the ``nand2_1``'s input is cut from that net on met1 and joined to the
``clkinv_1``'s stub. The release that makes the change will have a ``[frozen]`` table that keeps
``base_layers`` and lets only met1 to met4 and via to via3 change.

Checks beyond sign-off
----------------------

The ``signoff`` command judges function, timing, layout and the decks. Our own short scripts
cover the targets that it does not measure.

=============================================  ==============================================  ======================
check                                          limit                                           script
=============================================  ==============================================  ======================
insertion delay and skew on the routed         3.5 ns insertion at ss, 0.7 ns skew within      ``make clock-check``
database, every corner; clock slew             each domain and between core and
                                               configuration, 1.0 ns clock slew
standard-cell power with the channel stopped   15% of full load                                ``make power-ratio``
scan flush through every chain, final netlist  every chain shifts its pattern through          ``make scan-flush``
four-state simulation after reset (Icarus)     no unknown control output                       ``make xcheck``
floorplan and scan rules, in CI                utilization, starting utilization below 46.5%,  ``make check-floorplan``
                                               keep-outs, pin sides, macro orientation,
                                               chains, routing layers
``FIGURE block_cycles`` from the testbench     840 cycles (777 in the 90 MHz grade)            sign-off goals
=============================================  ==============================================  ======================

Each script fails when it cannot run, and is run once on a copy broken on purpose, where it must
fail: by its own ``-fault`` target, or inside ``make check-floorplan`` for the floorplan rules. ``make signoff``
runs them all on the final database. A miss stands in ``signoff/pending`` under the script's name.

Other pages
-----------

.. toctree::
   :maxdepth: 1

   arithmetic
   engine
   bin_unit_back_end
   clocking_resets
   registers
   interface
   floorplan
   integration
   design_review
