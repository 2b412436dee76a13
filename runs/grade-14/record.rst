grade-14: the release run of release 2.0
========================================

What was run
------------

``make signoff`` of commit f371197 in a fresh clone placed beside the project's checkout, so that
the lock check ran, with ``build/`` a link to an emptied folder under ``/var/cache``, in the
environment that CI uses (``env -i`` with PATH, PDK_ROOT, PYTHON_EXE, FLOW_HOME and HOME only).
It ran from 19:04:30 to 21:45:09 UTC and exited 0 after 2 h 40 min 39 s, with nothing else
running on the machine and no CI run beside it. Its plan, with the expected times, is
:doc:`grade-14's plan <plan>`. After the make, in the same clone, the grade's database was
signed off once more with the release bars, and the two planted testbench faults and their control
were run (sections below). The commits after f371197 add this record, the grade's figures in
``runs/signoff.csv`` and documents, and change no input of a stage or a check.

.. image:: layout.png
   :width: 600

The picture is the grade's ``final.odb`` of this run, drawn by ``flow/picture.tcl``
(``PICTURE_CHECKPOINT=final``, width 1000). It is byte for byte the picture of run grade-12, since
the database is grade-12's to the bit.

Verdicts
--------

All 29 steps passed (``release: step ... passed`` for each, exit status 0 in every
``build/release/STEP.rc``). The three sign-off runs ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS karisimbi_eq_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS karisimbi_eq_90mhz: 31 passed; not applicable: rebuilt, levels, faults

In each, ``lock`` passed ("0 of 2 locked files are missing or changed"; the lock holds the two
limits files), and the record check passed 17 of 17 items. The gate-level check passed 24 of 24
items in each configuration, every run from random starts 1, 2 and 3 and from all ones, on the
synthesized and on the final netlist.

The grade's database with the release bars (``signoff run signoff/karisimbi_eq_90mhz.toml
--release -j 4``, its own ``--out``, in the same clone, after the make), and beside it a run of the
same configuration with ``--record`` (its own ``--out``), which wrote the grade's figures of this
run into ``runs/signoff.csv``. A first attempt that gave both flags to one run stopped at once
with "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own", so they ran as two. The release run ran from 22:00 to 22:28 UTC beside the ``--record`` run, with nothing else running. Its
report has ``release: true``, nothing not run, ``lock`` passed 2 of 2 and gatesim 24 of 24, and it
ended::

    SIGNOFF PASS karisimbi_eq_90mhz: 31 passed; not applicable: rebuilt, levels, faults

The ``--record`` run ended ``SIGNOFF PASS karisimbi_eq_90mhz: 30 passed; not applicable: rebuilt,
levels, faults, record``, with the same figures. Its rows replace those of run grade-10's
database in ``runs/signoff.csv``: setup 0.016263 ns (was 0.03779), hold 0.048533 ns (0.048219),
power 176.974 mW (176.975), cell area 893,772 um2 (893,641), wire length 3.81951e+06 um
(3.81844e+06). The ECO's and release 1.1's rows did not change.

Databases
---------

md5 of the databases written by this run, each equal to its grade-12 counterpart:

=======================================  ====================================
database                                 md5
=======================================  ====================================
release 1.1 ``7_cts.odb``                ``f7fecf32bc6bc7e24373f6ac8a1c873b``
release 1.1 ``8_global_route.odb``       ``04fd31ee3ce60539d48130155fa498e4``
release 1.1 ``9_detail_route.odb``       ``aa42f0e5290ad817205701ab9c5b9b5e``
release 1.1 ``final.odb``                ``9e5e701097c63ee8553a7efbceb25432``
ECO ``final.odb``                        ``65f260ee828aa0e2809ce9610c154b07``
grade ``7_cts.odb``                      ``594356fe3d3b2d2ffaebd79573da22f2``
grade ``9_detail_route.odb``             ``8f186481a00154b3a59312dfe18a8ad9``
grade ``final.odb``                      ``8b47ef821539bc86053b3d9946fc5abc``
=======================================  ====================================

The grade's ``8_global_route.odb`` (``84f477c994e862e06c7d5b8c63f29478``) has no grade-12
figure to compare with, since that run's record gives none.

Planned and actual times
------------------------

