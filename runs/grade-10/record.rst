grade-10: the committed flow through the gate, and on to GDS
============================================================

What was run
------------

``make grade-place`` on a copy of the working tree at commit 25d4227 (the twiddle-digit patch in
its mended form, placement repair margin 0.2 ns, sizing rounds after legalization), on 8 threads
beside grade-09's tree. Detailed placement passed the gate, and ``make grade-gds`` then went on in
the same copy, with ``build/eco/final.odb`` a link to route-10's release 1.2 database for the
sign-off's frozen check.

Placement
---------

.. image:: placement.png
   :width: 600


==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           74,192 (74,169 without buffers and ties), 8,724 flops
cells after scan replacement                723,371 um2
starting utilization                        46.28% (limit below 46.5%)
stage times                                 synthesis 56 s, global placement 814 s, detailed 48 s
setup at ss after global placement repair   WNS +0.120 ns (margin 0.2 ns)
pre-tree gate (detailed placement)          +0.027 ns, TNS 0, after one sizing round
==========================================  ==========================================

The gate's lines::

    Sizing repair, round 1: setup slack 0.027 ns after legalization
    Pre-tree gate: placed setup slack 0.027 ns, TNS 0.000 ns

Tree, routes and repair
-----------------------

.. image:: layout.png
   :width: 600

==============================================  ==========================================
stage                                           result
==============================================  ==========================================
clock tree and its hold repair, 248 + 130 s     ``core_clk`` 2.938 to 3.326 ns, skew 0.389 ns; with ``cfg_clk`` 0.669 ns (tree stage's report); setup +0.070 ns
global route and repair, 899 s                  no overflow, 5,251,107 um of wire; setup -0.249 ns, TNS -4.6 ns on its estimate; hold +0.051 ns
detailed route, 1,759 s                         0 violations; 80 nets over an antenna rule
repair on extracted parasitics, 2,516 s         timing round 1 ends at setup +0.029 ns, hold +0.045 ns; antenna 80, 9, 1, 0 nets in three rounds
final, GDS, 260 + 13 s                          setup +0.038 ns, TNS 0; hold +0.045 ns (the final stage's report)
==============================================  ==========================================

``make clock-check`` on the final database (``scripts/clock_check.py``, extracted parasitics at
each corner) ends ``CLOCK CHECK PASS``::

    core_clk  ss_100C_1v60    8085   2.921   3.247   3.388   0.467  u_engine.u_half_copy.queue_data[0][3]$_DFFE_PP_/CLK
    core_clk with cfg_clk ss_100C_1v60  skew 0.635 ns
    core_clk with cfg_clk tt_025C_1v80  skew 0.380 ns
    core_clk with cfg_clk ff_n40C_1v95  skew 0.278 ns
    clock slew tt_025C_1v80  worst 0.379 ns at clkbuf_leaf_6_fe_clk/A

``scripts/clock_check.tcl`` reads the 75 MHz constraints file by name, so the check ran with the
75 MHz periods. Insertion, skew and clock slew do not depend on the period, and the check judges
nothing else, but the script should read the grade's file for the grade.

Sign-off
--------

``signoff run signoff/karisimbi_eq_90mhz.toml -j 8 --out build/signoff_grade10`` on the final
database, from 06:37 UTC, 2,212 s. It ended::

    SIGNOFF FAIL karisimbi_eq_90mhz (not signed off): 27 passed; failed: gatesim, electrical, record; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable because the run was made in a copy outside the project's
checkout. The record check compares the run's main figures with ``runs/signoff.csv``, which holds
release 1.1's, and the grade has no row there yet. The other two:

* electrical: slew 1.039 ns against 1.0 ns on four pins at ss in both modes (``_129040_/A`` and
  ``ANTENNA_3694/DIODE`` are the worst), on a net that a diode of the repair stage's antenna rounds
  loads.
* gatesim: the 12 runs on the synthesized netlist fail from the second random start, each with
  ``pm_stop_ack fell on core edge 1 after the request fell at 0.000 ns (ack rose at 0.000 ns)``.
  The 12 runs on the final netlist pass, as do all runs on the RTL. Not yet traced.

Passed: design, size, structure, bench (18 of 18), equiv, placement, antenna, crossings, frozen
(4 of 4: ports, pins, pin order and outline against release 1.2), grid, coverage, parasitics,
slack (42 of 42), corners, macros, power, constrained, exceptions, clocks, sdc, routing, ir,
mutants, lvs, rtl, drc and goals (3 of 3: ``block_cycles`` 775 of 777, synthesized cells, die).

Worst slack from the sign-off's timing runs (ns):

=====  ========  ========  ========  =======  =======  =======
mode   setup ss  setup tt  setup ff  hold ss  hold tt  hold ff
=====  ========  ========  ========  =======  =======  =======
func   +0.038    +2.509    +3.310    +0.299   +0.119   +0.048
shift  +5.197    +7.445    +8.303    +0.341   +0.119   +0.048
=====  ========  ========  ========  =======  =======  =======

Against release 1.2 (route-10) the setup slack at ss is 0.170 ns smaller on a period 2.222 ns
shorter, the core insertion at ss 3.388 against 3.397 ns, the core skew 0.467 against 0.380 ns and
the core-with-configuration skew 0.635 against 0.583 ns. This database was built from a copy of the
working tree by ``make grade-place`` and ``make grade-gds``, not by one ``make signoff`` from a
clean checkout, and the split of its worst paths into skew, wire and cells, the power ratio, the
scan flush on its netlist and the hand-off views have not been made.
