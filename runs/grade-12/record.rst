grade-12: release 2.0 beside release 1.2, in one make signoff
=============================================================

What was run
------------

``make signoff`` in a fresh clone of commit f9d336d, with ``build/`` a link to an empty folder
under ``/var/cache``, from 08:34 UTC in one make invocation. It built the 90 MHz grade to GDS in
the background and release 1.1 to GDS beside it, signed off release 1.1 beside the release 1.2 ECO,
then signed off the ECO's database and the grade's, two sign-off runs at once, beside the hand-off
views and the own checks of the ECO's database and then of the grade's. Every tool kept its pinned
thread count (eight, and twelve in detailed routing). A CI run on a clean clone of aba81e4 ran
beside the trees and global routes, from 08:53 to 09:16 UTC.

Later commits change the stamps' temporary file names (54f0572), documents and two report scripts
(``scripts/path_split.py``, ``scripts/release_table.py``), and no input of a stage.


.. image:: layout.png
   :width: 600

The grade
---------

==================================  ==========  ==============================================
stage                               time        result
==================================  ==========  ==============================================
synthesis                           51 s        74,192 cells
scan, floorplan, power grid         14 s        starting utilization 46.28%
global placement                    833 s
detailed placement                  47 s        pre-tree gate passed at +0.027 ns, TNS 0
clock tree and its hold repair      261, 125 s
global route and repair             879 s       no overflow, 5,251,107 um of wire
detailed route                      2,143 s     no violation left; 80 nets over an antenna rule
repair on extracted parasitics      3,128 s     nine slew buffers; timing round 1 ends at +0.007 ns; antenna 74, 9, 1, 1, 0 nets in four rounds
final, GDS                          293 + 16 s  setup +0.016 ns, hold +0.045 ns (the final stage's figures); GDS at 10:44 UTC
==================================  ==========  ==============================================

The grade's stages are deterministic at their pinned thread counts, and the databases up to the
detailed route are grade-10's to the bit (md5 of ``7_cts.odb`` ``594356fe...``,
``9_detail_route.odb`` ``8f186481...``). The repair stage went as in grade-11 up to its third
antenna round, and its fourth round put a buffer beside ``u_spectra/addr1[3]`` and routed clean.

Release 1.2 rebuilt
-------------------

==================================  ==========  ==============================================
stage                               time        result
==================================  ==========  ==============================================
synthesis                           76 s        80,647 cells
scan, floorplan, power grid         17 s
global placement                    847 s
detailed placement                  34 s
clock tree and its hold repair      266, 136 s
global route and repair             805 s       no overflow
detailed route                      3,232 s     no violation left
repair on extracted parasitics      4,940 s     two timing rounds (-0.057, then +0.207 ns routed), antenna 82, 15, 4, 0 nets
final, GDS                          312 + 20 s  base GDS at 11:36 UTC
ECO, five stages                    1,079 s     synthesis 112 s, edit 140 s, route 517 s, final 293 s, GDS 17 s
==================================  ==========  ==============================================

The detailed route and the repair stage took 1.6 and 1.7 times route-10's, since both grades
routed at once on twelve threads each. Every database is route-10's to the bit: md5 of
``6_detail_place.odb`` (``888cf1d6...``), ``7_cts.odb`` (``f7fecf32bc6bc7e24373f6ac8a1c873b``),
``8_global_route.odb`` (``04fd31ee3ce60539d48130155fa498e4``), ``9_detail_route.odb``
(``aa42f0e5290ad817205701ab9c5b9b5e``), ``final.odb`` (``9e5e701097c63ee8553a7efbceb25432``) and the
ECO's ``final.odb`` (``65f260ee828aa0e2809ce9610c154b07``). The base GDS differs from route-10's in
3,342 bytes from byte 16 on, where the stream's header and each structure carry their time of
writing. The two layouts were not compared shape by shape.

Sign-off
--------

The three sign-off runs of the make ended::

    SIGNOFF PASS karisimbi_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN karisimbi_eq_90mhz (not signed off): 29 passed; open: gatesim; not applicable: lock, rebuilt, levels, faults

