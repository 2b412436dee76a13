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

Worst paths
-----------

The sign-off reports list each path by its cell outputs, so a net's delay is folded into the next
cell's. The split below comes from a rerun of the sign-off tool's own timing script for func and
shift at ss and ff on route-09's database (``final.odb`` and the sign-off's extracted parasitics),
one OpenROAD thread per run, with its outputs moved out of the run folder and two ``report_checks``
commands added (``-format full_clock_expanded -fields {slew cap input_pins nets} -digits 3``, max
and min). The run's own clone no longer exists, so the rerun read the constraints from the present
checkout. Its setup and hold reports, its effective SDC and its slack at every endpoint are the same
as the sign-off's.

Skew is the capture clock arrival minus the launch clock arrival, each at the flop's clock pin with
the derates as the timer applies them and before the reconvergence credit. A positive skew
therefore helps setup and costs hold. A path from an input port starts at the clock pin of the flop
that the constraints name as the port's reference. Wire is the sum of the net delays along the data
path, and cells the sum of the cell arcs from the launch clock pin on, clock to Q and the port's
driving cell included. Both are sums of three-digit increments and can be a few picoseconds off.
Times are in ns.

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
     - ``u_engine.u_butterfly.gen_twiddle[2].product_re[1]``
     - ``u_engine.u_butterfly.diff_re[0][15]`` (D)
     - +0.208
     - -0.367 (3.337, 2.970)
     - 0.103
     - 12.227
   * - func
     - hold
     - ff
     - ``u_output_stage.u_fifo.clear_level``
     - ``u_bin_unit.err_capture_q[8]`` (SCD)
     - +0.036
     - +0.229 (1.007, 1.236)
     - 0.000
     - 0.235
   * - func
     - hold
     - ss
     - ``scan_in[5]``
     - ``u_bin_unit.stage_index[0][3]`` (SCD)
     - +0.317
     - +0.309 (2.903, 3.212)
     - 0.030
     - 0.359
   * - shift
     - setup
     - ss
     - ``pm_stop_req``
     - ``u_clock_control.u_stop_sync.first`` (D)
     - +5.394
     - not counted (3.209, none)
     - 0.063
     - 0.533
   * - shift
     - hold
     - ff
     - ``u_output_stage.u_fifo.clear_level``
     - ``u_bin_unit.err_capture_q[8]`` (SCD)
     - +0.036
     - +0.229 (1.007, 1.236)
     - 0.000
     - 0.235
   * - shift
     - hold
     - ss
     - ``scan_in[5]``
     - ``u_bin_unit.stage_index[0][3]`` (SCD)
     - +0.317
     - +0.309 (2.903, 3.212)
     - 0.030
     - 0.359

In func at ss, bit 1 of lane 2's twiddle product goes through the adder of lanes 0 and 2 into bit 15
of ``diff_re[0]``. The launch flop's clock to Q takes 0.761 ns, a ripple carry through eleven
``a21o_1`` cells 4.792 ns and a chain of eleven repeaters (``wire24066`` to ``wire24056``) 4.086 ns.
The repeaters are placed round the south and west sides of bank 1 and back along its north side,
about 2.26 mm from cell to cell, to reach a flop 0.29 mm from the adder's last cell, so the path's
length shows up as cell delay and its nets add only 0.103 ns. The capture clock arrives 0.367 ns
before the launch clock, and the reconvergence credit gives 0.222 ns of that back. The carry chain
and the detour round bank 1 limit this path.

At ff the worst hold path is a scan hop between two flops about 7 um apart. ``clear_level`` is
clocked from the free-running tree, behind its six delay buffers, at 1.007 ns, and
``err_capture_q[8]`` from the datapath tree at 1.236 ns. The Q pin drives the next flop's SCD pin
directly, so the 0.235 ns clock to Q must cover the 0.229 ns skew, the 0.050 ns hold uncertainty
less a 0.010 ns credit, and the flop's hold time of -0.070 ns. The skew between the two trees at a
chain hop without a delay cell limits this path.

At ss the worst hold check starts at an input port. ``scan_in[5]`` has a minimum input delay of 0
against the clock pin of ``u_back_end.second_a_re[18]`` (2.903 ns), and its flop in the bin unit is
clocked at 3.212 ns. The driving cell (0.021 ns), the input buffer ``input23086`` (0.338 ns into
68 fF, about 0.5 mm from the flop) and the nets (0.030 ns) bring the data 0.389 ns after the
reference, where the skew, the uncertainty and the flop's hold time of -0.288 ns call for 0.072 ns.
The 0.309 ns by which this flop's clock trails the reference flop's limits the path. The sign-off
figure for func hold at ss in the table above (+0.261 ns) is the removal check from
``u_clock_control.u_reset_free.chain[1]`` to ``stop_pending``, which that figure counts with hold.

In shift every clock has a period of 40 ns and the resets are held inactive, so the tightest setup
check is the 10 ns bound on ``pm_stop_req`` into the first flop of its synchronizer. The bound
ignores the capture clock, but the input delay is referenced to a flop whose clock pin is 3.209 ns
into the tree, and that time counts. The input buffer ``input23072`` takes 0.511 ns to drive the
0.8 mm net to the synchronizer, which carries 38 antenna diodes (183 fF), and at the resulting
0.42 ns slew the flop's setup time is 0.801 ns. The reference flop's clock arrival and the loaded
input net limit this path. Shift has the same worst hold paths as func, with the same slacks.

What was not done
-----------------

* The second sign-off run and a CI run shared the machine with parts of this run, so the stage times
  above are not those of an idle machine.
