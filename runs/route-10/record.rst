route-10: release 1.1 rebuilt and the release 1.2 ECO, in one make signoff
===========================================================================

What was run
------------

``make signoff`` in a fresh clone of commit 21bb26f, with ``build/`` a link to an empty folder
under ``/var/cache``, from 20:38 to 23:51 UTC (3 h 13 min) in one make invocation, which exited 0. It
built release 1.1 from the frozen RTL (ad764db) with the flow scripts of 33c500a and signed it off,
made the release 1.2 ECO on that database beside the sign-off run, and then signed off the ECO's
database beside its hand-off views and the own checks. Two earlier
starts of the same command were stopped, each once a sign-off of the ECO's development database
showed a fault of the configuration: one at commit 3ef047f after 8 minutes, in global placement
(the frozen table's filler entry, below), and one at commit c7b9d09 after 28 minutes, in the global
route (no row of the ECO in ``runs/signoff.csv``). A third start, at commit 21bb26f, ended in its
detailed route when the machine it ran on was shut down; this run was made on a fresh machine. None
of the three is recorded beyond this line.

Release 1.1 rebuilt
-------------------

==================================  ==========  ==============================================
stage                               time        result
==================================  ==========  ==============================================
synthesis                           70 s        80,647 cells
scan, floorplan, power grid         15 s        scan 4 s, floorplan 2 s, power grid 9 s
global placement                    666 s
detailed placement                  28 s
clock tree and its hold repair      201 + 98 s
global route and repair             594 s       no overflow
detailed route                      2,041 s     no violation left; 89 nets over an antenna rule
repair on extracted parasitics      2,972 s     two timing rounds (-0.057, then +0.207 ns routed), antenna 82, 15, 4, 0 nets
final, GDS                          196 + 12 s  base GDS at 22:32 UTC
sign-off (make's step, ``-j 4``)    30 min      SIGNOFF PASS, 22:33 to 23:03 UTC
==================================  ==========  ==============================================

A CI run (``.ci/run`` on a clean clone of 21bb26f, at low priority) ran beside the flow from 20:38
to 20:58 UTC, during synthesis and global placement. The detailed route and the repair stage ran on
an otherwise idle machine, and the ECO stages beside the base's sign-off run.

The databases of release 1.1 are the same to the bit as route-09's: md5 of ``7_cts.odb``
(``f7fecf32bc6bc7e24373f6ac8a1c873b``), ``8_global_route.odb``
(``04fd31ee3ce60539d48130155fa498e4``), ``9_detail_route.odb``
(``aa42f0e5290ad817205701ab9c5b9b5e``) and ``final.odb`` (``9e5e701097c63ee8553a7efbceb25432``).

Make's sign-off step of release 1.1 (``signoff run signoff/karisimbi_eq.toml -j 4``) ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with route-09's figures: the record check compared them with ``runs/signoff.csv`` and passed 17 of
17 items, and the slack of every mode and corner is route-09's to the picosecond (table below).

The ECO
-------

The change adds ``lock_lost`` to STATUS (bit 3). In the RTL it is two flops in the register file
(the synchronized ``locked`` of the previous ``cfg_clk`` edge, and the sticky bit) and a few gates.
The patched RTL synthesizes to 80,813 cells against 80,647, but only the cones that the change
reaches are copied into the database.

``flow/eco_netlist.py`` finds those cones by function, not by name. It simulates both synthesized
netlists on the same 16,384 random patterns, with every register output, SRAM output and input
port given the same random word in both, and compares the word at each register input. Two inputs
differ (``axil_rdata[3]`` and ``axil_bresp[1]``, the read multiplexer and the write response) and
two registers are new. Their cones are copied gate by gate from the new netlist. A net of a cone
whose word the old netlist also computes is taken from the database through the old netlist's
driver of that net, so only 23 gates are new. Nets whose word is almost constant (under 2% ones or
zeros) are never taken over, since a different function could match them by chance. The equiv
check of sign-off proves the result, register by register, against the synthesized release 1.2 RTL.

::

    ECO: old netlist 80655 cells, new netlist 80821 cells
    ECO: 2 changed register inputs, 2 new registers
    ECO: changed input axil_bresp\[1\]$_DFFE_PN0P_/D
    ECO: changed input axil_rdata\[3\]$_DFFE_PN0P_/D
    ECO: new register u_regfile.lock_lost$_SDFF_PP0_ (sky130_fd_sc_hd__dfxtp_1)
    ECO: new register u_regfile.locked_previous$_DFF_PN0_ (sky130_fd_sc_hd__dfrtp_1)
    ECO: new cells legalized, at most 7.7 um from their starting places
    ECO: u_regfile.lock_lost$_SDFF_PP0_ clocked from leaf clkbuf_4_9__f_cfg_clk_part3_net, driver 15.9 um away
    ECO: u_regfile.locked_previous$_DFF_PN0_ clocked from leaf clkbuf_4_4__f_cfg_clk_part1_net, driver 27.0 um away
    ECO: scan order axil_rdata\[0\]$_DFFE_PN0P_ -> u_regfile.locked_previous$_DFF_PN0_ -> u_regfile.lock_lost$_SDFF_PP0_ -> axil_rdata\[10\]$_DFFE_PN0P_
    ECO: 25 cells added (2 registers), 25 nets added, 60 nets to route again, 2 cells left without a load

The log's cell counts include the eight SRAMs. It names the flops that synthesis chose; the stage
places their scan twins (``sdfxtp_1`` for ``lock_lost``, ``sdfrbp_1`` for ``locked_previous``), as
the base's scan stage does, and the final netlist holds those.

The new cells start at the mean place of the cells they connect to and are legalized with every
other cell locked and the filler taken out; none moved more than 7.7 um from its start. Each new
flop hangs on the nearest leaf of the ``cfg_clk`` tree that already clocks register-file flops,
and both go into the ``cfg_clk`` scan chain between ``axil_rdata[0]`` and ``axil_rdata[10]``, with
that chain's scan enable. The 60 nets whose pins changed lost their wires, the incremental global
route gave them guides, and a detailed route in a session of its own routed them with no violation
left after four iterations. No net broke an antenna rule, so no antenna round ran. The final stage
put the filler back, extracted the wires and timed both corners before sign-off. The old
next-state gates of ``axil_rdata[3]`` and ``axil_bresp[1]`` now drive nothing. They stay in place,
since no start cell may move or be removed.

.. image:: eco_cells.png
   :width: 640

The picture, drawn from route-10's ECO database by ``flow/picture.tcl``, shows 100 x 60 um at the
north edge of the core, above the register file (x 1,310 to 1,410 um, y 1,895 to 1,955 um). The 25
new cells are green; the two long ones are the flops.

==================================  ==========  ==============================================
ECO stage                           time        result
==================================  ==========  ==============================================
synthesis of the patched RTL        64 s        80,813 cells
edit (``make eco-edit``)            104 s       25 cells added, 60 nets to route again
route (``make eco-route``)          333 s       violations 242, 140, 144, 0 in four iterations; no antenna violation
final (``make eco-final``)          209 s       worst slack +0.208 ns setup, +0.036 ns hold (flow's timing)
GDS                                 13 s
==================================  ==========  ==============================================

The ECO stages ran beside the sign-off run of release 1.1 and ended at 22:45 UTC, 12 minutes after
the base's GDS.

Frozen check and goals
----------------------

The sign-off run of the ECO compared its final database with release 1.1's final database
(``[frozen]`` with ``start = build/flow/final.odb``), on ports, pins, pin order, outline, placement
and clock tree. All passed, with the two new flops as the only allowed change of the clock tree.
The goals on its figures:

==================  ======  =====================
figure              result  goal
==================  ======  =====================
``cells_added``     25      at most 150
``cells_removed``   0       none allowed by frozen
``cells_resized``   0
``cells_moved``     0       0
``nets_rerouted``   105     recorded only
==================  ======  =====================

The script took the wires off 60 nets (the 25 new ones, the nets whose loads changed, the two
``cfg_clk`` leaves and the scan links). The frozen check counts 105 rerouted nets, since the router
also moved wires of neighbouring nets to make room.

Before and after
----------------

Figures of the two sign-off runs of route-10: release 1.1's final database and the ECO's. The
worst paths of every mode and corner lie away from the register file, so no worst slack moved.
Power is the sign-off's workload power with the SRAMs at their stated 5 mW, an estimate.

===========================  ===========  ===========
figure                       release 1.1  release 1.2
===========================  ===========  ===========
setup slack, func, ss (ns)   +0.208       +0.208
setup slack, func, tt (ns)   +4.002       +4.002
setup slack, func, ff (ns)   +4.674       +4.674
setup slack, shift, ss (ns)  +5.394       +5.394
setup slack, shift, tt (ns)  +7.475       +7.475
setup slack, shift, ff (ns)  +8.330       +8.330
hold slack, func, ss (ns)    +0.261       +0.261
hold slack, func, tt (ns)    +0.127       +0.127
hold slack, func, ff (ns)    +0.036       +0.036
hold slack, shift, ss (ns)   +0.317       +0.317
hold slack, shift, tt (ns)   +0.127       +0.127
hold slack, shift, ff (ns)   +0.036       +0.036
synthesized cells            80,647       80,813
placed cells, filler aside   100,387      100,412
registers                    8,650        8,652
cell area (um2)              861,548      861,744
wire length (um)             4,239,814    4,241,098
vias                         705,116      705,478
power, workload (mW)         153.65       153.66
IR drop (mV)                 8.2          8.2
clock-pin slew, tt (ps)      138.7        138.7
timed endpoints              37,008       37,017
===========================  ===========  ===========

The ECO's own paths were timed after the run by ``scripts/eco_paths.tcl`` (OpenROAD's timer, two
threads) on route-10's ECO database as its sign-off run saw it, with that run's extracted
parasitics and effective constraints, for func and shift at ss and ff: ``report_checks`` through
the new cells, to the inputs of the new and changed flops, and from ``locked_previous`` to
``lock_lost``. Through the new cells the worst setup slack is +11.318 ns in func at ss, on the new
read path into ``axil_rdata[3]`` (+19.252 ns in shift), and the worst hold slack into a functional
input +0.218 ns at ff, at ``lock_lost``'s D pin. The new scan link from ``locked_previous`` to
``lock_lost`` (the SCD pin) has +0.052 ns of hold at ff and +0.368 ns at ss in both modes, the
closest of the ECO's paths, since the two flops are on different ``cfg_clk`` leaves. The script
stops with an error on release 1.1's database, which lacks the 25 cells. No repair round was
needed.

Sign-off of the ECO
-------------------

Make's sign-off step of the ECO (``signoff run signoff/karisimbi_eq_eco.toml -j 4``, 23:03 to 23:37
UTC, beside the views and own checks) ended::

    SIGNOFF PASS karisimbi_eq_eco: 31 passed; not applicable: rebuilt, levels, faults

After the run, the same ECO database was signed off once more with the release bars (``signoff run
signoff/karisimbi_eq_eco.toml --release -j 4``, its own ``--out``, in route-10's clone, 23:52 to
00:29 UTC, beside the rebuild of release 1.1's views for the comparison in
``doc/integration.rst``). Its report has ``release: true`` and it ended::

    SIGNOFF PASS karisimbi_eq_eco: 31 passed; not applicable: rebuilt, levels, faults

Against release 1.1's run, make's step adds two passing checks: ``frozen`` (7 of 7 items) and
``goals`` on the frozen figures (5 of 5). The record check compared the figures with the ECO's row
in ``runs/signoff.csv`` (written by a run with ``--record`` on the ECO's development database, which
was built by the same commands) and passed 17 of 17 items. The ECO's final database has md5 ``65f260ee828aa0e2809ce9610c154b07``. Its bench ran the 12 runs of the
patched copy on the RTL, the synthesized netlist and the final netlist, with 99.86% of lines and
99.27% of branches covered. Mutation caught 28 of 30 mutants and 19 of 20 in control logic, and the
three survivors are release 1.1's, listed in ``tb/README.rst``. One mutant of the draw fell in the new
logic (``write_fire`` stuck at 1 in the term that clears ``lock_lost``), and ``test=axil`` caught it.

The whole ECO database, routing layers shown (drawn like the zoomed picture); the new cells are
too small to see at this scale:

.. image:: layout.png
   :width: 640

The hand-off views were written from the ECO's database (``make views FLOW_OUT=build/eco``) and
each was read back. The Liberty port arcs lie within 0.000 ns of the block's own port timing at ss
and ff and 0.001 ns at tt, over 54 arcs. The own checks ran on the ECO's database and on their
planted faults:

========================  ========================================================================
check                     result
========================  ========================================================================
``make clock-check``      PASS: core insertion 3.397 / 1.933 / 1.312 ns at ss / tt / ff (mean 3.208 at ss), skew 0.380 / 0.244 / 0.203 ns, with ``cfg_clk`` 0.583 / 0.291 / 0.203 ns; ``cfg_clk`` 169 sinks (fault: one flop behind four delay cells, core skew 3.469 ns at ss)
``make power-ratio``      PASS 2.26% (fault: 70.71%)
``make scan-flush``       PASS 18 chains, 8,652 flops, 662 shifts, on the ECO's netlist (fault: chain 16)
``make xcheck``           PASS on the patched RTL (fault: ``sym_valid`` unknown at 107 ns)
``make rtl-pairing``      PASS 226 of 226 points, on the patched RTL (fault: 4 points unproven)
========================  ========================================================================

What failed along the way
-------------------------

* The first way of finding the changed registers compared structural signatures (each net's driver
  cell and its inputs' signatures) of the two synthesized netlists. ABC maps the whole flat design at
  once, and the small change moved its mapping far away: 4,886 register inputs, in the FFT engine,
  the DFE and the FIFOs, came out different. Signatures from random simulation found the two that
  differ in function.
* The first placement of the new cells failed (DPL-0036 on all 25). The script had locked every
  placed cell, the filler included, before ``remove_fillers``, which then left the filler in place.
  The filler is now taken out first.
* A first ``make eco-gds`` stopped after its detailed route had converged, on ODB-0269: the route
  script writes its marker file under ``reports/``, which the ECO folder lacked.
* ``make -n signoff``, meant as a dry run, ran the sign-off recipe, because make executes every
  line that holds ``$(MAKE)`` even under ``-n``. It was stopped after 20 minutes.
* The first sign-off of the ECO's database failed its frozen check on one item: the ``[frozen]``
  table listed ``FILLER_*`` under ``except``, and the check reported that the pattern matched no
  change. The filler did change around the new cells (37 filler cells of release 1.1 are gone, 13
  are new and 9 changed size, counted by a short odb script on the two final databases), so the
  frozen check evidently leaves filler out of its comparison. The entry was removed. The record check
  failed too, as ``runs/signoff.csv`` had no row for ``karisimbi_eq_eco``. A sign-off run with
  ``--record`` on that database wrote it, and it is committed.
* Route-10's log showed that the last line of ``make eco-gds``, which should fail on an error in
  the GDS stage's log, read ``build/eco/logs/eco_5_gds.log``. The stage writes its log under
  ``build/flow/logs``, so grep found no file and the negated command passed without reading
  anything. The log of route-10 holds no error (read by hand after the run). The line now reads
  the right file and first requires it to exist and not be empty (commit 47037b7, after route-10).
  The two lines were run by hand on a missing log, on a log with ``ERROR`` and on a clean log, and
  failed, failed and passed.

What was not done
-----------------

* The ECO stage was written for this change and has run on it alone. It stops where a change
  reaches an output port's cone directly, removes a register, or leaves a register of the new
  netlist with no scan master known from the old one, and it has not been tried on such changes.
* Two cells of release 1.1 now drive nothing (the old next-state gates of ``axil_rdata[3]`` and
  ``axil_bresp[1]``). They are kept, because no start cell may move or be removed, and sign-off's
  structure check passes with them.
* The new flops' clock leaves were chosen by distance only. The clock check of the ECO's database
  shows ``cfg_clk`` with 169 sinks against 167 and the same skew, and the skew between ``core_clk``
  and ``cfg_clk`` flops 0.583 ns at ss against 0.582.
* The GDS stage of release 1.1 (``flow/flow.mk``) ends with the same negated grep on its log. That
  log is the one its own recipe has just written, so it exists, but a missing log would pass there
  too. It is left as it is, since the base flow stays frozen for release 1.1.
* The bench times ``lock_lost`` to the edge only for falls caused by a core reset (``tb/README.rst``
  in the patched copy).
