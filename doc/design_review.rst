Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only
from the requirements and the plan. They worked concrete cases through it, recomputed its budgets
and reported the faults that they could show. The slot length, the bank map, the block pairings,
the update latency, the half-cycle read, the insertion delay and the port budgets held up. The
faults are R1 to R9 below, and each fix is now part of the :doc:`specification`. Rows C1 to C5
are further failing cases against the reset and restart rules, each with the rule that now
prevents it.

Bench runs are named by their ``+test`` plusarg, model tests by their name in
``model/test_model.py`` (run by ``make model-test``), and flow checks by their make target. The
status column gives the results of run route-09, one ``make signoff`` of commit 81d7117 (release
1.1) from a clean checkout, which ended in SIGNOFF PASS. A bench run that passes there passed on
the RTL and, in sign-off's gate-level check, on the synthesized and on the final netlist, without
cell delays, from three random starts and from all ones (12 of 12 runs on each). The four-state
reset run (``make xcheck``), ``make clock-check`` and sign-off's timing and layout checks also ran
and passed in route-09. The model tests and ``make check-floorplan`` belong to ``make ci`` and not
to ``make signoff``, so route-09 gives no result for them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - ``fe_clk`` stops after sample 60 of a block, and then ``pm_stop_req`` rises. The gates
       closed only at a block boundary, so ``pm_stop_ack`` never rose and the channel never
       reached stopped power.
     - high
     - The engine stops between slots whatever the input count. The partial block waits in the
       ring until the restart.
     - ``test=stop_fe``. It halts ``fe_clk`` 60 samples into block 10, raises ``pm_stop_req``,
       expects the acknowledge within a slot and the synchronization, restarts and compares
       with the model.
     - fixed in the RTL, run passes in route-09
   * - R2
     - Phase B sent 64 symbols in 256 cycles into a 16-entry FIFO and could not wait, because
       phases C and D use every bank port. With ``sym_ready`` low for 1 us, symbols 61 to 63
       were lost and stale error words went into the transform. An FEC taking symbols at the
       channel rate stretched the slot to 1,212 cycles, and a stopped ``fec_clk`` blocked every
       stop.
     - high
     - A two-block symbol queue in ``u_overlap``, with the sample ring cut to three segments. A
       slot starts only with room for a whole block, and phase B ends only when the back end,
       the bin stream and the copy are done.
     - ``test=fec_stall`` holds ``sym_ready`` low for 1 us and 10 us at the start of a block's
       output and then runs it at 11% and 50% duty. ``test=stop_fec`` stops ``fec_clk`` in a
       block's output under a stop request. ``test=throughput`` measures ``block_cycles``
       with ``sym_ready`` high.
     - fixed in the RTL, runs pass in route-09, where ``test=throughput`` measures 775 cycles a
       block (840 at most)
   * - R3
     - A core reset cleared both FIFO pointers and lost up to nine accepted samples, and moved
       ``fe_tready`` and ``sym_valid`` off their clock edges. A front-end reset just before an
       edge could leave a binary pointer half advanced (00111 to 01111), so eight old entries
       were read as new.
     - high
     - Gray pointers, each moved one step by a registered transfer decision, with the storage
       word written the cycle before the pointer moves. Pointers are cleared only by the common
       clear, when the resets of both sides are asserted. A far reset closes its own port at
       once. A core reset closes the core side at once and reaches each far port as a
       synchronized level that closes it on its own edge.
     - ``test=resets`` asserts each reset alone in mid-traffic. ``test=reset_min`` sweeps the
       front-end and FEC resets over the phases of their clocks with the FIFO nearly empty and
       part full, and ``test=reset_overlap`` holds the core reset across a front-end reset. Every
       completed handshake must reach the model once, and the bench checks that ``fe_tready``
       and ``sym_valid`` move only on their own edges.
     - fixed in the RTL, runs pass in route-09
   * - R4
     - ``cfg_rst_n`` cleared a step size asynchronously inside the core's setup window. A change
       from 0x00FF to 0x0100 could be captured as 0x01FF, and two units could see different mode
       bits.
     - medium
     - Fields that the core reads are cleared by a copy of the configuration reset that asserts
       and releases on ``cfg_clk`` edges. The core copies them at each slot start.
     - ``test=cfg_reset``, configuration resets inside slots at several lengths, and the
       ``retune`` case, where a configuration reset in mid-stream returns changed fields to
       their defaults and the model takes them from the next slot.
     - fixed in the RTL, run passes in route-09 (``retune`` is the last case of ``test=cfg_reset``)
   * - R5
     - Slot 0 sent 64 symbols made from unwritten bank words and applied a gradient from
       unwritten spectra and error areas. In a four-state run every later symbol was unknown.
     - medium
     - After a core reset the coefficients are loaded with the centre tap in 256 cycles. A slot
       count keeps the back end idle in slot 0, skips the update in slots 0 and 1, and takes the
       old half of slot 0 as zeros.
     - The four-state reset run, with no unknown control or ``sym_*`` output. ``test=resets``,
       ``test=reset_min`` and ``test=stop_fec`` reset the core in mid-traffic, at minimum length
       and while stopped, and check the restarted stream and the first symbol's time. Gate-level
       runs with the macros preloaded at random.
     - fixed in the RTL. In route-09 ``test=resets``, ``test=reset_min`` and ``test=stop_fec`` pass.
       ``make xcheck`` passes on the RTL, with none of 17,414 watched output samples unknown over
       128 symbols, and fails on its fault (the FIFO read pointer without its reset, ``sym_valid``
       unknown at 107 ns). Sign-off's gate-level runs, which fill the macros from three random seeds
       and with all ones, pass every bench run on the synthesized and the final netlist
   * - R6
     - With the errors at outputs 128+2i+1 the 256-point error transform needs a further twiddle
       of exp(-j2 pi b/256). Without it bin 128 turns by 180 degrees and half the bins by more
       than 90 degrees, and adaptation diverges.
     - medium
     - Decimation is fixed at the even outputs, with no register to change it.
     - Model tests ``test_error_transform_matches_direct_fft``,
       ``test_odd_phase_shortcut_fails`` and ``test_odd_phase_adaptation_diverges``. The
       convergence runs ``test_convergence_reaches_lock`` and ``test=workload``.
     - fixed in the plan and the model. ``test=workload`` passes in route-09. The model tests do not
       run in ``make signoff``, so route-09 has no result for them
   * - R7
     - Clock control's flops ahead of the root gates landed at about 0.6 ns at ss and the gated
       flops at 3.2 ns. Skew within the core and to the configuration flops was 2.6 ns against
       0.7 ns, with about 1.2 ns of hold padding at ff.
     - high
     - Clock control's flops are clocked through a gate of the same kind with its enable tied
       high, followed by the same trunk. Every core sink, macro clock pins included, counts
       toward the skew.
     - ``make clock-check`` on the routed database at ss, tt and ff over every ``core_clk`` sink,
       macro clock pins included, and the configuration flops. The sign-off hold check at ff.
     - fixed in the RTL. Run route-03 missed the ss limit (1.061 ns), because the global router
       sent one level-5 clock net 3.6 mm round bank 1, and the flow now routes such clock nets
       again on an empty grid (:doc:`floorplan`). In route-09 ``make clock-check`` passes on
       the routed database over 8,013 ``core_clk`` sinks, macro clock pins included. Core insertion
       is 3.397 ns at ss, and skew is 0.380 / 0.244 / 0.203 ns at ss / tt / ff, or 0.582 / 0.291 /
       0.203 ns with the configuration flops. Sign-off meets hold at every corner (+0.036 ns at ff),
       and its clocks check gives a clock-pin slew of 138.7 ps at tt
   * - R8
     - Four macros in row B are 2,325.8 um wide. With 40 um halos they need 2,645.8 um against a
       core of 2,595 um, and a symmetric row left a trunk gap of 30 um.
     - high
     - ``u_overlap`` moves to the west end of the central band beside the input stage. Row B
       holds the coefficient and spectra macros, with a trunk gap of at least 80 um.
     - ``make check-floorplan`` in CI, with every macro channel inside the core and apart
       and the trunk gap at least 80 um. Global route with no overflow.
     - fixed in the floorplan. ``make check-floorplan`` does not run in ``make signoff``, so
       route-09 has no result for it. The global route of route-09 ended with no overflow, and
       sign-off's placement, macros and routing checks pass
   * - R9
     - Port 1's address is split between the east edge and the east end of the south edge, and
       port 0's read data is on the south edge. The port-0 read of ``u_overlap`` in phase A
       faces away from the band, and a read pin drives only 27.6 fF.
     - medium
     - Pin sides are taken from the LEF, with address channels on every side. The port-0 read
       data of ``u_overlap`` is captured beside its pins, and the engine requests that word one
       cycle ahead.
     - ``make check-floorplan`` in CI, reading the macro pin sides from the placed database.
       STA at ss on every path from read data to its capture flop.
     - fixed in the RTL and the floorplan. ``make check-floorplan`` has no result in route-09, as
       for R8. In route-09 sign-off meets setup at ss on every path, the read paths included
       (+0.208 ns at worst in the block, an estimate on SRAM paths, whose timing views are typical
       only), and every read pin's load (23.93 fF at worst against 27.56 fF)
   * - C1
     - ``fec_rst_n`` is asserted with nine symbols in the output FIFO while symbol 40 is on
       offer. If that reset cleared the FEC side pointer, the FIFO would offer its old entries
       again and repeat symbols 25 to 40. The same reset of the front-end side would empty the
       FIFO as seen from the core and lose nine accepted samples.
     - high
     - A reset of one side never touches the storage, the pointers or the transfer decisions.
       It only closes ports. The symbol on offer stays in the output register and is offered
       again when the port opens, and words already in a FIFO are delivered once.
     - ``test=resets`` and ``test=reset_min``, each side reset alone with the FIFO part full,
       checked against the model.
     - fixed in the RTL, runs pass in route-09
   * - C2
     - ``fe_rst_n`` and ``core_rst_n`` overlap for a fraction of a nanosecond. If each side
       cleared its own pointer from its own view of the overlap, the write pointer could clear
       while the read pointer kept its value, and the FIFO would show entries that were never
       written.
     - high
     - The overlap is detected by one synchronizer on the free-running core clock, and a single
       registered level clears both pointer sets, so a brief overlap clears both or neither.
       :doc:`clocking_resets` gives the overlap that always clears.
     - ``test=reset_overlap``, with overlaps of 0.1 ns and 60 ns, and ``test=reset_min``, with
       every reset together at its minimum length from a random start state and core resets
       with each of the others.
     - fixed in the RTL, runs pass in route-09
   * - C3
     - During a stop the front end drops one sample, an odd number, while ``fe_tready`` is low.
       After the restart every symbol is taken half a symbol away from the centres that the kept
       coefficients were trained for, the decisions are wrong and the block loses lock.
     - high
     - None in the block, which cannot see samples that it never accepted. The interface
       requires every gap across a stop or a front-end reset to be an even number of samples.
       The block helps, because ``fe_tready`` falls for lack of room only between pairs. A core
       reset alone keeps the input FIFO's pair count and so keeps the gap, and only a common clear
       of the input FIFO (core and front-end resets together) recovers from it.
     - ``test=stop_fe``, with the front end dropping 38 samples during the stop, checked
       against the model. ``test_odd_phase_adaptation_diverges`` shows the effect of the wrong
       phase.
     - rule in :doc:`interface`. ``test=stop_fe`` passes in route-09.
       ``test_odd_phase_adaptation_diverges`` is a model test and has no result in route-09
   * - C4
     - ``core_rst_n`` asserts asynchronously while an AXI4-Lite read samples ``locked``. A
       register file flop that captured it directly could go metastable, and the read would
       return a value that is neither the old nor the new status.
     - medium
     - ``locked``, ``dd_mode`` and the stopped flag pass two-flop synchronizers on ``cfg_clk``
       in the register file, and reads take them only from the synchronizer outputs.
     - ``test=resets`` reads STATUS in the first cycle after a core reset and again after the
       synchronizer latency, and ``test=axil`` reads the stopped flag. The sign-off crossing
       check.
     - fixed in the RTL, runs pass in route-09. Sign-off's crossing check passes there on the final
       netlist. It counts ``cfg_clk`` with its master ``core_clk``, so it does not judge these
       synchronizers, and the bench runs stand for them
   * - C5
     - The front end sends the first sample of a pair and pauses, the ring writer stores it, and
       ``core_rst_n`` is asserted alone. The ring is emptied while the input FIFO keeps its
       count, so the next sample, the second of that pair, would start block 0. Every later
       symbol is then half a symbol off, and the block never locks again. In service the ring
       holds an odd number of samples for about half of every symbol period.
     - high
     - The input FIFO keeps the parity of the samples taken since its last common clear, in a
       flop that only the clear resets. After a core reset the ring writer takes and drops one
       sample while that parity and its own word count differ, so block 0 starts on a pair
       boundary. An odd gap that the front end caused is kept through a core reset alone, and
       the interface now requires a stream to be given up only after a whole pair.
     - ``test=resets``, with a core reset alone after the ring has taken the first sample of a
       pair and after an odd and an even count in service, checked against the model and
       STATUS.
     - fixed in the RTL (``eco/rtl_pair_realign.patch``). In run pair-01 ``test=resets`` and
       ``test=stop_fec`` fail on the RTL without the mend and pass with it, at the clocks of both
       grades. In run pair-02 both releases with the mend (the release 1.2 ECO and the 90 MHz
       grade) passed sign-off, whose bench and gate-level runs include both tests


