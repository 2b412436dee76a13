pair-02: release 1.2 with the pair mend repaired and signed off, and the grade's sign-off
=========================================================================================

Run pair-01 laid out both releases with the pair mend (``eco/rtl_pair_realign.patch``). The 90 MHz
grade reached GDS, but its sign-off run was stopped with drc unfinished, and the release 1.2 ECO
missed setup by 0.736 ns at the overlap macro's chip select with 153 cells added. This run repairs
the ECO's new cells, and signs off both databases.

What was run
------------

All in the project's checkout, with ``build/`` a link to the folder under ``/var/cache`` that held
pair-01's databases, by make targets and sign-off runs one at a time and not by one ``make
signoff``. Release 1.1's final database is pair-01's (md5 ``9e5e7010...``, the same as route-09's
and route-10's), and the grade's is pair-01's (``5cd93ca4...``); neither was built again.

==============================================  ===============  ==========================================
step                                            UTC              result
==============================================  ===============  ==========================================
grade sign-off (``--record -j 4``)              02:16 to 03:19   SIGNOFF PASS, beside the ECO's stages
ECO edit, route and repair, final               02:17 to 03:32   ECO slack pass, +0.208 ns and +0.036 ns
ECO sign-off (``--record -j 4``)                03:32 to 04:31   SIGNOFF PASS, beside the ECO's own checks
ECO's own checks (lane, ``nice 15``)            03:33 to 04:45   each passes, and fails on its fault
four-state run and pairing on the patched RTL   03:32 to 03:37   pass, and fail on their faults
==============================================  ===============  ==========================================

The ECO's route stage ran twice. The first run stopped in its repair step (the first try below), and
only the second, at commit 2d42540, is in the table.

The grade
---------

The grade's database is unchanged since pair-01. Its sign-off run (``signoff run
signoff/karisimbi_eq_90mhz.toml --record -j 4``, 3,779 s beside the ECO's route) ended::

    PASS  drc          3 of 3 items passed, 3314 s
    PASS  rtl          7 of 7 items passed, 3779 s
    SIGNOFF PASS karisimbi_eq_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.026 ns and hold +0.018 ns (``runs/signoff.csv``), 74,163 cells counted by sign-off's
synthesis and 176.33 mW of workload power. Its ``[frozen]`` table compared ports, pins, pin order
and outline with pair-01's ECO database, which this run then replaced. The ECO does not touch any
of the four (they are release 1.1's). After the new ECO database was written, ``signoff run
signoff/karisimbi_eq_90mhz.toml --only frozen`` (its own ``--out``) compared the grade with it and
passed 4 of 4 items.

The ECO's repair
----------------

Pair-01's record gives the cause of the ECO's miss: the copied gates keep the sizes that synthesis
gave them, and the long nets between the input stage and the overlap macro's chip select were
routed as they stood. The route stage (``flow/functional_eco_route.tcl``) now repairs the new cells
once they are routed. ``flow/eco_repair.py`` extracts the first route as sign-off extracts it, sets
dont_touch on every net that the edit did not make or reconnect, and on every start cell but the
SRAMs and those that such a net loads and that drive none, and runs ``repair_design``, ``repair_timing -setup`` (without pin swaps, gate
cloning or buffer removal, which would change start cells) and ``repair_timing -hold``. Only the
new cells are then legalized, with every start cell locked, and the nets of every new or resized
cell are routed again before the antenna rounds. The stage stops if a start cell changed. The
spares stage uses the same route script without the repair.

The extraction of the first route showed what the repair had to mend::

    ECO repair: before
    worst slack max 0.208
    u_overlap_buffer.u_overlap.u_sram/csb0    1.00   10.06   -9.06 (VIOLATED)
    eco_142023/Y                            1.00    7.54   -6.54 (VIOLATED)
    u_input_stage.sample_valid$_DFF_PN0_/D    1.00    1.50   -0.50 (VIOLATED)
    _142191_/Y                              1.00    1.30   -0.30 (VIOLATED)
    eco_142023/Y (max capacitance)          0.02    0.14   -0.12 (VIOLATED)

and the repair ended::

    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO repair: eco_142023 resized from sky130_fd_sc_hd__a311oi_1 to sky130_fd_sc_hd__a311oi_4
    ECO repair: 8 cells added, 5 new cells resized or moved, 28 nets to route again

Seven of the eight buffers (``buf_6``, ``buf_4`` and ``clkbuf_2``) carry the chip select along the
overlap macro's north edge and down its west side to ``csb0``, and one (``clkbuf_1``) splits a load
in the register file. The reroute left 2 nets over an antenna rule; one round put a ``buf_4`` beside
``csb0`` and 37 diodes, after which no net broke a rule.

Two tries of the repair failed before this one, on the database of the first route:

* With every start cell set dont_touch, ``repair_design`` stopped::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_overlap_buffer.u_overlap.u_sram/csb0' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net_63

  The resizer cannot buffer in front of a dont_touch load, so start cells that a free net loads,
  and the SRAMs, stay free.
* With all of those free, the repair upsized one start cell (``_092597_``, ``nor4_1`` to
  ``nor4_2``), which drives a free net as well, and the locked placement then overlapped
  (``DPL-0033``). A start cell that drives a free net is now held too, and the stage stops on any
  change to a start cell.

The scan change
---------------

Pair-01's ECO put the three new flops into one chain: the ``core_clk`` flop ``pair_open`` and the
two ``cfg_clk`` flops of ``lock_lost`` went together between two ``core_clk`` flops, since the edit
placed every new flop in the chain of the first one's leaf. The base's chains keep one clock each.
``flow/eco_netlist.py`` now groups the new flops by clock, and each group goes into a chain on its
own leaf::

    ECO: scan order on cfg_clk: axil_rdata\[0\]$_DFFE_PN0P_ -> u_regfile.locked_previous$_DFF_PN0_ -> u_regfile.lock_lost$_SDFF_PP0_ -> axil_rdata\[10\]$_DFFE_PN0P_
    ECO: scan order on clk_dp: ov_rd1_data\[13\]$_DFF_P_ -> u_input_stage.pair_open$_DFFE_PP0P_ -> ov_rd0_data\[17\]$_DFF_P_

The ``cfg_clk`` order is route-10's. The long scan wire from the input stage to the register file
went with it, which carried 18 of pair-01's diodes on ``pair_open``'s output.

The ECO
-------

.. image:: eco_cells.png
   :width: 640

The picture, drawn from this run's ECO database by ``flow/picture.tcl``, shows x 40 to 620 um and
y 860 to 1,320 um, with the overlap macro below. The new and repair cells are green: the ring
writer's and the FIFO's gates at the top right, and the chip select's buffers along the macro's
edges. The register file's cells lie outside the picture, at the north edge of the core.

==================================  ==========  =====================================================
ECO stage                           time        result
==================================  ==========  =====================================================
synthesis of the patched RTL        137 s       80,582 cells (pair-01's, not run again)
edit                                195 s       64 cells (3 flops), 141 nets to route again, 14 cells left without a load
route, repair, reroute, antenna     1,952 s     8 cells from the repair, 38 from one antenna round, no violation left
final                               331 s       setup +0.208 ns, hold +0.036 ns (flow's timing)
GDS                                 20 s
==================================  ==========  =====================================================

The edit's 14 cells without a load are start cells whose outputs the new cones replace. They stay
in place, since no start cell may move or be removed.

Frozen check and goals
----------------------

The ECO's sign-off run (``signoff run signoff/karisimbi_eq_eco.toml --record -j 4``, 3,501 s, at
commit 2d42540) ended::

    PASS  frozen       7 of 7 items passed, 556 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 231, with no bound
    SIGNOFF PASS karisimbi_eq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================  ==========  ===========  =====================
figure              route-10    pair-02      goal
==================  ==========  ===========  =====================
``cells_added``     25          73           at most 150
``cells_removed``   0           0            none allowed by frozen
``cells_resized``   0           0
``cells_moved``     0           0            0
``nets_rerouted``   105         231          recorded only
==================  ==========  ===========  =====================

Sign-off's ``cells_added`` leaves the 37 antenna diodes out: the 73 are the edit's 64, the repair's
8 and the buffer beside ``csb0``. Pair-01's record gave 153 cells against the goal, counting the 88
diodes and one buffer of its antenna rounds with its 64 cells, so that figure was not sign-off's. The stage took the wires off 141 nets
in the edit and 28 in the repair, and the router moved neighbouring wires to make room.

Before and after
----------------

Figures of route-10's sign-off of the ECO before the mend and of this run's, from their sign-off
runs (``runs/signoff.csv`` holds this run's). The worst paths of every mode and corner lie away from
the input stage, so no worst slack moved. Power is the sign-off's workload power with the SRAMs at
their stated 5 mW, an estimate.

===========================  ==============  ===============
figure                       route-10        pair-02
===========================  ==============  ===============
setup slack, func, ss (ns)   +0.208          +0.208
setup slack, func, tt (ns)   +4.002          +4.002
setup slack, func, ff (ns)   +4.674          +4.674
setup slack, shift, ss (ns)  +5.394          +5.394
setup slack, shift, tt (ns)  +7.475          +7.475
setup slack, shift, ff (ns)  +8.330          +8.330
hold slack, func, ss (ns)    +0.261          +0.261
hold slack, func, tt (ns)    +0.127          +0.127
hold slack, func, ff (ns)    +0.036          +0.036
hold slack, shift, ss (ns)   +0.317          +0.317
hold slack, shift, tt (ns)   +0.127          +0.127
hold slack, shift, ff (ns)   +0.036          +0.036
recovery, ss; removal, ff    +4.631, +0.070  +4.631, +0.070
synthesized cells            80,813          80,574
placed cells, filler aside   100,412         100,497
registers                    8,652           8,653
cell area (um2)              861,744         862,217
wire length (um)             4,241,098       4,245,340
vias                         705,478         705,924
power, workload (mW)         153.66          153.70
IR drop (mV)                 8.2             8.2
clock-pin slew, tt (ps)      138.7           138.7
timed endpoints              37,017          37,022
===========================  ==============  ===============

The synthesized count is sign-off's own synthesis of the patched RTL (the flow's gives 80,582, with
the SRAMs).

The ECO's own paths
-------------------

``scripts/eco_paths.tcl`` now reads the new cells, the changed inputs and the scan links from the
edit's and the repair's lists (``eco_plan.json``, ``eco_repair.json``). It was run after the sign-off
on that run's database, extracted parasitics and effective constraints, for func and shift at ss
and ff, and it stops with an error on the grade's sign-off folder, which lacks the ECO's cells
("expected the 72 cells of the edit and the repair, found 3").

==========================================================  =========  =========
path                                                        ss (ns)    ff (ns)
==========================================================  =========  =========
worst setup through the new cells, func (``seg_ready``)     +4.854     +10.501
``u_overlap.u_sram/csb0`` setup, func                       +7.378     +11.089
worst hold through the new cells (``lock_lost`` SCD)        +0.408     +0.065
scan link ``ov_rd1_data[13]`` to ``pair_open``, hold        +1.299     +0.371
scan link ``pair_open`` to ``ov_rd0_data[17]``, hold        +1.143     +0.323
==========================================================  =========  =========

The closest is the ``cfg_clk`` scan link from ``locked_previous`` to ``lock_lost``, as in route-10
(+0.052 ns at ff there). Shift gives the same hold figures at ff.

The ECO's own checks
--------------------

By the commands of make signoff's ECO lane, one at a time at ``nice 15`` beside the sign-off run:

==================  ==========================================================  ==========================================
check               result                                                      its fault
==================  ==========================================================  ==========================================
hand-off views      built and read back; Liberty port arcs within 0.000 ns of   
                    the block's own at ss and ff, 0.001 ns at tt
clock check         PASS: core insertion 3.397 ns at ss on the latest sink,     FAIL on core_clk skew 3.469 ns at ss
                    core skew 0.380 ns, with configuration 0.583 ns at ss,
                    clock slew 0.609 ns at ss
power ratio         PASS 2.26%                                                  FAIL, 70.71% of full load
scan flush          PASS, 18 chains, 8,653 flops, 663 shifts                    FAIL chain 16
==================  ==========================================================  ==========================================

``make xcheck`` and ``make rtl-pairing`` on the patched RTL passed (17,414 output samples checked,
0 unknown, 190 s with its build; 226 of 226 points proved), and each failed on its planted fault.

CI
--

``.ci/run`` in a clean clone of 6665e82, with ``build/`` a link to an empty folder, an empty HOME
and nothing else running, ended "ci: 18 passed, 0 failed in 1520 s". The grade's flow through global
placement, the longest step, took 1,226 s of it (630 and 914 s in grade-13's two idle runs), and
the grade's function checks beside it 572 s. Why global placement was slower this time was not
looked into.

Not run, or left open
---------------------

* No ``make signoff`` from a clean clone was run with the mend. Release 1.1's and the grade's
  databases are pair-01's, built by make in this checkout, and the ECO's is this run's.
* Release 1.3 (the spares) was not built on the new ECO database.
* The bench's ``reset_min`` at the grade's clocks with seeds 6 to 8, which are not in the sign-off
  list, still fails (pair-01's record). It was not run again.
