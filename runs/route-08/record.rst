route-08: make signoff from a clean checkout, the release run
==============================================================

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 9d5b25d, with ``build/`` a link to
an empty folder under ``/var/cache``. The run was stopped once its detailed route had ended, because
a trial of 9d5b25d's repair stage on route-07's detailed route (the same database) had ended with one
setup miss of 0.055 ns. The checkout was then moved to commit 33c500a, which adds the repair stage's
timing rounds (cf5e5f8) and drops two rows of the pending list, and the same command went on from
the repair stage. The stamps of synthesis to detailed routing are the same under both commits, so
every stage ran once, by make, from an empty build folder, but not in one make invocation. The
detailed route is the same to the bit as route-06's and route-07's (md5
``aa42f0e5290ad817205701ab9c5b9b5e``), and a trial of cf5e5f8's repair stage (the scripts of
33c500a) on route-07's detailed route gave the same final database as this run (md5
``9e5e701097c63ee8553a7efbceb25432``).

Stages
------

==================================  ==========  ==============================================
stage                               time        result
==================================  ==========  ==============================================
synthesis                           81 s        80,647 cells
global placement                    692 s
clock tree and its hold repair      211 + 164 s
global route and repair             888 s       no overflow; setup -0.110 ns (TNS -0.346), hold +0.061 ns; no antenna violation left
detailed route                      2,726 s     no violation left at iteration 16; 89 nets over an antenna rule
repair on extracted parasitics      4,013 s     two timing rounds, three antenna rounds (below)
final, GDS                          171 + 12 s  setup +0.208 ns at ss, hold +0.036 ns at ff on the flow's extraction
==================================  ==========  ==============================================

Repair stage
------------

