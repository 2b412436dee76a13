route-01: first routed pass and whole sign-off run
==================================================

The full-size design from the tree to GDS, then ``signoff run signoff/karisimbi_eq.toml`` in both
modes at all three corners and the project's own checks on the final database. The flow scripts are
those of commit e9cd880; synthesis to detailed placement is the database of run cts-02, whose inputs
are unchanged. The RTL is that of commit ad764db.

.. image:: layout.png
   :width: 640

The picture shows the routed signal wires on met1 to met4 (met2 and met4 vertical, met1 and met3
horizontal). The dense band in the middle is the FFT engine, bin unit and back end between the two
macro rows; the vertical bundles run through the channels between the banks.

What changed on the way
-----------------------

Four faults showed up between the tree and the GDS, and each has its fix in the flow:

* With the fast corner loaded, the tree builder found no layout for its dummy loads (CTS-0118). The
  tree is now built with the slow views alone, and hold is repaired at the fast corner in a second
  session (``flow/cts_hold.tcl``): 79 buffers for -0.111 ns, leaving +0.051 ns.
* Inserted clock buffers and their nets had the same names, which the crossing check's netlist reader
  refuses. They now differ.
* The ``cfg_clk`` root delay sat beside the pin, so its last ``clkbuf_2`` drove 1.2 mm to the tree's
  root at 2.2 ns of slew. A ``clkbuf_16`` now drives the run and the chain sits beside the root buffer,
  centred on the datapath's spread.
* The functional constraints hold ``scan_en`` and ``test_mode`` constant, and repair skips constant
  nets, so ``scan_en`` reached about 8,600 scan flops unbuffered (240 ns of slew). Repair now runs
  with both free before global routing (400 buffers).

Antenna repair at global route had run for over half an hour in its check, at a third of a core,
when it was stopped; run cts-02 had been stopped in the same place. It is now left to the detailed
router's stage. There the first round put in 8,190 diodes for 893 nets, and the reroute around them
started from 40,000 violations and still had 3,000 after eight iterations, where the first route had
converged to none in ten. The round was stopped, and the stage now writes the first route with the
antenna check left open.

Figures
-------

===========================================  =====================================================
stage                                        result
===========================================  =====================================================
tree, setup at ss after repair               +0.001 ns
tree, hold at ff after repair                +0.051 ns, 79 buffers
global route, setup before and after repair  -1.485 ns, then -0.269 ns (TNS -1.391 ns)
global route, overflow                       none
detailed route                               0 violations after 10 iterations (27 minutes, 12 threads)
final cells, utilization                     91,522 placed, 49.2% of the core with the macros
wire length, vias                            4,200,611 um, 676,081
===========================================  =====================================================

The sign-off run ended ``SIGNOFF FAIL`` before the misses were listed, with 24 checks passed and
rtl, antenna, slack, clocks and electrical failed. Run again with the rows of ``signoff/pending``
on the same files, it ends::

    SIGNOFF OPEN karisimbi_eq (not signed off): 25 passed; open: rtl, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The lines of the failing checks in the first run::

    FAIL  antenna      0 of 1 items passed
            fail nets: 893 nets break an antenna rule: _000003_ on met3 at place18385/A (ratio 3914.83, at most 400.00) ...
    FAIL  electrical   8 of 19 items passed
            fail slew/func/ss_100C_1v60: 235 pins over; worst u_bin_unit.u_coef_im.u_sram/din0[31] 4.705 ns (at most 1) ...
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_bin_unit.u_spectra.u_sram/dout1[19] 29.47 fF (at most 27.56) ...
            fail port_buffers: 53 ports meet logic with no buffer or pad between: axil_araddr[2] ...
    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.22007 ns (at least 0), u_engine.u_error_loader.head[0]$_DFFE_PN0P_/Q to u_engine.u_bank3.rw_addr[2]$_DFF_P_/D; 1 of 17667 endpoints miss
    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 324.41 ps (at most 150), u_regfile.u_reset.chain[1]$_DFF_PN0_/CLK; 3890 of 8650 pins over
    FAIL  rtl          5 of 6 items passed
            fail registers: 192 of 8963 registers' next states differ from the RTL: u_engine.u_bank0.rw_wdata[0] ...
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  lvs          11 of 11 items passed, 986 s

==========  =============  =============  ==============  ==============
mode        corner         setup (ns)     hold (ns)       sign-off
==========  =============  =============  ==============  ==============
func        ss_100C_1v60   -0.220         +0.218          one endpoint
func        tt_025C_1v80   +3.847         +0.085
func        ff_n40C_1v95   +4.578         +0.041
shift       ss_100C_1v60   +5.036         +0.218
shift       tt_025C_1v80   +7.289         +0.085
shift       ff_n40C_1v95   +8.222         +0.041
==========  =============  =============  ==============  ==============

Power on the workload is 142.2 mW at tt (65.8 mW of it the SRAMs, as their views and the
specification's 5 mW each state), and the static drop is 0.42% (7.6 mV), against 3%. DRC finds
nothing and LVS matches, with the SRAMs as black boxes.

The worst setup path starts late on the tree (4.14 ns) and ends early (3.37 ns), and its last 2.7 ns
are three ``buf_4`` stages on the wire from the error loader to bank 3 in row A. The ss setup slack of
the flow's own extraction with the kit's nominal rules was +0.045 ns, and sign-off's maximum RC
takes it to -0.220 ns.

Own checks on the final database
--------------------------------

=========================  ============================================================  ========
check                      result                                                        fault
=========================  ============================================================  ========
``make clock-check``       FAIL: insertion 4.120 ns at ss, skew 0.866 / 0.513 / 0.353 ns  caught
                           at ss / tt / ff, core with cfg 0.866 ns, clock slew 1.178 ns
                           at ``clkbuf_0_fe_clk/A``
``make power-ratio``       PASS, stopped standard-cell power 2.02% of full load           caught
``make scan-flush``        PASS, 18 chains, 8,650 flops                                  caught
``make xcheck``            PASS (RTL, in CI)                                             caught
=========================  ============================================================  ========

The scan flush first failed on 8 chains of the final netlist, because its chain tracer passed only
through buffers, and hold repair had put delay cells (``dlygate4sd3_1``, ``dlymetal6s2s_1``) on
shift paths. The tracer now passes through them too.

Not done in this run: diode repair, the fast-corner view of the SRAMs (they have only a typical one,
derated by 10%), and any timing ECO on the routed database. ``make signoff`` was run stage by stage
here, not in one piece from a clean checkout.