The ECO's sign-off run (``signoff run signoff/karisimbi_eq_eco.toml -j 4``) had passed 14 checks
(lvs, slack, electrical and frozen among them) and failed none when the make was stopped at
landing, and bench, gatesim, antenna, routing, drc, clocks and the other checks had not reported, so
it has no verdict. Its
database is route-10's ECO database to the bit, which signed off there (SIGNOFF PASS, 31 passed).

The lock check is not applicable in this clone, which lies outside the folder that holds the
locked files. ``signoff lock`` in the project's own checkout ended ``LOCK PASS`` (0 of 4 locked
files missing or changed).

The grade's one open item is gatesim. The 12 runs on its synthesized netlist fail from random
start 2 with ``pm_stop_ack fell on core edge 1 after the request fell at 0.000 ns (ack rose at
0.000 ns)``, and pass from all ones and from starts 1 and 3. The 12 runs on the final netlist pass
from every start. Run grade-11's record traces the miss to the locked testbench, whose
stop-acknowledge flag keeps a rise of the acknowledge at power-up, before the first reset.
``signoff/pending`` lists it. The record check compared the run's figures with the grade's row of
``runs/signoff.csv`` (grade-10's) and passed 17 of 17 items.

Worst slack of the grade from the sign-off's timing runs (ns):

=====  ========  ========  ========  =======  =======  =======
mode   setup ss  setup tt  setup ff  hold ss  hold tt  hold ff
=====  ========  ========  ========  =======  =======  =======
func   +0.016    +2.510    +3.309    +0.296   +0.119   +0.049
shift  +5.197    +7.445    +8.303    +0.342   +0.119   +0.049
=====  ========  ========  ========  =======  =======  =======

Worst paths of the grade
------------------------

``scripts/path_split.py`` timed each mode and corner of the sign-off run again, from its database,
its extracted parasitics and its effective constraints, and its slack equals the sign-off's on
every path. Skew is the capture clock arrival minus the launch clock arrival at the flops' clock
pins, with the derates and before the reconvergence credit, so a positive skew helps setup and
costs hold. A path from an input port starts at the clock pin of the flop that the constraints
name as the port's reference. Wire is the sum of the net delays along the data path and cells the
sum of the cell arcs from the launch clock pin on. Times are in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - corner
     - start
     - end
     - slack
     - skew (launch, capture)
     - wire
     - cells
   * - func
     - setup
     - ss
     - ``u_engine.u_error_loader.head[0]``
     - ``u_engine.u_bank0.rw_wdata[31]`` (D)
     - +0.016
     - -0.518 (3.330, 2.812)
     - 0.240
     - 9.803
   * - func
     - setup
     - tt
     - ``u_engine.u_bank0.u_sram`` (``clk1``, falling edge)
     - ``u_engine.captured[1]`` (D)
     - +2.510
     - -0.155 (1.801, 1.646)
     - 0.113
     - 2.267
   * - func
     - setup
     - ff
     - ``u_engine.u_bank0.u_sram`` (``clk1``, falling edge)
     - ``u_engine.captured[1]`` (D)
     - +3.309
     - -0.119 (1.238, 1.119)
     - 0.079
     - 1.611
   * - func
     - removal
     - ss
     - ``u_clock_control.u_reset_free.chain[1]``
     - ``stop_pending`` (RESET_B)
     - +0.296
     - +0.279 (2.642, 2.921)
     - 0.000
     - 1.036
   * - func
     - hold
     - tt
     - ``fe_tdata[11]``
     - ``u_input_stage.u_fifo.wr_word[11]``
     - +0.119
     - +0.150 (1.073, 1.223)
     - 0.004
     - 0.251
   * - func
     - hold
     - ff
     - ``fe_tdata[11]``
     - ``u_input_stage.u_fifo.wr_word[11]``
     - +0.049
     - +0.103 (0.716, 0.819)
     - 0.003
     - 0.161
   * - shift
     - setup (max delay)
     - ss
     - ``u_input_stage.u_fifo.storage[10][19]``
     - ``ring_wr_data[19]``
     - +5.197
     - not counted (10 ns bound)
     - 0.004
     - 4.122
   * - shift
     - setup (max delay)
     - tt
     - ``pm_stop_req``
     - ``u_clock_control.u_stop_sync.first``
     - +7.445
     - not counted (launch 1.856)
     - 0.092
     - 0.224
   * - shift
     - setup (max delay)
     - ff
     - ``pm_stop_req``
     - ``u_clock_control.u_stop_sync.first``
     - +8.303
     - not counted (launch 1.266)
     - 0.063
     - 0.147
   * - shift
     - hold
     - ss
     - ``fe_tdata[11]``
     - ``u_input_stage.u_fifo.wr_word[11]``
     - +0.342
     - +0.252 (1.895, 2.147)
     - 0.005
     - 0.485
   * - shift
     - hold
     - tt
     - ``fe_tdata[11]``
     - ``u_input_stage.u_fifo.wr_word[11]``
     - +0.119
     - +0.150 (1.073, 1.223)
     - 0.004
     - 0.251
   * - shift
     - hold
     - ff
     - ``fe_tdata[11]``
     - ``u_input_stage.u_fifo.wr_word[11]``
     - +0.049
     - +0.103 (0.716, 0.819)
     - 0.003
     - 0.161

In func at ss the worst path runs from bit 0 of the error loader's head pointer (clock to Q 1.124
ns) through two four-way multiplexers (``mux4_2``, 1.382 and 1.231 ns) with a carry between them
(``maj3``, ``xnor2``), three select gates and a ``clkbuf_8`` driving 180 fF, then an and-or chain
and two ``buf_12`` repeaters (0.887 ns) into bit 31 of bank 0's write-data register. Its cells take
9.803 ns and its nets 0.240 ns, and the capture clock arrives 0.518 ns before the launch clock, of
which the reconvergence credit gives back 0.144 ns. The two multiplexer levels and the skew
between the two leaves limit it. At
tt and ff the worst setup path is an SRAM read on port 1, launched on the falling edge. At ff the
worst hold check is an input port, ``fe_tdata[11]``, into the front-end FIFO's write register
beside it, whose clock trails the reference flop's by 0.103 ns. The worst hold check at ss in func
is the removal check of the reset synchronizer's release into ``stop_pending``. In shift the
tightest setup checks are the 10 ns bounds of the crossing paths, which ignore the capture clock.