Hours and minutes from the make's start, from ``build/release/timeline.txt``. The first estimate
was written from grade-12's and route-10's stage times; the revised one from the rehearsal of run
grade-13:

====================  ============  ============  ============  ======================================
step                  first plan    revised       actual        note
====================  ============  ============  ============  ======================================
sources               0:00 to 0:01  0:00 to 0:00  0:00 to 0:00
base-flow             0:01 to 2:05  0:00 to 2:05  0:00 to 1:47  global placement 597 s, detailed
                                                                route 1,956 s, repair 2,764 s
grade-flow            0:01 to 2:55  0:00 to 1:55  0:00 to 1:38  global placement 623 s, detailed
                                                                route 1,797 s, repair 2,331 s
source lane (8)       0:01 to 0:20  0:00 to 0:03  0:00 to 0:03
eco                   2:05 to 2:23  2:05 to 2:17  1:47 to 1:58  five stages, 646 s
signoff-base          2:05 to 2:50  2:05 to 2:35  1:47 to 2:14  27 minutes
signoff-eco           2:23 to 3:13  2:17 to 2:48  1:58 to 2:27  30 minutes
ECO lane (7)          2:23 to 3:30  2:17 to 2:53  1:58 to 2:34  views 10 min, power ratio and fault
                                                                15 min
signoff-grade         2:55 to 3:45  2:35 to 3:06  2:14 to 2:41  27 minutes, after signoff-base
grade lane (7)        2:55 to 4:05  1:55 to 2:33  1:38 to 2:14
whole make            4:05          3:06          2:41
====================  ============  ============  ============  ======================================

The order was the revised plan's: the grade's flow ended first, its lane ran beside release 1.1's
repair and sign-off run, and the grade's sign-off run waited for release 1.1's, which is the
longest path. Every step was about 15% faster than in the rehearsal (global placement 597 s
against 828 s, release 1.1's detailed route 1,956 s against 2,241 s, its repair 2,764 s against
3,068 s), the same spread as between the two idle CI runs of run grade-13 (1,139 s and 806 s). The
machine is a virtual one, nothing else ran, and the databases are the same to the bit, so the
spread lies in the host; its cause was not found. The make ended 1 h 49 min inside the 4 h 30 min
aim.

The testbench under this run
----------------------------

The testbench is that of commit d53ac13 (run grade-13's record), with the stop-acknowledge check
and four other checks mended so that no flag or counter carries power-up state, or state from
before a reset, into a judgement after it:

=================================  ===========================================================
check                              change
=================================  ===========================================================
stop acknowledge                   Events count only once the power-up core reset has ended;
                                   a fall of ``core_rst_n`` clears the ``stop_acked`` flag.
ports after release                The resets' values at time zero open no release window.
stream ports in a core reset       The edge counts into a core reset are zeroed when
                                   ``core_rst_n`` falls.
symbol held                        A fall of ``core_rst_n`` zeroes the FEC edge count after a
                                   core reset; a fall of ``fec_rst_n`` clears the held symbol.
AXI4-Lite responses                A fall of ``cfg_rst_n`` clears the held responses and the
                                   open read and write counts.
=================================  ===========================================================

The planted faults were run again in this run's clone after the make (``make grade-bench-control
grade-stop-ack-early grade-stop-ack-late``, exit 0):

=============================  =====================================================================
make target                    result
=============================  =====================================================================
``grade-bench-control``        ``BENCH FAULT PASS as it stands``: the unchanged RTL passes
``grade-stop-ack-early``       ``BENCH FAULT PASS stop_ack_early``: caught, "pm_stop_ack fell on core
                               edge 3 after the request fell at 79782.382 ns", 2 failure lines
``grade-stop-ack-late``        ``BENCH FAULT PASS stop_ack_late``: caught, "pm_stop_ack still high on
                               core edge 5 after the request fell", 2 failure lines
=============================  =====================================================================

Coverage and mutants
--------------------

From each sign-off run's report, with the fixed testbench. Each equals the configuration's figures
in run grade-13, before and after the fix:

