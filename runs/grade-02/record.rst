grade-02: wide adders mapped apart
==================================

What was run
------------

As grade-01 (commit 4dc5cd4), beside it, with ``synth_wrap_width 24`` added to the grade's settings.
Synthesis wrapped every adder of 24 bits or more (16 module types) into a module of its own with
Brent-Kung carries, mapped those with ``&nf -R 10`` before the rest, and then flattened.

.. image:: placement.png
   :width: 600

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           84,003 (82,254 without buffers and ties), 8,690 flops
synthesized cell area                       665,975 um2
cells after scan replacement                725,685 um2
starting utilization                        46.32%
stage times                                 synthesis 64 s, global placement 1,685 s
setup at ss after global placement repair   WNS -2.433 ns, TNS -149.0 ns
pre-tree gate (detailed placement)          WNS -2.418 ns, TNS -191.8 ns, 346 endpoints
==========================================  ==========================================

The 37-bit sum behind ``be_err`` improved from -1.59 to -0.75 ns, and ``bin_y`` and ``coef_new``
no longer fail. The carrier loop's ``phase_step`` (-2.42 ns) and ``frequency_step`` (-2.26 ns)
and the DFE taps (-1.74 ns) got worse. Of the 40 worst paths, many carry chains of ``rebuffer``
cells that the setup repair of global placement strung on single-fanout nets: the worst
write-data path has 39 buffers among its 47 cells, 38 of them one ``buf_2`` after another. The
comparison with grade-01 therefore shows the repair's chains as much as the wrapping. Wrapping
also kept 38 more flops (constants no longer propagate across the module edges) and added 14,420
um2. It was taken out (commit dba4ef8), and the next run keeps the Brent-Kung carries of every
adder by mapping without ABC's rewriting instead.