Route-06 ended with one SRAM read pin over its load and 13 nets over the antenna rule, ten of them at
SRAM inputs. The repair stage now puts a ``buf_4`` beside such pins (commits d8df6ba and 9d5b25d,
described under "SRAM pins after routing" in Floorplan and clocking): 15 SRAM inputs and ``u_engine.u_bank1.u_sram/dout1[20]`` on
the detailed route, and two more inputs in each of the first two antenna rounds, since the reroute of
the repaired nets gives other inputs new met3 and met4 runs. Its first timing round then lost
0.208 ns once its edits were routed (route-06's gained 0.033 ns), on the wire-buffer chain from
``u_engine.u_error_loader.head[0]`` to bank 0, so a second round now follows a routed miss (commit
cf5e5f8).

===========================================  =======================  =======================
step                                         route-06                 route-08
===========================================  =======================  =======================
setup at ss before the repair                -0.263 ns                -0.263 ns
timing round 1: estimate, then routed        +0.181, +0.214 ns        +0.151, -0.057 ns
timing round 2: estimate, then routed        not run                  +0.237, +0.207 ns
nets over an antenna rule before each round  90, 23 (13 left)         82, 15, 4 (0 left)
buffers beside SRAM pins                     none                     20 (19 inputs, one output)
diodes placed in the rounds                  573, 248                 466, 150, 63
setup and hold at ss and ff, final stage     +0.201, +0.034 ns        +0.208, +0.036 ns
===========================================  =======================  =======================

The slack through the 20 buffers on the final stage's extraction at ss is +3.936 ns at worst, on the
read of ``dout1[20]``, and +8.607 ns at worst through an input buffer (estimates, since those paths
rest on the SRAMs' typical view). The stage took 67 minutes beside another run's repair stage and
sign-off.

.. image:: layout.png
   :width: 640

The picture is of the final database, signal wires on met1 to met4 over the eight SRAMs (made with
``flow/picture.tcl``, ``PICTURE_CHECKPOINT=final PICTURE_STYLE=routing PICTURE_WIDTH=1000``).

Sign-off
--------

The release run's sign-off step, ``signoff run signoff/karisimbi_eq.toml --release -j 4`` (about an
hour), ended::

    SIGNOFF FAIL karisimbi_eq (not signed off): 28 passed; failed: rtl, routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars the open rtl row fails. The routing check failed on the machine, not on the
layout: its rule check was killed for memory (``openroad exited with -9``, and the kernel's log
names two OpenROAD processes of 8.6 and 9.8 GB killed out of memory), while two other sign-off runs
shared the 47 GB. The same database was signed off once more without the release bars and with
``--record`` (``--out build/signoff_closure``, beside it), which passed routing::

    SIGNOFF OPEN karisimbi_eq (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The release sign-off step was then run again alone on the same database (``signoff run
signoff/karisimbi_eq.toml --release -j 3 --out build/signoff_release``, 50 minutes, beside the
views and own checks), and ended::

    SIGNOFF FAIL karisimbi_eq (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

==========================  ==============  ==============  ==============
figure                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +0.208 ns       +4.002 ns       +4.674 ns
setup, shift                +5.394 ns       +7.475 ns       +8.330 ns
hold, func                  +0.261 ns       +0.127 ns       +0.036 ns
hold, shift                 +0.317 ns       +0.127 ns       +0.036 ns
recovery, func              +4.631 ns       +7.397 ns       +8.249 ns
removal, func               +0.261 ns       +0.129 ns       +0.070 ns
clock-pin slew              not judged      138.7 ps        not judged
worst SRAM pin load         23.93 fF        22.84 fF        20.58 fF
==========================  ==============  ==============  ==============

Antenna: no net over the rule (route-06: 13). Electrical: no pin over its slew, capacitance or fanout
limit, the worst slew 0.789 ns at ``u_bin_unit.u_coef_re.u_sram/addr1[3]`` at ss. DRC 0, LVS pass
(SRAMs as black boxes), router violations 0. IR drop 0.45% (8.2 mV) at 153.7 mW, an estimate since
the SRAMs' power rests on their typical view. 100,387 placed cells, 50.0% utilization. The rtl
check gives the same 192 registers as route-06.

Views and own checks
--------------------

``make views`` built the GDS, DEF, LEF, Liberty at ss, tt and ff, the netlists, SPEF and SDC from the
final database and read each back. The Liberty port arcs lie within 0.000 ns of the block's own port
timing at ss and ff and 0.001 ns at tt, over 54 arcs. The own checks, each also run on its planted
fault, which it failed:

========================  ========================================================================
check                     result
========================  ========================================================================
``make clock-check``      PASS: core insertion 3.397 ns at ss (mean 3.208), skew 0.380 / 0.244 / 0.203 ns at ss / tt / ff, with ``cfg_clk`` 0.582 / 0.291 / 0.203 ns
``make power-ratio``      PASS 2.26% (fault: 70.71%)
``make scan-flush``       PASS 18 chains, 8,650 flops, 662 shifts (fault: chain 16)
``make xcheck``           PASS (fault: ``sym_valid`` unknown at 107 ns)
``make rtl-pairing``      PASS 226 of 226 points (fault: 4 points unproven)
========================  ========================================================================

Sign-off with the queue listed as moved
---------------------------------------

The rtl check paired the half-copy queue's bits by name, although synthesis drops the queue's
constant lanes and renumbers the other bits (``tests/equiv/README.rst``). Commit 81d7117 lists the
queue under ``[[retimed]]`` in the sign-off configuration and empties the pending list. On this
run's final database, ``signoff run signoff/karisimbi_eq.toml --only rtl`` then passed 7 of 7 items:
8,624 of 8,963 registers proved, 339 points (the twiddle half products and ten DFE step-word bits)
on 64 random runs of 20,000 cycles with no difference. The same check without the setting, run again
by signoff 1.6d, still reports the 192 registers. With the fault of ``make rtl-pairing-fault`` (ring
bit 0 inverted into the queue) applied to ``rtl/``, the check with the setting fails in its random
runs (``u_engine.u_bank0..3.rw_wdata[4]`` differ in cycle 764), so the setting does not hide a fault
in the queue. The whole sign-off run with this configuration (``-j 3``, 38 minutes, beside another
run's flow) ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not done
-----------------

* The run was not one make invocation (above).
* Its own sign-off step used the configuration of 33c500a, with the rtl row open, so the release
  step did not pass. The SIGNOFF PASS above comes from a later configuration on the same database.
