grade-13: the testbench's power-up fault, the release make's schedule and CI
============================================================================

What was run
------------

It fixes the testbench fault that left release 2.0 SIGNOFF OPEN in run grade-12 (row T1 of the
design review), shows what the fixed check still catches, reschedules ``make signoff`` and ``make
ci``, and ends with one rehearsal of the release make on the new schedule (last section). The sign-off runs below were made in the project's
checkout at commit d53ac13's testbench, with ``build/`` a folder under ``/var/cache``. Gate-level
runs read the grade's synthesized netlist and final database of run grade-12, copied from that
run's build folder (``1_synth.v`` md5 ``6f8235a1572535ee294d89bed19ff914``, ``final.odb``
``8b47ef821539bc86053b3d9946fc5abc``). The coverage and mutation runs compile the RTL of each
configuration afresh.

The testbench change
--------------------

Every check of ``tb/karisimbi_eq_tb.sv`` and of ``eco/tb_lock_lost.patch`` was read for a flag or
counter that carries power-up state, or state from before a reset, into a judgement after it. Five
were found and mended, each by ignoring the power-up value or by clearing the check's state at the
reset's assertion (commit d53ac13):

=================================  ===========================================================
check                              change
=================================  ===========================================================
stop acknowledge                   The negedge of ``pm_stop_req`` and the posedge of
                                   ``pm_stop_ack`` count only once the power-up core reset has
                                   ended (first rise of ``core_rst_n`` after time zero), so the
                                   request's value at time zero opens no release window and a
                                   rise out of the random start is not an acknowledge. A fall of
                                   ``core_rst_n`` clears the ``stop_acked`` flag, since the core
                                   reset clears the acknowledge (Clocking and resets, section
                                   Reset synchronizers). This is the fault of run grade-12.
ports after release                The posedges of ``fe_rst_n``, ``fec_rst_n`` and ``cfg_rst_n``
                                   at time zero (their first values) no longer open the
                                   release windows, which judged the ports on any clock edge
                                   before the first reset.
stream ports in a core reset       The edge counts into a core reset are zeroed when
                                   ``core_rst_n`` falls, and not only on an edge outside the
                                   reset, so a second core reset with no far-clock edge since
                                   the first does not continue the first one's count.
symbol held                        A fall of ``core_rst_n`` zeroes the FEC edge count after a
                                   core reset, and a fall of ``fec_rst_n`` clears the held
                                   symbol, so a reset through which ``fec_clk`` is stopped does
                                   not leave a symbol judged as dropped after it.
AXI4-Lite responses                A fall of ``cfg_rst_n`` clears the held responses and the
                                   open read and write counts, as it already cleared the
                                   handshake counts, so a reset through which ``cfg_clk`` is
                                   stopped does not leave a response judged as dropped.
=================================  ===========================================================

The last four were found by reading the checks, and no run of the bench is known to have reached
them: every run starts with ``start_case``, which lowers the resets in the time step in which the
clocks are let run, half a period before the first core edge (a far clock whose random phase is
zero would have an edge in that same step), and no run stops ``fec_clk`` or ``cfg_clk`` through a
reset with a symbol or a response held. The lock-lost patch adds sequential checks in tasks and no monitor; its probe reads
combine two core resets by design, each read timed from its own reset, and none carries state over
a reset. Nothing else in the testbench changed. ``eco/tb_lock_lost.patch`` still applies with fuzz
0, at offsets of 28 lines in the testbench and 14 in ``tb/README.rst``; its context did not
change, so it was not regenerated.

Gate-level runs
---------------

``signoff run signoff/karisimbi_eq_90mhz.toml --only gatesim -j 3`` (its own ``--out``):

