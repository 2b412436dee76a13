grade-08: repair margin 0.2 ns
==============================

What was run
------------

As grade-07 (commit a78ee89, the first form of the twiddle-digit patch), with the placement
repair's margin raised from 0.1 to 0.2 ns, on 8 threads beside grade-07's tree and global route
and a CI run.

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
stage times                                 global placement 848 s
setup at ss after global placement repair   WNS +0.028 ns, TNS 0
pre-tree gate (detailed placement)          WNS -0.040 ns, TNS -0.059 ns, 5 endpoints
==========================================  ==========================================

``scripts/endpoint_groups.py`` on the placed database::

    failing endpoints 5, worst -0.040 ns, total -0.1 ns
         2   -0.040  u_bin_unit.u_product.pair_carry_re[]
         1   -0.011  u_engine.read_address[]
         2   -0.005  u_bin_unit.u_product.pair_sum_re[]

The repair ended at the same +0.03 ns as with a margin of 0.1 ns, and legalization then cost
0.07 ns on the bin unit's coefficient product again. The global placement of this run is the
start of grade-09.