One request was not adopted. Two reviewers asked to lower the cell ceiling of 76,000. The limit
is a ceiling at twice the estimate, because synthesis settings alone move the count by half. The
plan sets ``DFE_TAPS`` after the first synthesis to come nearest the planned 38,000 cells, and
our own count reports the size at every synthesis. The frozen RTL synthesizes to 80,647 cells even
at the lowest setting, so the sign-off limits now take that count as the planned size (81,000 cells,
with a goal of at most 85,000), and the die size section of :doc:`specification` gives the count by
unit.

90 MHz grade
------------

Rows S1 to S4 are faults found in the first draft of the 90 MHz grade (release 2.0), each with
the rule that now prevents it. Their status gives the runs of that grade recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - S1
     - The cell growth allowed by the first draft did not fit the fixed outline at 46%. The
       outline holds 0.71 mm2 of cells and 1.71 mm2 of macros at 46.0%. A count of 97,000 at
       release 1.2's 8.8 um2 a cell is about 0.85 mm2, a starting utilization of 48.7%, and a
       delay-driven mapping uses larger cells than that.
     - high
     - The grade keeps the outline and the 46% rule. The synthesized and scan cells and the
       macros must stay below 46.5% of the core, which leaves about 24,000 um2 for faster
       structures and pipeline registers, and the synthesized count stays at most 85,000.
       Buffering and sizing by the placement and route repairs come after the start.
     - ``make check-floorplan`` on the grade's placed database gives the starting utilization
       and fails at 46.5% or more. It also runs on the netlist with 40,000 um2 of cells added,
       which it must reject. The synthesis log gives count and area at every synthesis.
     - the rule stands in ``make check-floorplan``. In CI on a clean clone of aba81e4 the check
       passed on the grade's placed database at 46.28% and failed on the netlist with 40,000 um2
       added (47.04%). Runs grade-01 to grade-07 start between 46.04% and 46.38%, with 72,549 to
       84,003 synthesized cells. Release 2.0 (run grade-12) starts at 46.28% with 74,192 cells
   * - S2
     - A limit of 828 cycles a block left no margin for catching up. An FEC pause fills the
       spare ring segment and the input FIFO (144 samples). At 775 cycles a slot the engine
       gains 8.3 samples a slot and clears them in 18 slots. At 828 it gains 0.08 and needs about
       1,700 slots (16 ms), and any further pause then lowers ``fe_tready`` at once.
     - medium
     - The grade keeps the 75 MHz grade's 6.6% rate margin, at most 777 cycles a block. A change
       that adds cycles to the slot must pay them back inside it.
     - ``FIGURE block_cycles`` of ``test=throughput`` at the grade's core period, held to 777 by
       the grade's limits, and ``test=fec_stall`` (1 us and 10 us pauses at the start of phase B)
       at the grade's clocks against the model.
     - ``test=throughput`` measures 775 cycles a block at 11.111 ns, and ``test=fec_stall`` passes
       at the grade's clocks, both on the grade's RTL with its twiddle patch (lock, design, bench,
       coverage and mutants, in CI). In run grade-12 both runs pass on the final netlist from
       every start, and on the synthesized netlist from all but one start, where the
       testbench's stop-acknowledge check failed before the first reset (row T1). With that
       check fixed, both pass on grade-12's synthesized netlist from every start (run grade-13)
   * - S3
     - A 12-cycle DFE rule allowed a back-end loop that overflows phase B. Phase B fits 64
       symbols at four cycles each into 256 cycles. A register added to the DFE or carrier loop
       makes it five cycles, which passes a 12-cycle rule, but phase B then needs 320 cycles and
       the slot becomes about 839.
     - medium
     - Every back-end loop keeps four cycles a symbol, and back-end timing is met by retiming
       within those cycles. The 12-cycle bound stays in :doc:`specification` as the outer limit.
     - :doc:`specification` (Speed grade, Latency) states the four-cycle loop. ``block_cycles`` of
       the throughput run at the grade's clocks, which a fifth loop cycle would push to about
       839.
     - stated in :doc:`specification`. The grade's one RTL change, the twiddle digits, adds no
       cycle, so every loop is release 1.2's (775 cycles a block)
   * - S4
     - A placed gate at -5% of the period passes paths that fail after the tree. A path at
       -0.556 ns placed, between sinks on different branches, can lose up to 0.7 ns of skew and
       about 0.17 ns of clock OCV on the unshared 1.7 ns of tree, and end near -1.4 ns.
     - low
     - The gate before the tree is a placed setup slack of zero or better at ss, with every
       clock's setup uncertainty raised by 0.35 ns. Release 1.2's 20 worst routed paths lost at
       most 0.34 ns from placement to the routed database, apart from two that detoured round a
       bank (2.2 and 3.1 ns), which the grade's floorplan removes. The tree took up to 0.24 ns
       of that.
     - The detailed placement stage of the grade stops with an error when its setup slack at ss
       is below zero, and prints its WNS and TNS. Each placement record gives the uncertainty
       used, the placed WNS and TNS, and their change after the tree and after routing.
     - gate in the grade's detailed placement. It stopped grade-01 to grade-08; grade-09 and
       grade-10 passed it (+0.053 and +0.027 ns). Grade-10 then ended at +0.070 ns after the
       tree and +0.038 ns at sign-off (ss), so it lost less than the 0.35 ns raise. In grade-03,
       built past the gate by hand, the tree ended at -0.140 ns from about -0.17 ns placed.
       Release 2.0 (run grade-12, the same placement as grade-10) ends at +0.016 ns at sign-off

