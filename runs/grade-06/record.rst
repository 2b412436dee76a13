grade-06: slow four-input cells barred from synthesis
=====================================================

What was run
------------

As grade-05 but without its margin (commit 539c0ce), beside it, with ``or4``, ``nor4``, ``and4``,
``o41``, ``a41``, ``o2111`` and ``a2111`` cells added to synthesis's don't-use list, since an
``or4_4`` took 1.18 ns of grade-04's worst path.

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           72,708 (72,685 without buffers and ties)
cells after scan replacement                728,462 um2, starting utilization 46.38%
stage times                                 global placement 775 s
setup at ss after global placement repair   WNS -0.173 ns, TNS -0.413 ns
pre-tree gate (detailed placement)          WNS -0.260 ns, TNS -2.315 ns
==========================================  ==========================================

Worse than grade-04 (-0.123 ns, same settings otherwise), with 1,819 um2 more cells. Not kept.
