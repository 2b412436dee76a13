grade-11: the repair stage with slew buffers, and the two misses of grade-10 traced
===================================================================================

What was run
------------

Grade-10's databases up to the detailed route were copied to a folder of their own, their stamps
written again for the scripts of commit 0ea6785 (which change nothing before the repair stage),
and ``make grade-gds`` then ran the repair stage, the final stage and the GDS there. The repair
stage is the one of 0ea6785: loads over the slew bound get a buffer of their own
(``flow/eco_slew.tcl``, turned on by the grade's settings) and three antenna rounds follow. A
fourth antenna round was run by hand afterwards, with the stage's own scripts
(``flow/eco_antenna.tcl`` and ``flow/eco_route.tcl``). The database was not signed off.

.. image:: layout.png
   :width: 600

Slew
----

Grade-10 failed sign-off's electrical check on two loads of ``net29082`` (1.039 ns against 1.0 ns
at ss). Its repair-stage log shows the same pins at 1.04 ns before the stage's ``repair_design``
and after it, so the slew came from the detailed route and not from the antenna rounds' diodes, as
grade-10's record had it. The net is a ``buf_16`` driving 14 loads over about 1.8 mm (312 fF of
wire). Its near loads stood at 0.77 to 0.88 ns and its driver at 0.48 ns, so the slew built up
along the 0.94 mm branch to the two far loads.

The new step found nine nets with loads over 0.9 ns on the extracted wires::

    ECO: slew_split_buffer29712 on net29082 takes 4 of its 14 loads over 0.900 ns of slew (worst 1.041 ns), at (1265.9, 754.8) um
    ECO: slew_split_buffer29713 on net26075 takes 1 of its 23 loads over 0.900 ns of slew (worst 0.920 ns), at (1620.6, 126.5) um
    ECO: slew_split_buffer29714 on net18098 takes 34 of its 34 loads over 0.900 ns of slew (worst 0.981 ns), at (1499.4, 1421.5) um
    ECO: slew_split_buffer29715 on net18355 takes 42 of its 42 loads over 0.900 ns of slew (worst 0.948 ns), at (1556.7, 1418.3) um
    ECO: slew_split_buffer29716 on net18105 takes 44 of its 44 loads over 0.900 ns of slew (worst 1.003 ns), at (1567.3, 1415.1) um
    ECO: slew_split_buffer29717 on net20019 takes 24 of its 24 loads over 0.900 ns of slew (worst 0.986 ns), at (1586.8, 1416.3) um
    ECO: slew_split_buffer29718 on net25619 takes 19 of its 19 loads over 0.900 ns of slew (worst 0.901 ns), at (1442.5, 1398.6) um
    ECO: slew_split_buffer29719 on net23499 takes 1 of its 51 loads over 0.900 ns of slew (worst 1.088 ns), at (87.9, 942.5) um
    ECO: slew_split_buffer29720 on u_overlap_buffer.rd_addr\[0\] takes 1 of its 12 loads over 0.900 ns of slew (worst 1.061 ns), at (690.0, 1200.9) um

The report after the timing round lists no slew violator. On the final database, timed at ss with
its extracted wires, the worst input slew is 0.985 ns (``place27527/A`` and four multiplexer selects
beside it), and 48 input pins stand above 0.88 ns.

Antenna rounds
--------------

==========================  ===================================================
step                        nets over an antenna rule
==========================  ===================================================
detailed route              80
after the timing round      74
after round 1               9
after round 2               1
after round 3               1 (a new one, ``u_bin_unit.u_spectra.u_sram/addr1[3]``)
after round 4, by hand      0
==========================  ===================================================

Round 3 mended the one net that round 2 left, and its reroute gave the SRAM input
``u_spectra/addr1[3]`` a met3 run with a side-area ratio of 6,919 against 3,669 allowed. The stage
then stopped, since it allowed three rounds. A fourth round put a buffer beside that pin and routed
clean::

    Antenna repair: macro_pin_buffer29736 beside u_bin_unit.u_spectra.u_sram/addr1[3]
    Antenna violations after the ECO route: 0

The grade now allows five rounds (commit f9d336d). Release 1.2 keeps three.

Timing
------

=============================  =================  ===============
step                           setup at ss (ns)   hold at ff (ns)
=============================  =================  ===============
grade-10, after the repair     +0.029             +0.045
grade-11, after the repair     +0.007             +0.045
grade-11, final stage          +0.016             +0.045
=============================  =================  ===============

These are the flow's own figures on extracted wires, before the fourth antenna round. The stage
took 2,628 s on 12 threads, beside a sign-off run and CI.

The gate-level miss of grade-10
-------------------------------

Grade-10's sign-off failed the 12 runs on the synthesized netlist from random start 2, each with
``pm_stop_ack fell on core edge 1 after the request fell at 0.000 ns (ack rose at 0.000 ns)``. The
bench's stop-acknowledge check sets its flag on any rising edge of ``pm_stop_ack`` and clears it
only while ``core_rst_n`` is high. In the gate-level model every flop takes its D input once at
power-up, and from this start the acknowledge flop rises at time 0, before the bench's first core
reset. The reset then clears it, and on the first core edge after the reset the check finds the
flag still set and the acknowledge low.

To confirm this, the sign-off's own model of that netlist (``flat.sv``, ``models.sv``) was built
again outside the project with one line of a copy of the testbench changed::

    -    stop_acked = 1'b1;
    +    if (powerup_done) stop_acked = 1'b1;

From random start 2 all 12 runs then pass (workload, throughput, qam64, axil, resets, cfg_reset,
reset_overlap, stop_fe, fec_stall, stop_fec and reset_min with seeds 1 and 2). The final netlist
passes from every start with the testbench unchanged, as do the synthesized netlist from all ones
and from starts 1 and 3. No flop can be kept from rising out of a random power-up state before its
reset, so the miss belongs to the locked testbench, and ``signoff/pending`` lists it for the grade's
synthesized netlist.

Own checks on grade-10's final database, at the grade's clocks
--------------------------------------------------------------

``scripts/clock_check.py`` with the grade's constraints (``--sdc``) gives ``CLOCK CHECK PASS`` with
the same figures as the run with the 75 MHz file in grade-10's record (core insertion 3.388 ns at
ss, skew 0.467 ns, 0.635 ns with ``cfg_clk``).

``scripts/power_ratio.py`` with the grade's constraints and clocks (``--core-ns 11.111 --fe-ns
71.922``)::

    standard cells, mW   internal  switching    leakage      total   annotated pins
    full load               58.361     23.330     0.0003     81.691   309448 of 309448 (100.0%)
    stopped                  1.420      0.247     0.0003      1.668   309448 of 309448 (100.0%)
    ratio 2.04%, limit 15%
    POWER RATIO PASS 2.04%

The stopped run saw ``pm_stop_ack`` 382 core cycles after its request.