- with the pending row still in ``signoff/pending``: ``FAIL gatesim 24 of 25 items passed, 536 s``,
  the one failure being ``nothing fails under the pending row karisimbi_eq_90mhz:gatesim:synth/*:
  remove the row``. All 12 runs on the synthesized netlist and all 12 on the final netlist pass
  from seed1, seed2, seed3 and ones.
- after the row was removed (``signoff/pending`` deleted, since it held nothing else): ``PASS
  gatesim 24 of 24 items passed, 483 s``.

The base's and the ECO's gate-level runs with the fixed testbench were not run at this point; the
rehearsal below ran them, and each passed 24 of 24 items.

Coverage and mutants
--------------------

``signoff run <configuration> --only lock,design,bench,coverage,mutants -j 4``, each with its own
``--out``, against the same checks of the last sign-off run of each configuration (release 1.1 and
the grade in run grade-12, the ECO in run route-10):

=============  ====================  ===================  ========  ========
configuration  lines                 branches             mutants   control
=============  ====================  ===================  ========  ========
release 1.1    99.861% (1440/1442)   99.268% (678/683)    28 of 30  19 of 20
before         99.861% (1440/1442)   99.268% (678/683)    28 of 30  19 of 20
ECO            99.862% (1451/1453)   99.273% (683/688)    28 of 30  19 of 20
before         99.862% (1451/1453)   99.273% (683/688)    28 of 30  19 of 20
grade          99.866% (1488/1490)   99.276% (686/691)    28 of 30  19 of 20
before         99.866% (1488/1490)   99.276% (686/691)    28 of 30  19 of 20
=============  ====================  ===================  ========  ========

The three survivors are the same in each configuration as before: the half copy's word count
(``keq_half_copy.sv`` line 49), a DFE gradient code without reset (``keq_dfe.sv`` line 215) and
``slots_done == 2'd0`` stuck at 1 (``keq_slot_control.sv`` line 76), listed in ``tb/README.rst``.
No score fell. Each bench passed its 12 runs, with ``block_cycles`` 775 in every configuration.

Planted faults
--------------

``scripts/bench_fault.py`` copies the grade's ``rtl/`` and ``tb/``, applies a fault patch with
fuzz 0, builds the bench with Verilator and the kit's SRAM models, and runs ``+test=stop_fec`` at
the grade's clocks. The runs in the project's checkout ended:

=============================  =====================================================================
make target                    result
=============================  =====================================================================
``grade-bench-control``        ``BENCH FAULT PASS as it stands``: the unchanged RTL passes
``grade-stop-ack-early``       ``BENCH FAULT PASS stop_ack_early``: first failure "pm_stop_ack fell on
                               core edge 3 after the request fell at 79782.382 ns", 2 failure lines,
                               both from this check (the restart and the release after the core reset)
``grade-stop-ack-late``        ``BENCH FAULT PASS stop_ack_late``: first failure "pm_stop_ack still
                               high on core edge 5 after the request fell", 2 failure lines, both
                               from this check
=============================  =====================================================================

In ``stop_ack_early`` the acknowledge falls with the synchronized request, one core edge before
its first allowed edge (4); in ``stop_ack_late`` it stays high two edges after the gate reopens, so
it falls on edge 6, past the last allowed edge (5). The script itself was seen to fail: on a patch
that only adds a comment (``the run passed the RTL with the fault``, ``BENCH FAULT FAIL``), on the
planted faults with an expected text that did not match, and on a first build without the
clock-gate model. A build at Verilator's default optimization took 6 minutes under load; without
optimization it takes under one, and the run itself takes seconds.

The ECO's path script
---------------------

``scripts/eco_paths.tcl`` now reads the sign-off's effective constraints in their own units (fF)
and with the sign-off's analysis settings (on-chip variation, recovery and removal, gated-clock
checks), and reports one path to an output port (commit 7e5841f). On route-10's ECO sign-off
folder at func ss, the setup path from ``sym_data[13]``'s flop to the port ``sym_data[13]`` gives
+7.6069 ns, which is the sign-off timer's figure in its own setup report (``timing/func/
ss_100C_1v60/setup.rpt``). The script as it was, with the same port report added, read the 20 fF
port load as 20 pF: the output buffer's delay became 62.37 ns and the slack -55.2911 ns. The
register figures of route-10's record did not move (+11.318 ns setup through the new cells, +0.368
ns hold on the new scan link).

The release make's schedule
---------------------------

``make signoff`` now makes each step a target under ``build/release/`` (commit da19c05), and make
starts a step once the steps that it reads have ended; the plan of the next release run, with
expected times, is ``runs/grade-14/plan.rst``. With every step's command replaced by a short sleep
on the command line (``RELEASE_<step>='sleep N'``), the order was as designed, a step that failed
(``false``) failed the target, and a sign-off step whose last line was ``SIGNOFF OPEN`` failed it
too.

CI
--

A clean clone of da19c05, with ``build/`` an empty folder under ``/var/cache``, an empty HOME and
nothing else running on the machine, ran ``.ci/run`` (``env -i`` with PATH, PDK_ROOT, PYTHON_EXE,
FLOW_HOME and HOME only) from 14:35 to 14:54 UTC. It ended ``ci: 17 passed, 0 failed in 1138 s``, and
the whole script took 18 min 59 s (1,139 s), below 20 minutes. Step times, in seconds:

================================  =======  ========================================================
step                              seconds  what sets it
================================  =======  ========================================================
grade-place                       1,007    synthesis 74, scan, floorplan and power grid 19, global
                                           placement 914 (eight threads)
grade-ci-flow                     130      floorplan check on the placed database, the big netlist
                                           and the broken floorplan, after grade-place
grade-early                       78       after grade-place, beside grade-ci-flow
grade-scan-flush, its fault       63       its fault 56, after it; both after grade-place
grade-function                    427      bench, coverage and mutants at ``nice 10``
grade-xcheck                      107
eco-function, function            79       function 54
grade-bench-control, two faults   65       the two faults 61 and 60
model tests, pairing, others      0 to 8   model-test 4, pairing 5 and 8, xcheck fault 1, route check 0
================================  =======  ========================================================

So the time is the grade's flow through global placement and then its floorplan check: 1,137 of
the 1,139 seconds lie on that path, and every other step ended inside it. Global placement took
914 s here against 833 s in grade-12 beside release 1.1's, since the steps at the lower priority
still share the memory and caches. Run ci18, on aba81e4 with the steps in a chain beside a make
signoff, took 1,358 s.

A second clean clone, of 61dbd1b (later commits change only documents), ran the same way from 18:35
to 18:49 UTC with nothing else running and ended ``ci: 17 passed, 0 failed in 806 s`` (13 min 27 s
for the script). Every step was faster by about the same share: global placement 630 s against
914 s, grade-function 323 s against 427 s, synthesis 44 s against 74 s. The machine is a virtual
one and had nothing of ours running in either case; the cause of the spread was not found, so the
two figures stand side by side.

A rehearsal of the release make
-------------------------------

``make signoff`` of commit 04f3bf7, in a fresh clone placed beside the project's checkout (so that
the lock check ran, over the two locked limits files), with ``build/`` an empty folder under
``/var/cache``, from 14:55:27 UTC, with nothing else running. It exited 0 at 18:00:55, after 3 h 05
min. All 29 steps passed, and the three sign-off runs ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS karisimbi_eq_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS karisimbi_eq_90mhz: 31 passed; not applicable: rebuilt, levels, faults

In each, ``lock`` passed (0 of 2 locked files missing or changed) and the record check 17 of 17.
After the make, the grade's database was signed off once more with the release bars (``signoff run
signoff/karisimbi_eq_90mhz.toml --release -j 4``, its own ``--out``, 18:01 to 18:35 UTC, nothing
beside it). Its report has ``release: true`` and it ended::

    SIGNOFF PASS karisimbi_eq_90mhz: 31 passed; not applicable: rebuilt, levels, faults

The grade's gate-level check passed its 24 items from every start, and so did the base's and the
ECO's. Every database is grade-12's to the bit (md5 of release 1.1's ``7_cts``,
``8_global_route``, ``9_detail_route`` and ``final.odb``, the ECO's ``final.odb`` and the grade's
``7_cts``, ``9_detail_route`` and ``final.odb``, as listed in ``runs/grade-14/plan.rst``), so the
layout picture is grade-12's.

The grade's figures are grade-12's: setup func +0.016 / +2.510 / +3.309 ns (ss / tt / ff), shift
+5.197 / +7.445 / +8.303; hold func +0.296 / +0.119 / +0.049, shift +0.342 / +0.119 / +0.049;
``block_cycles`` 775; 74,192 synthesized cells; sign-off power 176.97 mW, IR drop 0.51%; lines
99.866%, branches 99.276%, mutants 28 of 30 and 19 of 20. The make's own checks all passed and
failed on their faults. On the grade's database: clock check PASS (core skew 0.280 ns at ff, with
``cfg_clk`` 0.635 / 0.385 / 0.280 ns), its fault ``core_clk skew 3.707 ns``; power ratio 2.04%, its
fault 68.11%; scan flush 18 chains and 8,724 flops, its fault ``chain 16``; views read back within
0.001 ns over 56 arcs. On the ECO's: clock check PASS, its fault ``core_clk skew 3.469 ns``; power
ratio 2.26%, its fault 70.71%; scan flush 18 chains and 8,652 flops, its fault ``chain 16``. On the
patched sources of both: four-state run PASS (faults ``sym_valid between edges is x``) and pairing
226 of 226 proved (faults 4 points unproven).

Planned (``runs/grade-14/plan.rst``, written before this run) against actual, in hours and minutes
from the start:

====================  ===============  ===============  ===========================================
step                  planned          actual           note
====================  ===============  ===============  ===========================================
sources               0:00 to 0:01     0:00 to 0:00
base-flow             0:01 to 2:05     0:00 to 2:05     global placement 828 s, detailed route
                                                        2,241 s, repair 3,068 s
grade-flow            0:01 to 2:55     0:00 to 1:55     detailed route 2,019 s, repair 2,571 s
source lane (8)       0:01 to 0:20     0:00 to 0:02
eco                   2:05 to 2:23     2:05 to 2:16     five stages, 688 s
signoff-base          2:05 to 2:50     2:05 to 2:35
signoff-eco           2:23 to 3:13     2:16 to 2:48
ECO lane (7)          2:23 to 3:30     2:16 to 2:52     views 10 min, power ratio and fault 15 min
signoff-grade         2:55 to 3:45     2:35 to 3:05     waited for signoff-base, not for the grade
grade lane (7)        2:55 to 4:05     1:55 to 2:32
whole make            4:05             3:05
====================  ===============  ===============  ===========================================

The plan took the grade's flow to yield about 45 minutes to release 1.1's detailed route and
repair. It yielded none that showed: the detailed routes of both ran side by side with the load
near 21 and took 2,241 and 2,019 s (grade-12: 3,232 and 2,143 s), and the repair stages, mostly
on one thread, did not compete. So the grade's GDS came an hour early, its lane ended before the
sign-off runs, and its sign-off run waited for release 1.1's. The sign-off runs took 30, 31 and 30
minutes, against 44 and 48 in grade-12, where the ECO's had not ended after 71. The make ended at
3 h 05 min, 85 minutes inside the 4 h 30 min aim.