Own checks and views of the grade
---------------------------------

The grade's views and own checks were run by hand in the run's clone on its final database while
release 1.2 was still in its repair stage, with the commands of the make's own steps (``make grade-views``, and
``make grade-CHECK`` with the grade's constraints, clocks and database, into a folder of their
own). The make's views step then found the views up to date, and its own checks ran again on the
same database (below).

=====================  ============================================================================
check                  result on the grade's final database, and on its planted fault
=====================  ============================================================================
views                  every view written and read back; Liberty port arcs within 0.001 ns of the
                       block's own at ss, tt and ff (56 arcs)
clock check            ``CLOCK CHECK PASS``: core insertion 3.388 / 1.942 / 1.328 ns at ss / tt / ff,
                       skew 0.468 / 0.357 / 0.280 ns, with ``cfg_clk`` 0.635 / 0.385 / 0.280 ns,
                       worst clock slew 0.583 ns at ss; fault (a flop behind four delay cells):
                       core skew 3.707 ns at ss, fails
power ratio            ``POWER RATIO PASS 2.04%`` (81.696 mW at full load, 1.668 mW stopped, at
                       11.111 ns and 71.922 ns); fault (datapath gate held open): 68.11%, fails
scan flush             ``SCAN FLUSH PASS 18 chains, 8724 flops, 666 shifts``; fault (chain 16's
                       scan input tied low): ``SCAN FLUSH FAIL chain 16``
four-state reset run   ``XCHECK PASS`` (17,414 output samples, none unknown); fault (a reset removed):
                       fails on ``sym_valid`` at 107 ns
rtl pairing            ``RTL PAIRING PASS 226 of 226 points proved``; fault (a ring bit inverted):
                       fails on queue bit 4 of every entry
=====================  ============================================================================

