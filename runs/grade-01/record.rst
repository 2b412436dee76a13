grade-01: first placement of the 90 MHz grade
=============================================

What was run
------------

``make grade-place`` on a copy of the working tree at commit 4dc5cd4 (the grade's pins file then
named its source by a scratch path; its 194 pin lines are the committed ones), on 8 threads, beside
grade-02. It synthesized the release 1.2 RTL (the ECO's patch on the frozen RTL) with the grade's
first ABC script, which maps as the 75 MHz flow does and then buffers and sizes in ABC for 8 ns.
The banks stand in row A as before but unmirrored (R0), so port 0's write data faces the band.
Every clock's setup uncertainty before the tree is raised by 0.35 ns (0.683 ns on ``core_clk``).
Detailed placement ended at the gate before the tree, which stopped the stage.

.. image:: placement.png
   :width: 600

The picture shows placement density. The band between row A and row B is full from the overlap
buffer to the east edge, the bank write registers sit along the south edges of the banks, and a
column of cells climbs between bank 1 and bank 2 to the register file in the north strip.

Results
-------

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells                           82,574 (80,790 without buffers and ties), 8,652 flops
synthesized cell area                       651,555 um2
cells after scan replacement                711,027 um2
starting utilization                        46.04% (limit below 46.5%)
stage times                                 synthesis 77 s, global placement 1,512 s, detailed 31 s
repair_design in the timing-driven passes   +16.7% and +2.0% of area; final placement area +9.2%
setup at ss after global placement repair   WNS -1.598 ns, TNS -214.3 ns
pre-tree gate (detailed placement)          WNS -1.588 ns, TNS -211.7 ns, 376 endpoints
==========================================  ==========================================

The gate's log line::

    Pre-tree gate: placed setup slack -1.588 ns, TNS -211.671 ns

The failing endpoints by group, with the worst slack of each (ss, ideal clocks, placement
parasitics, pre-tree uncertainty, read to 10 ps):

==========================================================  =====  ==========
endpoints                                                   count  worst (ns)
==========================================================  =====  ==========
``be_err``, ``u_back_end.error_re``, ``error_im``           61     -1.59
``u_butterfly.write_data`` (inverse adders, saturation)     29     -1.51
bin unit (``gradient``, ``coef_new``, ``bin_y``, products)  60     -1.33
``u_first_multiplier.p_re``, ``p_im``                       18     -1.01
twiddle multipliers, ``k1`` to ``k3``                       61     -1.04
DFE tap units                                               95     -0.91
carrier loop                                                8      -0.29
others (``feedback``, ``phase``, multiplier pairs)          44     -0.67
==========================================================  =====  ==========

The worst path, ``u_second_multiplier.pair_carry_re[4]`` to ``be_err[7]``, is the second stage of
a complex multiplier: the 37-bit sum of its carry-save pair, the shift and the saturation, in 27
cells of which 6 are buffers (11.55 ns of cell delay, almost no wire). The write-data path of the
butterfly is of the same kind. These are logic depth, not distance.

The turned banks did what they were for. The bank write registers now end at +0.35 to +0.46 ns
with the raised uncertainty (release 1.2's ``rw_wdata[29]`` lost 2.2 ns to a detour round bank 0
between placement and route), and the read side, whose capture flops now sit in the north strip,
ends at +4.67 ns at ``lane_in``.

Not run or not checked
----------------------

The stage stopped at the gate, so no tree, route or sign-off followed. The placed database was
also judged with ``signoff run signoff/karisimbi_eq_90mhz.toml --early``: SIGNOFF PARTIAL, sdc and
placement (taps) passed.
