grade-03: Brent-Kung carries kept, and a look past the gate
===========================================================

What was run
------------

``make grade-place`` on a copy of the working tree at commit dba4ef8, on 8 threads, beside
release 1.1's placement stages (a bit-for-bit check of the flow change). Synthesis keeps yosys's
Brent-Kung carries and maps them with ABC without its rewriting (no ``dc2``, no ``dch``) and
without sizing, so that the adders keep their carry trees and placement does the buffering and
sizing. Floorplan, pins, pre-tree uncertainty and gate are grade-01's.

The gate stopped detailed placement at -0.524 ns. To see what the tree and the global route do
to such a placement, the stopped database was then put in place of the stage's output by hand and
``make grade-route-global`` built the tree, its hold repair and the global route on it. That part
is a diagnostic outside the gate; no detailed route followed.

.. image:: placement.png
   :width: 600

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           72,549 (72,526 without buffers and ties), 8,652 flops
synthesized cell area                       667,171 um2
cells after scan replacement                726,643 um2
starting utilization                        46.34% (limit below 46.5%)
stage times                                 synthesis 64 s, global placement 704 s, detailed 25 s, tree 269 + 133 s, global route 785 s
setup at ss, global placement               WNS -1.511, TNS -127.1 ns before timing repair; -0.529, -2.4 after
pre-tree gate (detailed placement)          WNS -0.524 ns, TNS -3.306 ns, 41 endpoints
after the tree (propagated, extracted       WNS -0.140 ns, TNS -0.384 ns after its repair; hold at ss +0.053 ns after hold repair
estimates, uncertainty as specified)
clock tree (ss, the tree stage's report)    ``core_clk`` 2.962 to 3.358 ns, skew 0.396 ns; with ``cfg_clk`` 0.661 ns
global route                                no overflow, 5,221,713 um of wire; WNS -1.032 ns before repair, -0.689 ns and TNS -10.4 ns after
==========================================  ==========================================

Against grade-01 the synthesis alone took the placed WNS from -1.588 to -0.524 ns and the failing
endpoints from 376 to 41, with 10,025 fewer cells and 15,616 um2 more area after scan. The failing
endpoints are now all first stages of multipliers: the twiddle multipliers' half products (``k1``
to ``k3``, worst -0.524 ns at ``k1_high``) and the carry-save pairs of the back end's and bin
unit's complex multipliers (about -0.06 ns). Each path is a radix-4 recode, a row select and six
levels of 3:2 compressors, about 10 ns of cells with two to six buffers.

The gate's margin is conservative here. With the specified uncertainty the placement stands at
about -0.17 ns, and the tree ended at -0.140 ns after its own repair, so this placement lost
nothing to the tree. The global route's estimate reads 0.5 ns worse than the tree's, as in
release 1.2 (cts-02: +0.001 after the tree, -1.250 at global route), where extraction of the routed
database later gave back more than that. The ``cfg_clk`` skew to the core, 0.661 ns against 0.7 ns,
is the one clock figure near its limit; release 1.2 had 0.583 ns.