The make's own steps on the ECO's database all passed and each failed on its fault: views read
back (54 arcs within 0.001 ns), four-state run, pairing (226 of 226), clock check, power ratio
(2.26%, fault 70.71%) and scan flush (18 chains, 8,652 flops, 662 shifts; fault on chain 16), as in
route-10. Its grade-views step found the grade's views up to date, and the grade's four-state run
and pairing passed and failed on their faults again. The make was stopped at landing, 4 h 53 min
after its start, in the grade's clock check, so the make itself did not run the grade's clock
check, power ratio or scan flush, which the hand-run checks above stand for, and its ECO sign-off
run gave no verdict (above).

Against release 1.2
-------------------

Release 1.2's column comes from route-10, whose databases this run rebuilt to the bit; the grade's
from this run's sign-off, ``make clock-check`` and ``make power-ratio``. Power at sign-off is the
sign-off's estimate with each SRAM at its stated figure; standard-cell power comes from gate-level
activity of the workload at each grade's own clocks.

.. Generated by scripts/release_table.py; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route-10)
     - release 2.0 (grade-12)
   * - core_clk period
     - 13.333 ns
     - 11.111 ns
   * - func setup slack at ss (ns)
     - +0.208
     - +0.016
   * - func setup slack at tt (ns)
     - +4.002
     - +2.510
   * - func setup slack at ff (ns)
     - +4.674
     - +3.309
   * - func hold slack at ss (ns)
     - +0.261
     - +0.296
   * - func hold slack at tt (ns)
     - +0.127
     - +0.119
   * - func hold slack at ff (ns)
     - +0.036
     - +0.049
   * - shift setup slack at ss (ns)
     - +5.394
     - +5.197
   * - shift setup slack at tt (ns)
     - +7.475
     - +7.445
   * - shift setup slack at ff (ns)
     - +8.330
     - +8.303
   * - shift hold slack at ss (ns)
     - +0.317
     - +0.342
   * - shift hold slack at tt (ns)
     - +0.127
     - +0.119
   * - shift hold slack at ff (ns)
     - +0.036
     - +0.049
   * - core_clk insertion, latest sink, at ss (ns)
     - 3.397
     - 3.388
   * - core_clk insertion, latest sink, at tt (ns)
     - 1.933
     - 1.942
   * - core_clk insertion, latest sink, at ff (ns)
     - 1.312
     - 1.328
   * - core_clk skew, and with cfg_clk, at ss (ns)
     - 0.380, 0.583
     - 0.468, 0.635
   * - core_clk skew, and with cfg_clk, at tt (ns)
     - 0.244, 0.291
     - 0.357, 0.385
   * - core_clk skew, and with cfg_clk, at ff (ns)
     - 0.203, 0.203
     - 0.280, 0.280
   * - synthesized cells
     - 80,813
     - 74,192
   * - placed cells at sign-off
     - 100,412
     - 96,648
   * - cell area at sign-off (um2)
     - 861,744
     - 893,772
   * - starting utilization
     - 45.95%
     - 46.28%
   * - utilization after detailed placement
     - 48.63%
     - 49.23%
   * - utilization at sign-off
     - 50.02%
     - 50.62%
   * - wire length
     - 4.241 m
     - 3.820 m
   * - power at sign-off (SRAMs estimated)
     - 153.7 mW
     - 177.0 mW
   * - standard-cell power at full load, tt
     - 67.1 mW
     - 81.7 mW
   * - stopped against full load
     - 2.26%
     - 2.04%
   * - static IR drop, worst rail
     - 0.45% (8.2 mV)
     - 0.51% (9.2 mV)
   * - block_cycles
     - 775
     - 775

At 11.111 ns the grade keeps the same block rate per cycle (775 cycles a block), uses 0.33 points
more of the core at the start (the Brent-Kung carries and the twiddle digits) and 0.6 more at
sign-off, with 10% less wire. Where the wire went was not traced. The tree is
as deep as release 1.2's, with more skew at every corner, all within the 0.7 ns bound.

Seen and left open
------------------

* gatesim on the synthesized netlist, above.
* The ECO's path report ``scripts/eco_paths.tcl`` reads the sign-off's effective constraints without
  setting their units (fF), which ``scripts/path_split.tcl`` does. Its figures on paths to output
  ports would be wrong; route-10's record quotes only register paths from it.