Testbench
---------

Row T1 is a fault of the testbench, found when a gate-level run of the 90 MHz grade failed before
its first reset.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - T1
     - The stop-acknowledge check took power-up values as events. The first value of
       ``pm_stop_req`` at time zero opened a release window ("the request fell at 0.000 ns"), and
       a rise of ``pm_stop_ack`` out of a random start state set the check's flag, which nothing
       cleared before the first reset ended. The acknowledge then fell under the power-up reset
       and failed the check on the first core edge after it. No output is specified before its
       domain's first reset, so such a start is legal. It failed sign-off's gate-level runs on the
       grade's synthesized netlist from random start 2; release 1.2's bench had the same fault,
       and its netlists' starts did not reach it.
     - medium
     - Only events after the power-up core reset count, and a core reset clears the flag with the
       acknowledge (Clocking and resets, section Reset synchronizers). Four other checks that
       could carry state from before a reset into a judgement after it are mended in the same
       way: the port-release windows no longer open at the resets' values at time zero, the edges
       into a core reset count from its assertion, and the symbol-held and AXI4-Lite response
       checks are cleared by their resets even when the clock is stopped through them. They were
       found by reading the checks, and no run is known to have reached them.
     - Sign-off's gate-level runs of the grade's synthesized netlist from every start. ``make
       grade-stop-ack-early`` and ``grade-stop-ack-late`` plant an acknowledge that falls one
       edge early and one that stays high past edge 5, and each must fail the check;
       ``grade-bench-control`` passes the same build of the unchanged RTL (``tb/README.rst``).
     - fixed. All 24 gate-level runs of the grade pass from random starts 1 to 3 and from all
       ones, and both planted faults fail the check (run grade-13's record). In the release run,
       grade-14, the gate-level runs of all three configurations pass 24 of 24, and both faults
       fail the check again on f371197

Spare cells
-----------

Rows P1 to P6 review the spare-cell plan of release 1.3, and each fix is now part of
:doc:`specification` (section "Spare cells (release 1.3)"). Their status gives run spares-01, the
stage's first runs, whose route is not yet clean. No sign-off run of release 1.3 has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - Spares placed into filler gaps short the routing above them. A ``dfrbp_1`` in a 10 um
       filler gap has its ``RESET_B`` pin and two obstructions as met1 bars across three of the
       six free met1 tracks of its row. Any start net on those tracks then shorts and must move.
       A moved net can come back with an antenna or hold fault, and the frozen netlist bars the
       diode or buffer that would mend it.
     - high
     - Sites are chosen on the routed shapes of the start nets, which are held while only the
       spares' tie nets are routed. Any start net that still moves is listed.
     - The ``[frozen]`` figure ``nets_rerouted`` and the record's list of those nets. Sign-off of
       ``karisimbi_eq_spares`` (frozen placement and netlist, routing, antennas, timing).
     - open. Sites are chosen on the routed shapes, but holding the start nets in a scratch copy
       failed in the router, and the ECO's route stage moved 110 start nets, all listed (run
       spares-01). Sign-off not run
   * - P2
     - The cluster's tie cell could break DRC. A ``conb_1`` that abuts an ``o21ai_0`` or an
       ``and3_1`` breaks rule npc.2.
     - high
     - One filler site of padding on each side of every ``conb_1``.
     - The spare check's abutment test, which must fail on its planted fault. Sign-off's DRC.
     - padding in run spares-01. The spare check found no ``conb_1`` beside a cell other than a
       filler, and failed on its planted fault. DRC not run
   * - P3
     - A square grid wasted half its clusters and could lose one unseen. On a square grid of
       pitch p the farthest point is p away from a grid point, and with one interior cluster
       removed every point is still within p of a neighbour, so the planted fault passes the
       distance check. Half the grid, a checkerboard, already meets the bound, and the plan left
       no room for the cluster's own size.
     - high
     - A checkerboard lattice with 180 um spacing, which leaves 20 um for the cluster and
       legalization. A removed cluster leaves a 360 um hole, and the distance is measured to each
       kind of spare.
     - The spare check's planted fault (one interior cluster removed) and its distance figure.
     - run spares-01: 40 lattice clusters and 50 added, largest distance to a kind 197.7 um. The
       planted fault (cluster 02 removed) failed the check at 353.6 um
   * - P4
     - Spare outputs could not be reached on met1 to met4. Every logic pin is on li1, an open
       output has no mcon, and mcon may not change in a metal-only change.
     - high
     - Every spare pin is reached on met1 in release 1.3, the inputs through their tie wires and
       the outputs through met1 stubs.
     - The spare check, which fails on a missing stub. The metal-only release's ``[frozen]``
       ``base_layers``.
     - open. The spare check fails on a missing stub (planted fault). Stubs survive the route only
       as reservations, which still leave 6 spacing violations (run spares-01)
   * - P5
     - Antenna repair in a metal-only change needs a diode that is not there. A spare ``nand2_1``
       input (gate area 0.2475 um2) reached by 200 um of met2 has a side-area ratio of about 566
       against the limit of 400.
     - medium
     - Two ``diode_2`` in every cluster, tied like every other input, and jumpers.
     - The metal-only release's antenna check.
     - two tied diodes in every cluster of run spares-01. No metal-only change has been made
   * - P6
     - ``dont_touch`` blocks the later reconnection. A spare marked dont_touch cannot be
       reconnected (ODB-0370, ODB-0369).
     - low
     - The change that uses a spare clears dont_touch first and lists the spares that it used.
     - The metal-only release's ECO script and record.
     - rule for the metal-only change. No such change has been made
