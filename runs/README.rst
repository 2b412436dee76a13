Runs
====

One line for each run that decided something. Slack is setup at ss_100C_1v60 with 5% derates and
the specified uncertainty, read by the flow's own report after the stage named, with ideal clocks
up to placement, and by the sign-off command for a routed run. ``runs/signoff.csv`` holds the
figures of the last whole sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, die
   * - :doc:`place-00 <place-00/record>`
     - none (RTL between 1054802 and 2420fe2)
     - detailed placement
     - -2.096
     - -559.1
     - not run
     - not run
     - not run
     - 98,037, 2816.12 x 2020.96 um
   * - :doc:`place-01 <place-01/record>`
     - 2a67943
     - detailed placement
     - -0.036
     - -0.057
     - not run
     - not run
     - not run
     - 80,647, 2739.76 x 1966.56 um
   * - :doc:`cts-01 <cts-01/record>`
     - the commit that adds flow/cts.tcl, from the place-01 database
     - global route (7 overflowed edges)
     - -0.004 after the tree, -1.672 at global route
     - -0.004, -248.8
     - +0.109 at ss after repair
     - 7 edges
     - not run
     - 80,647 plus tree and 61 hold buffers
   * - :doc:`cts-02 <cts-02/record>`
     - the commit that moves the SRAM top edges
     - global route, no overflow
     - +0.001 after the tree, -1.250 at global route before repair
     - 0 after the tree
     - +0.101 at ss after repair
     - 0
     - not run
     - 80,647 plus tree and 44 hold buffers

   * - :doc:`route-01 <route-01/record>`
     - e9cd880 (flow), ad764db (RTL)
     - GDS, whole sign-off run
     - -0.220 at sign-off, 1 endpoint
     - -0.220
     - +0.041 at ff
     - 0
     - 0 (DRC and LVS pass)
     - 91,522 placed, 2739.76 x 1966.56 um

   * - :doc:`route-02 <route-02/record>`
     - c53b228 (flow to detailed routing), ad764db (RTL)
     - detailed route; repair stage tried by hand
     - -0.138 at global route; -0.199 extracted after routing
     - -0.471 at global route
     - +0.055 at ff, extracted
     - 0
     - 0 router violations; 99 antenna nets
     - 99,790 placed, 2739.76 x 1966.56 um
   * - :doc:`route-03 <route-03/record>`
     - 0a121db (flow), ad764db (RTL)
     - GDS, whole sign-off run, views, own checks
     - +0.065 at sign-off
     - 0
     - +0.038 at ff
     - 0
     - 0 (DRC and LVS pass); 98 antenna nets
     - 100,217 placed, 2739.76 x 1966.56 um
   * - :doc:`route-04 <route-04/record>`
     - 36e84f6 (flow), ad764db (RTL)
     - detailed route, stopped in its 51st iteration at 17 violations
     - -0.090 at global route
     - -0.231 at global route
     - +0.060 at global route
     - 0
     - not run
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-05 <route-05/record>`
     - e41d06c (flow), ad764db (RTL)
     - detailed route; the repair stage stopped on RSZ-0074, and the route without repair was signed off as a diagnostic (SIGNOFF FAIL, setup -0.334 ns)
     - -0.090 at global route
     - -0.231 at global route
     - +0.060 at global route
     - 0
     - 0 router violations, DRC pass (diagnostic)
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-06 <route-06/record>`
     - ba4b722 (flow), ad764db (RTL); from route-05's tree database
     - sign-off: SIGNOFF FAIL, failed electrical (one SRAM read pin 0.12 fF over), open rtl and antenna (13 nets)
     - +0.201
     - 0.000
     - +0.034 at ff
     - 0
     - 0 router violations, DRC and LVS pass
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-07 <route-07/record>`
     - 59e58b5 (flow of ba4b722), ad764db (RTL); clean checkout
     - repair stage, stopped at the end of the session; its detailed route served the repair-stage trials
     - not read
     - not read
     - not read
     - 0
     - 0 router violations
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-08 <route-08/record>`
     - 9d5b25d to the detailed route, 33c500a from the repair stage on, ad764db (RTL); clean checkout, release run
     - sign-off: SIGNOFF OPEN, open rtl (tool); with the release bars SIGNOFF FAIL on rtl alone (the first release step also on a routing check killed for memory); with the configuration of 81d7117, SIGNOFF PASS
     - +0.208
     - 0.000
     - +0.036 at ff
     - 0
     - 0 router violations, DRC and LVS pass
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-09 <route-09/record>`
     - 81d7117 (flow of 33c500a), ad764db (RTL); clean checkout, one make invocation
     - GDS, sign-off: SIGNOFF PASS, also with the release bars; views and own checks pass
     - +0.208
     - 0.000
     - +0.036 at ff
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net
     - 80,647 synthesized, 2739.76 x 1966.56 um
   * - :doc:`route-10 <route-10/record>`
     - 21bb26f; release 1.1 rebuilt, then the release 1.2 ECO on its final database; clean checkout, one make invocation
     - GDS of both, sign-off of both: SIGNOFF PASS; views and own checks on the ECO's database pass
     - +0.208 (both)
     - 0.000
     - +0.036 at ff (both)
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net (both)
     - 80,647 synthesized, ECO 25 cells added, 0 moved; 2739.76 x 1966.56 um
   * - :doc:`grade-01 <grade-01/record>`
     - 4dc5cd4; the 90 MHz grade, first ABC script (buffers and sizes), banks turned to R0
     - detailed placement, stopped by the gate before the tree
     - -1.588 (pre-tree uncertainty +0.35 ns)
     - -211.7
     - not run
     - not run
     - not run
     - 82,574 synthesized, starting utilization 46.04%; release 1.2's die
   * - :doc:`grade-02 <grade-02/record>`
     - 4dc5cd4 with adders of 24 bits and more mapped apart
     - detailed placement, stopped by the gate
     - -2.418 (+0.35 ns)
     - -191.8
     - not run
     - not run
     - not run
     - 84,003 synthesized, 46.32%
   * - :doc:`grade-03 <grade-03/record>`
     - dba4ef8; Brent-Kung carries mapped without ABC's rewriting or sizing
     - detailed placement (gate); tree and global route by hand past the gate
     - -0.524 placed (+0.35 ns); -0.140 after the tree; -0.689 at global route
     - -3.3; -0.4; -10.4
     - +0.053 at ss after the tree
     - 0
     - not run
     - 72,549 synthesized, 46.34%
   * - :doc:`grade-04 <grade-04/record>`
     - 3150912; setup repair passes doubled
     - detailed placement, stopped by the gate
     - -0.123 (+0.35 ns)
     - -1.3
     - not run
     - not run
     - not run
     - 72,549 synthesized, 46.34%
   * - :doc:`grade-05 <grade-05/record>`
     - 539c0ce with a placement repair margin of 0.1 ns
     - detailed placement, stopped by the gate
     - -0.132 (+0.35 ns)
     - -0.3
     - not run
     - not run
     - not run
     - 72,549 synthesized, 46.34%
   * - :doc:`grade-06 <grade-06/record>`
     - 539c0ce with slow four-input cells barred from synthesis
     - detailed placement, stopped by the gate
     - -0.260 (+0.35 ns)
     - -2.3
     - not run
     - not run
     - not run
     - 72,708 synthesized, 46.38%
   * - :doc:`grade-07 <grade-07/record>`
     - a78ee89; the twiddle-digit RTL patch, repair margin 0.1 ns
     - detailed placement (gate); tree and global route by hand past the gate, detailed route stopped
     - -0.083 placed (+0.35 ns); -0.005 after the tree; -0.225 at global route
     - -0.1; -0.005; -2.5
     - +0.053 at ss after the tree
     - 0
     - not run
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-08 <grade-08/record>`
     - a78ee89 with a repair margin of 0.2 ns
     - detailed placement, stopped by the gate
     - -0.040 (+0.35 ns)
     - -0.06
     - not run
     - not run
     - not run
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-09 <grade-09/record>`
     - grade-08's global placement, sizing rounds after legalization by hand
     - detailed placement, gate passed; tree, global route stopped
     - +0.053 (+0.35 ns); +0.003 after the tree
     - 0
     - not run
     - not run
     - not run
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-10 <grade-10/record>`
     - 25d4227
     - GDS and sign-off: SIGNOFF FAIL (27 passed; failed gatesim, electrical, record)
     - +0.027 placed (+0.35 ns); +0.038 at sign-off (ss)
     - 0
     - +0.048 at ff
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-11 <grade-11/record>`
     - 0ea6785's repair stage on grade-10's detailed route; a fourth antenna round by hand
     - repair, final and GDS; not signed off
     - +0.007 after the repair, +0.016 at the final stage (flow's figures)
     - 0
     - +0.045 at ff (flow's figure)
     - 0
     - 1 antenna net after three rounds, 0 after the fourth; worst slew 0.985 ns at ss
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-12 <grade-12/record>`
     - f9d336d, one ``make signoff`` with release 1.2 beside it
     - release 2.0: SIGNOFF OPEN (29 passed; open gatesim, a fault of the locked testbench); release 1.1 rebuilt to the bit, SIGNOFF PASS
     - +0.027 placed (+0.35 ns); +0.016 at sign-off (ss)
     - 0
     - +0.049 at ff
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net, electrical pass
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-13 <grade-13/record>`
     - the testbench fixed (d53ac13) and the release make rescheduled (da19c05); a rehearsal ``make signoff`` of 04f3bf7
     - release 2.0, release 1.1 and the ECO: SIGNOFF PASS each (30, 31, 31 passed, lock checked), every database grade-12's to the bit, make in 3 h 05 min; plan of the release run in :doc:`grade-14 <grade-14/plan>`
     - +0.016 at sign-off (ss)
     - 0
     - +0.049 at ff
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net, electrical pass
     - 74,192 synthesized, 46.28%
   * - :doc:`grade-14 <grade-14/record>`
     - f371197
     - release run: one ``make signoff`` beside the checkout, lock checked; release 2.0 signed off
     - +0.016 at sign-off (ss)
     - 0
     - +0.049 at ff
     - 0
     - 0 router violations, DRC and LVS pass, no antenna net, electrical pass
     - 74,192 synthesized, 46.28%
   * - :doc:`spares-01 <spares-01/record>`
     - c69e317 to the commit of its record (the stage's tries)
     - release 1.3 stage on release 1.2's database: 90 clusters, 1,800 spare cells placed; the last route leaves 6 violations, so no final database; not signed off
     - +0.208 on the 03:05 try, flow timing (ss)
     - 0
     - +0.036 on the 03:05 try (ff)
     - 0
     - 6 router violations left; DRC not run
     - 1,800 spare cells added (16,440.8 um2), 0 moved or resized
   * - :doc:`pair-01 <pair-01/record>`
     - 8d765e0 to the commit of its record
     - the pair mend: release 1.1 rebuilt to the bit; the 90 MHz grade laid out again to GDS; the release 1.2 ECO routed but stopped by its slack check (final.odb written, no GDS)
     - grade +0.026 (flow, final); ECO -0.736 (flow, final)
     - 0
     - grade +0.018 (flow); ECO +0.036
     - 0
     - 0 router violations in both
     - grade 74,171 synthesized; ECO 153 cells added
   * - :doc:`pair-02 <pair-02/record>`
     - 2d42540 to the commit of its record
     - the ECO's repair of its new cells: release 1.2 with the pair mend routed, and the ECO and the 90 MHz grade (pair-01's database) signed off
     - ECO +0.208, grade +0.026 (sign-off)
     - 0
     - ECO +0.036, grade +0.018 (sign-off)
     - 0
     - 0 in both (sign-off)
     - ECO 73 cells and 37 diodes added; grade 74,163 (sign-off's count)

.. toctree::
   :hidden:

   place-00/record
   place-01/record
   cts-01/record
   cts-02/record
   route-01/record
   route-02/record
   route-03/record
   route-04/record
   route-05/record
   route-06/record
   route-07/record
   route-08/record
   route-09/record
   route-10/record
   grade-01/record
   grade-02/record
   grade-03/record
   grade-04/record
   grade-05/record
   grade-06/record
   grade-07/record
   grade-08/record
   grade-09/record
   grade-10/record
   grade-11/record
   grade-12/record
   grade-13/record
   grade-14/plan
   grade-14/record
   spares-01/record
   spares-02/plan
   pair-01/record
   pair-02/record