=============  ====================  ===================  ========  ========
configuration  lines                 branches             mutants   control
=============  ====================  ===================  ========  ========
release 1.1    99.861% (1440/1442)   99.268% (678/683)    28 of 30  19 of 20
ECO            99.862% (1451/1453)   99.273% (683/688)    28 of 30  19 of 20
grade          99.866% (1488/1490)   99.276% (686/691)    28 of 30  19 of 20
=============  ====================  ===================  ========  ========

The survivors are the same three in each configuration: the half copy's word count
(``keq_half_copy.sv`` line 49), a DFE gradient code without reset (``keq_dfe.sv`` line 215) and
``slots_done == 2'd0`` stuck at 1 (``keq_slot_control.sv`` line 76), listed in ``tb/README.rst``.
Each bench passed with ``block_cycles`` 775.

The grade's slack
-----------------

Worst slack in ns from the grade's sign-off run in the make (``slack`` check, figures as its
report gives them), per mode and corner; all are positive. Hold is given with removal beside it,
since in func the worst of the two at ss is removal (earlier records give the lower of the two as
hold):

=====  ===================  ========  ========  ========  ========
mode   corner               setup     hold      removal   recovery
=====  ===================  ========  ========  ========  ========
func   ss_100C_1v60         0.016263  0.34214   0.29618   4.9705
func   tt_025C_1v80         2.5096    0.11931   0.14715   7.2771
func   ff_n40C_1v95         3.3095    0.048533  0.08698   8.2048
shift  ss_100C_1v60         5.1973    0.34214
shift  tt_025C_1v80         7.4453    0.11931
shift  ff_n40C_1v95         8.3031    0.048533
=====  ===================  ========  ========  ========  ========

The worst func setup path at ss runs from ``u_engine.u_error_loader.head[0]`` to
``u_engine.u_bank0.rw_wdata[31]`` (+0.016263 ns); the worst hold at every corner is
``fe_tdata[11]`` into the input FIFO (+0.048533 ns at ff). Output setup at func ss is +2.7246 ns and
output hold +0.22422 ns at ff. The sign-off figures: 74,192 synthesized cells, 37,245 timed
endpoints, power 176.97 mW, ``block_cycles`` 775, period 11.111 ns.

Own checks
----------

The make ran every own check on the ECO's database and on the grade's, and on the patched sources
of both, each beside its planted fault:

=========================  ==========================================  ==========================================
check                      ECO                                         grade
=========================  ==========================================  ==========================================
four-state run             XCHECK PASS                                 XCHECK PASS
its fault                  sym_valid between edges is x at 107 ns      sym_valid between edges is x at 107 ns
RTL pairing                226 of 226 points proved                    226 of 226 points proved
its fault                  4 of 226 points unproven                    4 of 226 points unproven
hand-off views             read back within 0.001 ns, 54 arcs          read back within 0.001 ns, 56 arcs
clock check                PASS (core with cfg skew 0.583 / 0.291 /    PASS (core with cfg skew 0.635 / 0.385 /
                           0.203 ns at ss / tt / ff)                   0.280 ns at ss / tt / ff)
its fault                  core_clk skew 3.469 ns at ss                core_clk skew 3.707 ns at ss
power ratio                2.26% (limit 15%)                           2.04% (limit 15%)
its fault                  70.71%                                      68.11%
scan flush                 18 chains, 8,652 flops, 662 shifts          18 chains, 8,724 flops, 666 shifts
its fault                  chain 16                                    chain 16
=========================  ==========================================  ==========================================

Each check passed, and each failed on its fault with the expected text.

Seen and left alone
-------------------

- The grade's func setup margin at ss is +0.016 ns, as in grade-12; the database is the same.
- The four latent testbench faults of run grade-13 were mended on reasoning only; no run is known
  to have reached them.
- The planted faults run one test (``stop_fec``) at the grade's clocks, with the kit's SRAM models
  and the four-state run's clock-gate model, not the sign-off's models.
- The step times were 15% shorter than in the rehearsal on the same inputs; the times in the
  plan's revised table stand as the expected ones on a slower host.

CI after the record
-------------------

A clean clone of d8f20e6 (this record and the README), with ``build/`` an empty folder under
``/var/cache``, an empty HOME and nothing else running, ran ``.ci/run`` in ``env -i`` as above.
It exited 0 after 831 s, ending ``ci: 17 passed, 0 failed in 830 s``, beside the 1,139 s and
806 s of run grade-13's two idle runs.
