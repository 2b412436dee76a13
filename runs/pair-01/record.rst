pair-01: sample pairs kept through a core reset, releases 1.2 and 2.0 laid out again
=====================================================================================

The fault
---------

A core reset alone empties the ring but not the input FIFO, whose pointers only a common clear
resets. The ring writer's word count restarts at zero, and nothing on the core side knew whether
the ring had taken the first sample of a pair. If it had, that sample was lost with the ring and
the second sample of the pair started block 0. Every later symbol was then taken half a symbol
away from the centres, the equalizer fell back to constant modulus and never locked again. In
service the ring holds an odd number of samples for about half of every symbol period, so a core
reset at a random moment hit this about half the time.

The mend
--------

``eco/rtl_pair_realign.patch`` adds one flop to the input FIFO (``PAIRED`` only). It toggles on
every word that the core side takes and is cleared only by the common clear, like the pointers, so
it keeps the parity of the accepted stream through a core reset. Every ring segment holds 128
words, so in service the ring writer's word parity (``fill_word[0]``) equals the FIFO's. After a
core reset they differ exactly when half a pair was lost with the ring, and the ring writer then
takes the next sample from the FIFO without writing it. Block 0 starts on the first sample of the
next pair. A core reset alone therefore no longer recovers from an odd gap that the front end
caused; only a common clear restarts the count, and the interface now says so (Interface, Sample
gaps).

The patched RTL synthesizes to 80,582 cells (release 1.2 before the mend: 80,813), and the grade's
copy to 74,171 (74,192). The flop is ``u_input_stage.pair_open``.

The bench
---------

``eco/tb_pair_reset.patch`` changes the bench's copy in two ways. Its front end now gives up a
stream only after the second sample of a pair, which the interface requires from now on. Five runs
of the bench with only the ``lock_lost`` patch fail on the mended RTL, because they stopped the
source at an odd count before a core reset and expected the next stream to start at its sample 0:
``resets``, ``stop_fec``, ``reset_min`` with seeds 1 and 2, and ``axil``. Their drains came after
1,315 and 1,231 samples, for example. And ``resets`` and ``stop_fec`` now assert the core reset
with the first sample of a pair in the ring, and offer the second one ahead of sample 0 of the
restarted case, so the design must drop it. The bench takes at most twelve runs, so this is part of
``resets`` and not a run of its own.

=========================  ======================  ======================  ===========================
run                        RTL with the mend       RTL without the mend    first failure without it
=========================  ======================  ======================  ===========================
``resets``, 75 MHz         BENCH PASS              BENCH FAIL, 416 errors  symbol 32 of block 0 after
                                                                           the core reset, fc885
                                                                           expected, 19351 seen
``resets``, 90 MHz grade   BENCH PASS              BENCH FAIL, 416 errors  the same symbol
``stop_fec``, both grades  BENCH PASS              BENCH FAIL, 416 errors  symbol 32 of block 0 after
                                                                           the core reset while
                                                                           stopped
the other ten runs         BENCH PASS              BENCH PASS
=========================  ======================  ======================  ===========================

The first 32 symbols of block 0 come from the overlap half, which the reset cleared, so they match
either way, and symbol 32 is the first that reads the misplaced samples. Seeds 3 to 8 gave the same
results on both grades, except ``reset_min`` at the grade's clocks with seeds 6, 7 and 8, which
fails with 1 to 6 wrong symbols in block 5 or 6, with and without this patch. Those seeds are not in
the sign-off list. The first core trial there writes random fields while the engine is behind after
the FEC resets, and a slot that starts after the write takes them, which the bench's model does not
follow. This is a weakness of the bench, left as it is and listed here.

What was run
------------

All on a fresh machine, in the project's checkout with ``build/`` a link to an empty folder under
``/var/cache``, by make targets one at a time and not by one ``make signoff``. Release 1.1's flow
(``make build/flow/final.gds``) and the grade's (``make grade-gds``) ran side by side from 18:41
UTC, with the helper runs of the bench and the CI-like function checks beside them.

