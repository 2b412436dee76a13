grade-09: sizing after legalization, the first placement through the gate
==========================================================================

What was run
------------

Detailed placement only, by hand, on grade-08's global placement, with the grade's settings and a
detailed placement script that, after legalization, repairs setup by sizing alone (no buffering,
cloning or pin swaps, 0.05 ns margin) and legalizes again, for up to four rounds. A first trial
with one round reached +0.023 ns before its second legalization and -0.018 ns after it. Commit
25d4227 adds the same loop to ``flow/detail_place.tcl`` (``detail_place_sizing_rounds``).

Results
-------

The rounds' and the gate's lines::

    round 1: -0.017929658265571795
    round 2: 0.05327027858494078
    Pre-tree gate: placed setup slack 0.053 ns, TNS 0.000 ns

This is the first placement of the grade that meets the gate: setup slack +0.053 ns at ss with
every setup uncertainty raised by 0.35 ns. Its netlist is grade-07's (74,192 cells, 46.28%).

Its global route and the rest were started on this database and stopped in the global route, when
grade-10 had passed the gate with the committed scripts; grade-10's database went on instead. The
tree stage's report of this database gave ``core_clk`` 2.924 to 3.540 ns (skew 0.615 ns) and 0.737
ns between core and configuration flops, as grade-07's, and setup +0.003 ns after its repair.
