grade-05: repair with a margin
==============================

What was run
------------

``make grade-place`` on a copy of the working tree at commit 539c0ce with
``set place_setup_margin 0.1`` added to the grade's settings, on 8 threads, beside grade-06. The
setup repair of global placement then aims 0.1 ns beyond the pre-tree target. The netlist is
grade-03's.

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
stage times                                 global placement 769 s
setup at ss after global placement repair   WNS -0.166 ns, TNS -0.365 ns
pre-tree gate (detailed placement)          WNS -0.132 ns, TNS -0.286 ns, 4 endpoints
==========================================  ==========================================

``scripts/endpoint_groups.py`` on the placed database::

    failing endpoints 4, worst -0.132 ns, total -0.3 ns
         1   -0.132  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k3_high[]
         2   -0.109  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k1_high[]
         1   -0.014  u_engine.u_butterfly.gen_twiddle[].u_multiplier.k1_low[]

The margin took the failing endpoints from 37 to 4, and the worst stayed where grade-04 left it.
What is left is only the twiddle multipliers' half products, about 10.1 ns of cells from the
twiddle register to the product register, and one of them has been the worst endpoint of every
placement since grade-03.
The twiddle registers ahead of them have 3.9 to 4.6 ns to spare and the stage after them
(the sums of the halves) 3.1 to 3.8 ns, so the path is taken to the RTL: the radix-4 recoding of
the twiddle moves ahead of the twiddle register (``grade_90mhz/rtl_twiddle_digits.patch``).
