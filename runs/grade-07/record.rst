grade-07: twiddle digits, and a look through the whole flow
===========================================================

What was run
------------

``make grade-place`` on a copy of the working tree at commit a78ee89, on 8 threads, beside the
start of a CI run. The grade's RTL now carries the twiddle-digit patch
(``grade_90mhz/rtl_twiddle_digits.patch``), and the placement repair aims 0.1 ns beyond the
pre-tree target. The gate stopped detailed placement at -0.083 ns.

The stopped database was then put in place of the stage's output by hand, and ``make grade-gds``
built the rest of the flow on it, as a diagnostic past the gate: it shows what the tree, the
routes and the repair stage do to the grade, but its database cannot be the release, since the
gate failed.

.. image:: placement.png
   :width: 600

Placement
---------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           74,192 (74,169 without buffers and ties), 8,724 flops
synthesized cell area                       663,449 um2
cells after scan replacement                723,371 um2
starting utilization                        46.28% (limit below 46.5%)
stage times                                 synthesis about 70 s, global placement 901 s
setup at ss after global placement repair   WNS +0.026 ns, TNS 0
pre-tree gate (detailed placement)          WNS -0.083 ns, TNS -0.109 ns, 5 endpoints
==========================================  ==========================================

``scripts/endpoint_groups.py`` on the placed database::

    failing endpoints 5, worst -0.083 ns, total -0.1 ns
         1   -0.083  u_bin_unit.u_product.pair_carry_re[]
         3   -0.020  u_bin_unit.u_product.pair_sum_re[]
         1   -0.001  u_bin_unit.u_product.pair_carry_im[]

The twiddle half products no longer fail. Global placement met the raised target, and
legalization then cost 0.11 ns on five endpoints of the bin unit's coefficient product, the first
stage of a 24 by 16 complex multiplier (``stage_x[5]`` to the carry-save pair, 20 cells and
10.03 ns).

Past the gate
-------------

===========================================  ==========================================
figure                                       value
===========================================  ==========================================
clock tree (ss, the tree stage's report)     ``core_clk`` 2.924 to 3.545 ns, skew 0.621 ns; with ``cfg_clk`` 0.737 ns
setup at ss after the tree and its repair    WNS -0.005 ns, TNS -0.005 ns
hold at ss after the hold repair             +0.053 ns
global route                                 no overflow, 5,310,053 um of wire; setup -0.225 ns, TNS -2.5 ns after repair
clock at global route (its estimate)         ``core_clk`` 2.785 to 4.264 ns, skew 1.479 ns
stage times                                  tree 314 + 146 s, global route 874 s
===========================================  ==========================================

The detailed route was stopped after 10 minutes, when grade-09 passed the gate, so that its
database could be routed instead.

The tree is the grade's next problem. The latest ``core_clk`` sink at the tree stage, 3.545 ns,
is over the 3.5 ns insertion limit, and the skew between core and configuration flops, 0.737 ns,
is over 0.7 ns; on the global route's wires the latest sink reads 4.264 ns. Release 1.2 had 3.397
and 0.583 ns on its routed database, and grade-03, with the same floorplan, 3.358 and 0.661 ns at
the tree stage. With the banks turned, the read capture flops of all four banks (128 core flops)
stand in the north strip above the banks, the farthest sinks from the trunk, and the register
file's ``cfg_clk`` flops share that strip. Which sinks are latest at the global route was not
read before the run was stopped.
