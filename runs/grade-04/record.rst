grade-04: longer setup repair
=============================

What was run
------------

``make grade-place`` on a copy of the working tree at commit 3150912, on 8 threads, beside
grade-03's clock tree and global route. The netlist is grade-03's (the same 72,549 cells, 46.34%
starting utilization). The setup repair of each stage works twice as long: 40 passes on the worst
path and 20 over every failing endpoint.

.. image:: placement.png
   :width: 600

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
stage times                                 synthesis 61 s, global placement 794 s, detailed 28 s
setup at ss after global placement repair   WNS -0.194 ns, TNS -0.9 ns (grade-03: -0.529, -2.4)
pre-tree gate (detailed placement)          WNS -0.123 ns, TNS -1.322 ns, 37 endpoints
==========================================  ==========================================

The gate's log line::

    Pre-tree gate: placed setup slack -0.123 ns, TNS -1.322 ns

``scripts/endpoint_groups.py`` on the placed database::

    failing endpoints 37, worst -0.123 ns, total -1.3 ns
         5   -0.123  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k1_high[]
         1   -0.113  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k3_high[]
         3   -0.069  u_back_end.u_second_multiplier.pair_carry_re[]
         1   -0.067  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k2_high[]
         7   -0.066  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k1_low[]
         3   -0.063  u_bin_unit.u_product.pair_sum_im[]

Every failing path is the first stage of a multiplier. The worst, ``twiddle_re[11]`` to
``k1_high[24]`` of the lane 2 twiddle multiplier, is 23 cells and 10.09 ns: the radix-4 recode
(0.7 ns with its fanout buffers), the row select, two levels of 3:2 compressors (``xnor3`` and
``maj3``, 0.7 to 0.8 ns each) and then the half product's own sum, where a single ``or4_4`` takes
1.18 ns.

A trial of setup repair after detailed placement, with the legalizer run again after each round,
was made by hand on this run's global placement and not kept. The repair reached -0.037 ns
before each legalization, and the legalizer's moves then left -0.154, -0.555 and -0.310 ns after
three rounds (TNS -0.75 ns).