Release 1.1 came out the same to the bit as in runs route-09, route-10 and grade-14: md5 of
``7_cts.odb`` ``f7fecf32...``, ``8_global_route.odb`` ``04fd31ee...``, ``9_detail_route.odb``
``aa42f0e5...`` and ``final.odb`` ``9e5e7010...``. Its GDS came 3 h 56 min after the start
(detailed route 4,151 s, repair 6,370 s, both beside the grade's).

The grade's global route
------------------------

The grade's first global route stopped the tool::

    Root delay on clkbuf_0_clk_free: 6 cells taken out, 0 added, centre 5.445 ns, was 3.399, against 3.077 ns
    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     5# rsz::Resizer::insertBufferAfterDriver(...)

A session that loaded the stage's input and took the cells out one at a time showed the cause. The
delay cells of the free-running root's chain are legalized on different rows, so taking one out
moved the centre by -0.135, -0.058 and then +0.060 ns. The loop only compared the centre with the
target, so it went on taking cells out while the centre rose. The configuration root then needed a
cell, and ``insert_buffer -location`` stopped on a floating-point exception, because no detailed
placement had yet set up the legalizer in that session. ``flow/clock_route.tcl`` now undoes a step
that leaves the centre further from the target and ends there, and runs ``detailed_placement``
before an insertion. The grade's route then ended::

    Root delay on clkbuf_0_clk_free: 3 cells taken out, 1 added, centre 2.988 ns, was 3.399, against 3.077 ns
    Root delay on clkbuf_0_cfg_clk: 0 cells taken out, 1 added, centre 3.144 ns, was 2.984, against 3.077 ns

Release 1.1's global route, made again in a copy of its folder with the changed script, gave
``8_global_route.odb`` with the same md5 (``04fd31ee...``), with "2 cells taken out, 0 added" as
before.

The grade's layout
------------------

.. image:: grade_layout.png
   :width: 600

``flow/picture.tcl`` on the grade's ``final.odb`` (``PICTURE_CHECKPOINT=final``, width 1000).

=====================================  ==========  =======================================================
stage                                  time        result
=====================================  ==========  =======================================================
synthesis                              109 s       74,171 cells
global placement                       1,243 s
detailed placement                     88 s        placed setup slack +0.031 ns at ss (the gate needs 0)
clock tree and its hold repair         392 + 174   
global route and repair                1,464 s     setup -0.167 ns, hold +0.054 ns on the route's estimate
detailed route                         2,883 s     no violation left
repair on extracted parasitics         4,368 s     one timing round (+0.049 ns), antenna rounds to 0
final, GDS                             332 + 27 s  setup +0.026 ns, hold +0.018 ns (the flow's report)
=====================================  ==========  =======================================================

md5 of ``7_cts.odb`` ``b98269b6...``, ``8_global_route.odb`` ``de4a5506...``,
``9_detail_route.odb`` ``8783277d...``, ``final.odb`` ``5cd93ca4cd891d1f3450d238a1e2be57``.

The grade's own checks, by the commands of make signoff's grade lane, all passed and each failed on
its planted fault:

==================  ==========================================================  ==========================================
check               result                                                      its fault
==================  ==========================================================  ==========================================
hand-off views      built and read back; Liberty arcs within 0.001 ns           
clock check         PASS: core insertion 3.432 ns at ss on the latest sink,     FAIL on core_clk skew 3.599 ns at ss
                    core skew 0.423 ns, with configuration 0.673 ns at ss,
                    clock slew 0.616 ns at ss
power ratio         PASS 2.11%                                                  FAIL, 68.11% of full load
scan flush          PASS, 18 chains, 8,725 flops, 666 shifts                    FAIL chain 16
==================  ==========================================================  ==========================================

The grade's sign-off run (``signoff run signoff/karisimbi_eq_90mhz.toml --record -j 6``) started at
23:37 UTC beside a CI run. At landing, 58 minutes in, every check but drc had passed and drc was
still running, so there is no verdict and ``runs/signoff.csv`` is not rewritten: lock 3 of 3,
design, size, structure, antenna, grid, equiv 6 of 6, coverage, crossings, frozen 4 of 4, placement,
bench 18 of 18, macros, power, parasitics, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
routing, constrained, clocks 28 of 28, sdc, exceptions, gatesim 24 of 24, ir, lvs 11 of 11, mutants
and rtl 7 of 7. The run is slower than grade-14's 27 minutes because the flows' lanes and the CI run
shared the machine.

The ECO
-------

``make eco-gds`` ran on release 1.1's final database once it was written (``make -o
build/flow/final.odb``, so that the global-route stamp, moved by the script change above, did not
redo release 1.1). The cone copy found the new inputs and registers::

    ECO: 17 changed register inputs, 3 new registers
    ECO: changed input u_overlap_buffer.u_overlap.u_sram/csb0
    ECO: new register u_input_stage.pair_open$_DFFE_PP0P_ (sky130_fd_sc_hd__dfrtp_1)
    ECO: u_input_stage.pair_open$_DFFE_PP0P_ clocked from leaf clknet_leaf_118_clk_dp, driver 28.1 um away
    ECO: 64 cells added (3 registers), 64 nets added, 139 nets to route again, 14 cells left without a load

The route passed after three antenna rounds, which added 48, 30 and 11 cells (one buffer beside the
overlap macro's ``csb0``, the rest diodes). The final stage then stopped::

    u_overlap_buffer.u_overlap.u_sram/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)   15.941   16.678   -0.736 (VIOLATED)
    max slew  eco_142023/Y   1.00   8.28   -7.28 (VIOLATED)
    max capacitance  u_input_stage.pair_open$_DFFE_PP0P_/Q   0.12   0.35   -0.23 (VIOLATED)
    ECO slack: setup -0.736 ns, hold +0.036 ns
    ECO SLACK FAIL: the ECO's routed edits miss timing, so they need a repair round

The mend reaches the overlap macro's chip select, whose driver sits by the macro, while the new flop
and the ring writer's gates sit by the input stage. The cone copy places each new gate at the size
that synthesis gave it and routes the long nets between them as they are, and the antenna repair
then hung diodes on them. In the routed database (``9_eco.odb``) the flop
``u_input_stage.pair_open`` (``sdfrbp_1``) drives 21 pins over 1,788 um of wire, 18 of them diodes,
and ``eco_142023``, an ``a311oi_1``, drives 935 um to the buffer beside the chip select with seven
diodes, at 8.28 ns of slew. The ECO adds 153 cells against its goal of 150 and misses setup by 0.736
ns, so release 1.2 with the mend has no database that meets timing. The ECO stage has no timing
repair of its own. The next step is a repair round on the routed edits (sizing and buffering of the
new cells only, with every start cell locked) before the antenna rounds, which would also remove
most of the diodes.

The final stage writes ``final.odb`` before the slack check reads its log, so the database stands
in ``build/eco`` without a GDS. The ECO's sign-off run and its own checks were not run on it. The
grade's ``[frozen]`` table reads it for ports, pins, pin order and outline only, which the ECO does
not touch (they are release 1.1's), and passed 4 of 4 there.

The four-state run
------------------

``make xcheck`` on the ECO's and the grade's patched RTL ended "simulation still running after 170
s" twice each, under the load of two flows. The same script with ``--timeout 1200`` passed both
(``XCHECK PASS``, 17,414 output samples checked, 0 unknown, 3 min 18 s and 4 min 43 s with the
build), and each planted fault failed as it should. A CI run of commit 31adbea in a clean clone,
beside the grade's sign-off run, failed on the same time-out in its grade-xcheck step ("ci: 17
passed, 1 failed in 2104 s"; every other step passed). With the machine at a load of 3 the grade's
run took 3 min 53 s with its build, so ``scripts/xcheck.py`` now allows 420 s. The RTL pairing proof
and its fault passed on both copies.

Not run, or left open
---------------------

* Release 1.2 with the mend: no final database (above), so no sign-off run, views or own checks.
* The delay to a slot start given in the specification's block schedule (two ``fe_clk`` and seven
  ``core_clk`` cycles) was read from the RTL (the FIFO's write pointer, its two-flop synchronizer,
  the read stage, the ring write and the slot controller), not measured in a simulation.
* Release 1.3 (the spares) was not built in this run. Its stage changed (a trial route that releases
  stubs), and the change has not been run.
* No CI run on an idle machine; the CI result of this commit is given in the README.
