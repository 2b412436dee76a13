route-09: make signoff from a clean checkout, in one invocation
===============================================================

What was run
------------

``make signoff`` in a fresh clone of commit 81d7117, with ``build/`` a link to an empty folder under
``/var/cache``, from 09:02 to 12:02 UTC in one make invocation, which exited 0. Commit 81d7117 changes only the
sign-off configuration against route-08's second half (33c500a): the half-copy queue is listed as
moved by synthesis (``[[retimed]]``) and the pending list is empty. The RTL is ad764db and the flow
scripts are those of 33c500a. A first start of the same command at commit e32e943 was stopped in
global placement, after 12 minutes, once the configuration changed.

While make's own sign-off step ran, the same database was signed off once more with the release
bars (``signoff run signoff/karisimbi_eq.toml --release -j 3``, its own ``--out``), beside it.

Stages
------

==================================  ==========  ==============================================
stage                               time        result
==================================  ==========  ==============================================
synthesis                           77 s        80,647 cells
global placement                    565 s
clock tree and its hold repair      203 + 82 s  69 hold buffers
global route and repair             642 s       no overflow; setup -0.110 ns (TNS -0.346), hold +0.061 ns
detailed route                      2,221 s     no violation left; 89 nets over an antenna rule
repair on extracted parasitics      2,949 s     two timing rounds (-0.057, then +0.207 ns routed), antenna 82, 15, 4, 0 nets
final, GDS                          162 + 11 s
sign-off (make's step, ``-j 4``)    29 min      SIGNOFF PASS
views, own checks                   8 + 26 min  all pass, each fails on its fault
==================================  ==========  ==============================================

The flow ran on an otherwise idle machine up to the detailed route, beside a CI run during the
detailed route, and beside the second sign-off run after GDS.

The databases are the same to the bit as route-08's: md5 of ``7_cts.odb``
(``f7fecf32bc6bc7e24373f6ac8a1c873b``), ``8_global_route.odb``
(``04fd31ee3ce60539d48130155fa498e4``), ``9_detail_route.odb``
(``aa42f0e5290ad817205701ab9c5b9b5e``) and ``final.odb`` (``9e5e701097c63ee8553a7efbceb25432``).
The two ``final.gds`` files differ only in the date fields of the library and its 557 structures
(an md5 over every GDSII record with those fields left out is the same). The layout picture is
therefore route-08's.

.. image:: layout.png
   :width: 640

Sign-off
--------

Make's sign-off step (``signoff run signoff/karisimbi_eq.toml -j 4``) ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release sign-off of the same database (report with ``release: true``) ended::

    SIGNOFF PASS karisimbi_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` (route-08's) and passed. The
rtl check passed 7 of 7 items, with 339 points (the twiddle half products and ten DFE step-word
bits) resting on 64 random runs of 20,000 cycles and no difference.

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

Antenna: no net over the rule. Electrical: no pin over its slew, capacitance or fanout limit, no port
without a buffer, the worst slew 0.789 ns at ``u_bin_unit.u_coef_re.u_sram/addr1[3]`` at ss. DRC 0,
LVS pass (SRAMs as black boxes, 520,622 instances and 95,216 nets compared), router violations 0. IR
drop 0.45% (8.2 mV) at 153.7 mW, an estimate since the SRAMs' power rests on their typical view.
80,647 cells synthesized, 100,387 placed, 50.0% utilization, die 2,739.76 x 1,966.56 um
(5,387,902 um2).

Views and own checks
--------------------

``make views`` built the GDS, DEF, LEF, Liberty at ss, tt and ff (each in a session of its own), the
netlists, SPEF and SDC from the final database and read each back. The Liberty port arcs lie within
0.000 ns of the block's own port timing at ss and ff and 0.001 ns at tt, over 54 arcs. The own
checks, each also run on its planted fault, which it failed:

========================  ========================================================================
check                     result
========================  ========================================================================
``make clock-check``      PASS: core insertion 3.397 / 1.933 / 1.312 ns at ss / tt / ff (mean 3.208 at ss), skew 0.380 / 0.244 / 0.203 ns, with ``cfg_clk`` 0.582 / 0.291 / 0.203 ns (fault: one flop behind four delay cells, core skew 3.469 ns at ss)
``make power-ratio``      PASS 2.26% (fault: 70.71%)
``make scan-flush``       PASS 18 chains, 8,650 flops, 662 shifts (fault: chain 16)
``make xcheck``           PASS (fault: ``sym_valid`` unknown at 107 ns)
``make rtl-pairing``      PASS 226 of 226 points (fault: 4 points unproven)
========================  ========================================================================

What was not done
-----------------

* The second sign-off run and a CI run shared the machine with parts of this run, so the stage times
  above are not those of an idle machine.
