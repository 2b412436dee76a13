Integration notes
=================

The chip carries four ``karisimbi_eq`` blocks, one for each bonded downstream channel. Each is a
hard block with its signal pins on all four edges and its supply pins on the west and east edges,
and each has four clock domains of its own. A block is dropped from the bonding group by the
power manager's stop handshake and rejoins by the restart. The port behaviour is specified in
:doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what the chip provides
   * - ``core_clk``
     - From the chip clock generator. It must run during any reset and through the stop
       handshake, because the common clear of the FIFOs and the handshake are clocked by it. It
       may stop only while the block is stopped, as the power sequences below describe.
   * - ``cfg_clk``
     - The generator's divide-by-two of ``core_clk``, with its rising edges on rising edges of
       ``core_clk``. Paths between the two are timed as synchronous, so the chip must route both
       from the generator with matched delay to the block's pins.
   * - ``fe_clk``
     - The front end's sample clock, asynchronous to the core. It may stop and restart at any
       time.
   * - ``fec_clk``
     - The decoder's clock, asynchronous to the core. It may stop and restart at any time.

The periods and uncertainties are in the clock table of :doc:`specification`.

The block gates its own datapath clock, so the chip needs no gate of its own on ``core_clk``. The
block's internal trees are balanced for insertion delay and skew from its pins, and the chip-level
timing of ``core_clk`` and ``cfg_clk`` uses the block's Liberty view.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
synchronizer in the block. The chip may release a reset at any time relative to the clock. The
reset pins and ``pm_stop_req`` are timed only to their first flop inside the block, so the chip's
reset tree needs no timing to the block's clocks. The power sequences below give the minimum
length of each reset and the clocks that must run during it.

Power sequences
---------------

The power manager drives the four resets and ``pm_stop_req`` of each block, and it decides which
of the block's clocks the chip clock generator runs. This section gives its sequences as ordered
steps, with their lengths in cycles of the clock named in each step. Edges are counted as in
:doc:`clocking_resets`.

Each step names the testbench runs (``+test=NAME``, described in ``tb/README.rst``) that check it.
In run route-09, the run of release 1.1, all twelve runs, ``test=stop_fe`` with the power-up with stopped
clocks and the stop with every clock halted, passed on the RTL (the sign-off bench check, 18 of 18
items) and on the synthesized and final netlists from three random starts and from all ones (its
gatesim check, 24 of 24 items). Each figure
below names the run that measured it. The stop-and-restart run,
``test=stop_fe``, closes the job. It takes the block through the power-up, the stop with every
clock halted and the restart of this section in one simulation, and the power manager's own
sequence should follow it.

Power-up
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 38 56

   * - step
     - power manager
     - condition, length and response
   * - 1
     - Asserts ``core_rst_n``, ``cfg_rst_n``, ``fe_rst_n`` and ``fec_rst_n`` together.
     - ``core_clk`` and ``cfg_clk`` run. ``fe_clk`` and ``fec_clk`` may be stopped. Every port
       closes at once, and ``pm_stop_ack`` is low.
   * - 2
     - Holds the four resets together.
     - At least 53.3 ns, which is 4 ``core_clk`` cycles or 2 ``cfg_clk`` cycles. The overlap of
       ``core_rst_n`` with ``fe_rst_n`` and with ``fec_rst_n`` clears both FIFOs, and it is
       detected on ``core_clk``.
   * - 3
     - Releases the resets in any order.
     - The AXI4-Lite readies rise on the fifth ``cfg_clk`` edge after ``cfg_rst_n`` rises. The
       bin unit loads every coefficient with the centre tap in 256 ``core_clk`` cycles.
   * - 4
     - Has the register fields written.
     - A request is accepted from the sixth ``cfg_clk`` edge after ``cfg_rst_n`` rises. The fields
       must be in place before slot 0 starts, which needs the first 128 samples.
   * - 5
     - Starts ``fe_clk`` and ``fec_clk`` if they are stopped, and lets the front end send from a
       symbol boundary.
     - ``fe_tready`` rises on the third ``fe_clk`` edge once the clock runs and ``fe_rst_n`` is
       released. The first symbol leaves about 2,020 ``core_clk`` cycles after the first sample
       (2.3 blocks of samples), as :doc:`specification` derives under Throughput.

If ``pm_stop_req`` is high through the reset, the block comes out of it stopped. ``pm_stop_ack``
then rises on the seventh ``core_clk`` edge after ``core_rst_n`` rises, and the coefficient load
finishes after the restart.

Every other run begins with a power-up with the four clocks running, the resets held together for at
least 8 ``core_clk`` cycles and released together, so the gate simulations of run route-03 check it
from unknown start states. ``test=stop_fe`` powers up with ``fe_clk`` and ``fec_clk`` stopped, holds
the resets together for 53.34 ns and releases them in the order core, FEC, configuration, front end.
It checks that ``fe_tready`` opens on the third ``fe_clk`` edge and that the first symbol leaves
after the 256th and before the 384th sample. It measured 2,027 ``core_clk`` cycles from the first
sample to the first symbol. ``test=reset_min`` asserts the four resets together at their minimum
lengths in a running block and checks the restarted stream. ``test=stop_fec`` checks that the
acknowledge rises again after a core reset with the request held (7 cycles after the release in run
route-01).

Dropping the channel
~~~~~~~~~~~~~~~~~~~~

``pm_stop_req`` and ``pm_stop_ack`` form a four-phase handshake. The request is asynchronous and
may change at any time. The acknowledge is a registered output on ``core_clk``, which the power
manager synchronizes into its own clock. The block stops between two slots, that is at a block
boundary. The slot in progress runs to its end, and a partial block waits in the ring whatever
the number of samples in it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 56

   * - step
     - power manager
     - condition, length and response
   * - 1
     - Raises ``pm_stop_req``.
     - The block takes the request on the second ``core_clk`` edge. The request stays high until
       ``pm_stop_ack`` rises.
   * - 2
     - Waits for ``pm_stop_ack``.
     - The engine finishes the slot in progress and starts no other, and the datapath clock gate
       closes. ``pm_stop_ack`` rises on the fifth ``core_clk`` edge after the request if the
       engine is idle, and at most 801 ``core_clk`` cycles after it (a slot of 796 and five,
       10.7 us). The stop waits neither for the front end nor for the FEC.
   * - 3
     - May stop ``fe_clk`` and ``fec_clk``, and may assert ``fe_rst_n`` and ``fec_rst_n``.
     - While ``fe_clk`` runs, the input FIFO fills and ``fe_tready`` falls at an even count with 15
       or 16 samples held. The front end then drops samples only in whole symbols.
   * - 4
     - May stop ``core_clk``, and ``cfg_clk`` with it.
     - Only once ``pm_stop_ack`` is high. While they are stopped the registers cannot be accessed
       and no FIFO clear can happen.

Through the stop the block keeps its coefficients, loop state, macro contents, FIFO contents and
register fields, and STATUS reads stopped while ``cfg_clk`` runs. With every clock still running,
standard-cell power in the stopped state is 2.26% of full load (``make power-ratio``, run
route-09), against the limit of 15%. Stopping ``core_clk`` and ``cfg_clk`` is therefore allowed
but not needed.

In run route-01 the acknowledge came 5 cycles after an idle request (``test=axil``) and 299 to 706
cycles after requests with a slot in progress (``test=stop_fe``, ``test=stop_fec``).
``test=stop_fe`` stops with ``fe_clk`` already halted, then halts ``fec_clk``, ``core_clk`` and
``cfg_clk`` for 3 us. It checks the acknowledge bound, the stopped bit before the halt and after
``core_clk`` runs again, and that the acknowledge is still high then. Its two stops inside a slot
check that the slot runs to its end, with all 64 symbols of the block out at the acknowledge and
none leaving in the 2 us that follow. ``test=stop_fec`` stops with ``fec_clk`` halted and resets the
FEC side while stopped, and then stops with the input drained and checks the number of samples that
the input FIFO takes by the pair rule. ``test=axil`` checks the stopped bit of an idle stop. Every
run fails if ``pm_stop_ack`` rises without the request.

Rejoining
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 38 56

   * - step
     - power manager
     - condition, length and response
   * - 1
     - Restarts ``core_clk`` and ``cfg_clk`` if they are stopped.
     - ``pm_stop_ack`` and the stopped bit stay high.
   * - 2
     - Restarts ``fe_clk`` and ``fec_clk`` and releases ``fe_rst_n`` and ``fec_rst_n``.
     - ``fe_tready`` and ``sym_valid`` open on the third edge of their own clocks after the
       release, ``fe_tready`` if the FIFO has room and ``sym_valid`` if a symbol waits. The front
       end resumes with the first sample of a symbol.
   * - 3
     - Lowers ``pm_stop_req``.
     - Only with ``core_clk`` running. ``pm_stop_ack`` falls on the fourth ``core_clk`` edge after
       the request falls (the third to the fifth for a change near an edge, 37 to 67 ns), together
       with the first restored datapath clock edge.
   * - 4
     - Raises ``pm_stop_req`` again when the channel is next dropped.
     - Only after ``pm_stop_ack`` has fallen.

The slot that is due starts as soon as a complete segment waits in the ring. The partial block
needs at most 128 more samples, and with the FEC taking symbols the first symbol leaves within
about 1,120 ``core_clk`` cycles or 1.25 blocks of samples (:doc:`specification`, Throughput). The
requirement is three blocks of new samples, that is 384 samples or 2,686 ``core_clk`` cycles at
the channel rate. ``test=stop_fe`` measured 648 ``core_clk`` cycles from the fall of
``pm_stop_req`` to the first symbol and 243 from the sample that completed the partial block, with
102 samples accepted after the gap.

``test=stop_fe`` checks the edge on which the acknowledge falls, which every run checks on each
restart, and then checks every symbol of the resumed stream against the model, which shows that
the state was kept. It also checks that the first symbol leaves after its block is complete and
before the 384th sample after the gap. ``test=stop_fec`` restarts after a FEC reset and after a
core reset during a stop. The bench lowers the request a quarter period after a ``core_clk`` edge,
so it accepts the fourth or fifth edge, and in run route-01 the acknowledge fell on the fourth in
every restart.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

Each reset may be asserted alone at any time while the other domains run. It takes effect at once,
and its release waits for its own clock. The minimum length is given in cycles of the clock that
counts it, from the reasons in :doc:`clocking_resets` (Minimum lengths).

.. list-table::
   :header-rows: 1
   :widths: 11 17 38 34

   * - reset
     - minimum
     - while asserted
     - after release
   * - ``core_rst_n``
     - 53.3 ns, 4 ``core_clk`` cycles
     - ``pm_stop_ack`` is low at once. ``fe_tready`` and ``sym_valid`` close on the third edge of
       their own clocks, ``fe_tready`` only after an even count. The AXI4-Lite port is not
       affected.
     - ``fe_tready`` and ``sym_valid`` reopen on the third edge of their own clocks,
       ``fe_tready`` if the FIFO has room and ``sym_valid`` if a symbol waits. Symbols left in
       the output FIFO leave first, then the stream restarts at block 0 with its first symbol
       about 2,020 ``core_clk`` cycles after the first new sample. Block 0 starts on the next
       pair boundary of the input FIFO's count. ``locked`` and ``dd_mode`` read 0. With
       ``pm_stop_req`` high the block stops again.
   * - ``cfg_rst_n``
     - 53.3 ns, 2 ``cfg_clk`` cycles
     - The AXI4-Lite ready and valid outputs are low at once, and a transfer in progress is
       dropped without a response. The fields return to their reset values on the third
       ``cfg_clk`` edge after assertion, and the core takes them at its next slot start.
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` rise on ``cfg_clk`` edge 5, and a
       waiting request is accepted on edge 6.
   * - ``fe_rst_n``
     - 20 ns, 1.5 ``core_clk`` cycles (the clear detector)
     - ``fe_tready`` is low at once. The core keeps taking the samples held in the FIFO.
     - ``fe_tready`` rises on ``fe_clk`` edge 3 if the FIFO has room.
   * - ``fec_rst_n``
     - 20 ns, 1.5 ``core_clk`` cycles (the clear detector)
     - ``sym_valid`` is low at once, and the symbol stays on ``sym_data``. The datapath runs until
       the symbol queue is full.
     - ``sym_valid`` rises on ``fec_clk`` edge 3 with the same symbol.

The front end asserts ``fe_rst_n`` only between symbols, and the FEC drops any symbol that it took
at the edge where ``fec_rst_n`` asserts, as :doc:`interface` requires.

.. list-table::
   :header-rows: 1
   :widths: 11 89

   * - reset
     - runs that check it alone
   * - ``core_rst_n``
     - ``test=resets`` holds it for 2 us while symbols leave, with the first sample of a pair in
       the ring and the second offered from the first ``fe_clk`` edge of the reset. It checks that
       the symbols left in the FIFO continue the old stream, that the second sample is dropped and
       the new stream starts at symbol 0 with its first symbol after the 256th and before the 384th
       new sample, and that ``locked`` and ``dd_mode`` read 0. ``test=reset_min`` asserts it at 53.34 ns, alone and with other resets, at steps of a
       quarter ``fe_clk`` cycle after the first sample of a new stream, and checks the restarted
       stream and its first symbol. ``test=stop_fec`` asserts it during a stop, with the first
       sample of a pair in the ring, and checks that the FIFO contents survive and that the second
       sample is dropped. Every run checks that ``pm_stop_ack`` is low in a core reset and
       that ``fe_tready`` and ``sym_valid`` are low from the fifth edge of their clocks into it,
       later than the third edge on which the design closes them. The edge on which they reopen
       is not checked.
   * - ``cfg_rst_n``
     - ``test=axil`` asserts it in each cycle of a write and checks that no response follows, that
       the fields return to their defaults and that the first request after it is accepted on edge
       6. ``test=cfg_reset`` asserts it inside slots, mostly at 53.34 ns, and checks every symbol
       against a model that uses the defaults. ``test=resets`` and ``test=reset_min`` assert it
       inside a slot.
   * - ``fe_rst_n``
     - ``test=resets`` asserts it for 40 ns inside a block and checks that ``fe_tready`` opens on
       edge 3 and that every sample is used once. ``test=reset_min`` asserts it 12 times at 20 ns,
       at steps of an eighth of an ``fe_clk`` cycle after a sample, with the FIFO nearly empty and
       part full. ``test=stop_fe`` asserts it with ``fe_clk`` stopped, once while the core runs and
       once during the stop.
   * - ``fec_rst_n``
     - ``test=resets`` asserts it for 40 ns while symbols leave. ``test=reset_min`` asserts it 12
       times at 20 ns, at steps of a quarter ``fec_clk`` cycle after a symbol, with the output FIFO
       part full. ``test=stop_fec`` asserts it with ``fec_clk`` stopped, once while the core runs
       until the symbol queue is full and once during a stop. Every run checks that the symbol
       held at the reset is offered again on edge 3.

Every run also checks that ``fe_tready``, ``sym_valid`` and the AXI4-Lite readies are low during
their own reset and stay low until the edge given above.

What the chip must never do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - the chip must not
     - what follows
   * - Leave an odd gap in the accepted sample stream, by dropping an odd number of samples
       while ``fe_tready`` is low, asserting ``fe_rst_n`` between the two samples of a pair,
       resuming in the middle of a symbol or giving up a stream after the first sample of a
       pair. The four rules are in :doc:`interface` (Sample gaps).
     - Every later symbol lies half a symbol away from the centres that the coefficients were
       trained for, and the block loses lock. The block cannot see the gap. A core reset alone
       does not recover, because block 0 then starts on the input FIFO's pair count, which
       keeps the gap. Only a common clear of the input FIFO recovers: ``core_rst_n`` and
       ``fe_rst_n`` asserted together, with the front end resuming on the first sample of a
       symbol.
   * - Give a short pulse on any clock pin, including when the clock starts or stops.
     - Flops of that domain, the FIFO pointers among them, may take any value. Only a reset of the
       whole block recovers.
   * - Lower ``pm_stop_req`` before ``pm_stop_ack`` has risen, or raise it again before
       ``pm_stop_ack`` has fallen.
     - The block may see only part of the handshake. A request withdrawn early gives no
       acknowledge or a short one, and a request raised again too soon can leave the block
       stopped.
   * - Stop ``core_clk`` before ``pm_stop_ack`` has risen, or lower ``pm_stop_req`` while
       ``core_clk`` is stopped.
     - The request is taken only on ``core_clk`` edges. A slot halts where it is and the
       acknowledge cannot rise, or the block restarts on the fourth edge after ``core_clk``
       returns rather than when the request fell.
   * - Expect a FIFO clear from resets asserted while ``core_clk`` is stopped.
     - No clear happens, so samples held from before the reset lead the new stream and the pair
       count is kept.
   * - Assert a reset for less than its minimum length.
     - The reset takes effect, but the clocked steps that its minimum covers may be missed. A core
       reset may give the datapath no clock edge inside it, and a front-end or FEC reset inside a
       core reset may leave that FIFO uncleared.
   * - Drive ``test_mode`` or ``scan_en`` high in functional mode.
     - The root clock gates are transparent, so the datapath clock runs through a stop although
       ``pm_stop_ack`` rises. Every reset synchronizer output is held inactive and the FIFO clear
       is blocked, so the resets no longer clear the logic behind them. With ``scan_en`` high the
       flops of the stitched netlist load their scan inputs instead of their functional ones.

No run of the sign-off list breaks these rules, so none checks what follows, and a short clock
pulse cannot be shown in a simulation without delays. ``test=stop_fe`` can break two of the rules
with a planted fault (``+fault``, see ``tb/README.rst``), and it fails with each. With
``+fault=odd_gap`` it drops 39 samples instead of 38. Then 226 of the 256 symbols from the block
that holds the gap on differ from the model, and STATUS shows the lock lost after the last block.
With ``+fault=release_stopped`` it lowers ``pm_stop_req`` while ``core_clk`` is stopped, and the
block restarts as soon as the clock runs.

At the ports
------------

Besides the power sequences, the chip must guarantee the following.

* The front end may stall, but it must not depend on ``fe_tready`` staying high. Over a long
  stall of the FEC, ``fe_tready`` falls and the front end must drop samples.
* The FEC may hold ``sym_ready`` low for any time. It must take symbols at the channel rate on
  average, or the front end will have to drop samples. A symbol that the FEC takes in the instant
  that ``fec_rst_n`` asserts may be offered again, and the FEC must drop what it took while in
  reset.
* The AXI4-Lite master follows the protocol, and uses the register map in :doc:`registers`.
* The timing outside the block, the drive of each input and the load on each output stay within
  the port budgets of :doc:`specification`.

Release 1.2
-----------

Release 1.2 adds one register bit, ``lock_lost`` in STATUS (bit 3), which holds every fall of
``locked`` until firmware clears it by writing 1 (:doc:`registers`, section "Loss of lock"). Writes
to STATUS are now answered with OKAY where release 1.1 answered SLVERR, and firmware can tell the
two releases apart by that response. Nothing else changes at the ports: the pins, their places and
order, the outline, the supply pins and the clock pins are those of release 1.1, and the chip needs
no change of its own.

The change was made as an ECO on the signed-off database of release 1.1, so every cell of that
database keeps its place. Only the new bit's logic was added beside the register file, 25 cells
with two flops on existing ``cfg_clk`` leaves and in an existing ``cfg_clk`` scan chain, which is
now two flops longer. The hand-off views of release 1.2 are written from the ECO's database by the
same ``make views``. Release 1.1's views were written again from route-10's database of release
1.1 (``make views VIEWS_OUT=build/views_base``, after the run) and compared file by file: the LEF
and both SDC views are the same files, and the netlists, DEF, SPEF and GDS differ by the ECO's cells
and wires. The Liberty models differ mostly in the setup and hold constraints of
``axil_araddr[7:2]`` and ``axil_arvalid`` against ``cfg_clk``, by up to 0.43 ns at ss (0.21 ns at
tt, 0.13 ns at ff, both at ``axil_araddr[5:4]``), because the new read path of STATUS bit 3 starts
at those pins; no other input's constraint moves by more than 0.03 ns. Every constraint of
``axil_araddr`` stays below 1.7 ns (1.62 ns at ss), well inside the 11 ns input budget. Among the
outputs, the clock-to-output of ``axil_bresp[1]``, whose flop has a new next-state cone, is up to
0.131 ns later at ss (0.063 ns at tt, 0.036 ns at ff), and that of ``axil_rdata[0]``, whose flop now
feeds ``locked_previous`` in the scan chain, up to 0.091 ns earlier; no other output arc moves by more
than 0.05 ns. The models' port arcs agree with the block's own timing within 0.000 ns at ss and ff
and 0.001 ns at tt over 54 arcs, as for release 1.1.

Release 1.3, spare cells
------------------------

Release 1.3 is release 1.2's final database with spare cells added, and nothing changes at the
ports, in the outline or in the supply and clock pins. The spares stand in 90 clusters spread over
the standard-cell area, between and around the SRAMs, in the north strip under the register file
and by the west and east pins. Every spare is tied off and marked dont_touch, so the spares draw
only leakage. A later change made in metal alone may use them. :doc:`specification`, section
"Spare cells (release 1.3)", gives the mix, the placement and the way a change uses a spare.
Release 1.3 is not yet built clean or signed off, so these notes describe it as planned.

Release 2.0, the 90 MHz grade
-----------------------------

Release 2.0 is the same block with a 90 MHz core for 6.952 Msym/s channels, and drops into the same
place as release 1.2: the same die, the same signal pins in the same places and order (drawn from
release 1.2's final database), the supply pins at the ends of the same met5 straps, and the same
register map, ``lock_lost`` included. The chip provides these clocks, with the same relations as
above:

==============  ==========  ===================================================================
port            period      relation
==============  ==========  ===================================================================
``core_clk``    11.111 ns   chip clock generator, 90 MHz
``cfg_clk``     22.222 ns   the generator's divide-by-two of ``core_clk``, edge-aligned
``fe_clk``      71.922 ns   front end's sample clock, 13.904 MHz, asynchronous
``fec_clk``     20 ns       decoder's clock, asynchronous
==============  ==========  ===================================================================

The port budgets are those of release 1.2 in nanoseconds (``fe_t*`` 42 ns, ``axil_*`` 11 ns,
``sym_*`` 10 ns), so the devices on the other side need no change. The power manager's sequences
keep their counts of clock edges, and their times scale with the core clock:

==============================================  ===================  ===================
step                                            75 MHz               90 MHz
==============================================  ===================  ===================
``core_rst_n`` and ``cfg_rst_n``, shortest      53.3 ns              44.4 ns
``fe_rst_n`` and ``fec_rst_n``, shortest        20 ns                16.7 ns
acknowledge after a request inside a slot       at most 801 cycles   at most 801 cycles
                                                (10.7 us)            (8.9 us)
first symbol after a core reset                 about 2,020 cycles   about 2,020 cycles
                                                (26.9 us)            (22.4 us)
first new symbol after a restart                about 1,120 cycles   about 1,120 cycles
                                                (14.9 us)            (12.4 us)
==============================================  ===================  ===================

A block of 128 samples at 13.904 Msps lasts 9.21 us, so the first symbol after a core reset comes
2.4 blocks of samples after the first sample, inside the three blocks allowed, as at 75 MHz.

The grade's database of release 2.0 is run grade-12's (one ``make signoff`` of commit f9d336d).
Its standard-cell power at full load, from gate-level activity of the workload at 90 MHz and
13.904 Msps at tt, is 81.7 mW, and 1.67 mW with the channel stopped (2.04%). Sign-off puts the
whole block at 177.0 mW with each SRAM at its estimate, against 153.7 mW for release 1.2, and its
static IR drop at 0.51% (9.2 mV) on the worst rail. The supply pins, straps and met5
obstructions are release 1.2's.

``make grade-views`` writes the grade's hand-off views into ``build/grade_90mhz/views/`` with the
same commands as release 1.2's (table below), from the grade's final database and with its own
constraints (``constraints/karisimbi_eq_90mhz_func.sdc``) in the SDC views and the Liberty models.
Its LEF has release 1.2's outline and pins, which sign-off's frozen check compares with release
1.2's final database. In run grade-12 every view was read back, and the models' port
arcs came within 0.001 ns of the block's own at ss, tt and ff over 56 arcs.

Power
-----

The block's supply pins are the ends of its met5 straps on the west and east edges, and the chip's
ring must meet them on both edges. The block holds its static IR drop within 3% of the supply from
those pins, with each active macro taken at 5 mW. The chip's own drop to the pins adds to it and
must be kept within the chip's share of its supply budget. Signals use met1 to met4 inside the
block, and its met5 carries the supply straps, so chip routing over the block must respect the
met5 obstructions of its LEF.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views/`` from a final database (by default
``build/flow/final.odb`` and the DEF, netlist and GDS of the final stage). ``make signoff`` runs it
on the database of the release 1.2 ECO (``FLOW_OUT=build/eco``), beside that database's sign-off
run. It never rebuilds the database. Each view is read
back by the tool that will use it, and the target fails if any read-back fails.
``make views-fault`` breaks one view for each check and requires that check to fail. None of the
views is kept in the repository.

Each session that writes a model or an SDC view, or times the block for the comparison, opens the
final database at one corner. It reads that corner's cell Liberty, the SRAMs' typical view and the
corner's SPEF from the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - file
     - how it is made
     - corner, mode
     - read back
   * - ``karisimbi_eq.gds``
     - Copy of ``final.gds``, which KLayout streams from the final DEF with the kit's cell and SRAM
       layouts.
     - none
     - KLayout finds one top cell, ``karisimbi_eq``, with the DEF's die as its extent, and no cell
       without layout.
   * - ``karisimbi_eq.def``
     - Copy of ``final.def``, written by OpenROAD (``write_def``) in the final stage after filler
       and before extraction.
     - none
     - OpenROAD reads it with the LEF in the LEF check, and KLayout takes the die from it.
   * - ``karisimbi_eq.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``, which blocks every
       occupied layer over the whole block. The met5 blockage is then replaced by the straps alone,
       and it ends at the VDD and VSS pins, which are the strap ends on the west and east edges.
     - none
     - OpenROAD reads it with the kit's LEFs and the DEF. It checks that the macro is a BLOCK of the
       die's size, that every port has a pin of the same name, direction, use and shapes, and that
       signal pins are on met2 at the north and south edges and on met3 at the west and east edges.
       Layers met1 to met4 must be blocked over the whole block and met5 only in part.
   * - ``karisimbi_eq_CORNER.lib``
     - OpenROAD ``write_timing_model`` with propagated clocks, from a run-time copy of the func
       constraints. VDD and VSS are then made supply pins, and the area is set to the block's
       outline.
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, func
     - OpenSTA checks the corner's temperature and voltage, the LEF's outline as the area, the
       netlist's ports with their directions and widths, VDD and VSS as supply pins, setup, hold
       and clock-to-output arcs against each of the four clocks, and a capacitance on every clock
       and timed input. Yosys reads it and finds the netlist's numbers of inputs and outputs.
   * - ``karisimbi_eq.v``
     - Copy of ``final.v``, written by OpenROAD (``write_verilog``) in the final stage, with the
       scan chains, fillers and taps.
     - none
     - Yosys links it against the ss cell Liberty and the SRAMs' Liberty, with fillers and taps as
       empty boxes, and checks that every cell is defined, that the SRAMs are there and that the
       numbers of inputs and outputs match the module header.
   * - ``karisimbi_eq_pg.v``
     - OpenROAD ``write_verilog -include_pwr_gnd`` on ``final.odb``, for the chip's LVS.
     - none
     - Yosys links it against the kit's cell Verilog with supply pins and the SRAMs' Verilog with
       ``USE_POWER_PINS``, and checks that every cell is defined and that the block has one VDD and
       one VSS port.
   * - ``karisimbi_eq_CORNER.spef``
     - OpenRCX (``extract_parasitics``) on ``final.odb`` as the final stage extracts, with the kit's
       ``max`` rules at ss, ``nom`` at tt and ``min`` at ff, and sign-off's via resistances.
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - OpenSTA reads it on the netlist view with the ss cell Liberty and finds every cell output
       that has a load annotated, none of them in part.
   * - ``karisimbi_eq_MODE.sdc``
     - OpenSTA ``write_sdc`` in an OpenROAD session at ss, after reading
       ``constraints/karisimbi_eq_MODE.sdc`` with propagated clocks.
     - written at ss, func and shift
     - OpenSTA reads it on the netlist view with the ss cell Liberty and no warning, and finds the
       four clocks, all propagated. ``check_setup`` finds no unclocked register and no port
       without a delay.
   * - ``liberty_compare.txt``
     - ``scripts/views_compare.py``, from the port timing of the block in OpenROAD and of the model
       in a wrapper in OpenSTA.
     - each corner, func
     - The comparison fails at any difference over 0.05 ns.

The models are made from a run-time copy of the func constraints without ``set_driving_cell`` and
``set_load``. ``write_timing_model`` would build both into the arcs, the driving cell through the
clock ports as well, and the chip would then count its own drivers and loads twice. The tool also
sets the derates aside, so the arcs carry none and the chip's own derates apply to them. The
clock-to-output arcs hold only the late arrival, and a hold check at the chip on an output of the
block sees that late value.

``liberty_compare.txt`` sets the model's port arcs against the block's own port timing from the same
database, at each corner. The ports are chosen from the ss model. For each clock they are the inputs
with the largest setup and hold and the outputs with the slowest and fastest clock-to-output, among
all ports and among the functional ones. Both sides are timed with the func clocks and case analysis
alone, with a zero delay on each chosen port and the constraints' output load, and with no derate,
uncertainty, driver or port budget. In run route-09, the run of release 1.1, the largest difference was
0.000 ns at ss and ff and 0.001 ns at tt over 54 arcs (0.003 ns in run route-01).

The SRAMs have only a typical view, which serves every corner, and the constraints derate their
delays by 10% at every corner. Timing of the netlist view with the SPEF and SDC views is therefore
an estimate on every path that starts or ends at an SRAM, at ss and ff above all. The model sessions
read the same view, but none of the models' arcs passes through an SRAM. In run route-01 no data
path from an input port reaches an SRAM in func mode, and none from an SRAM reaches an output port.
The supply-pin netlist is for an LVS that reads the SRAMs as black boxes, as the block's own LVS
does, so a match with it covers the connections of the macros and not their contents.

No chip-level LVS or route has been run with these views. The SDC views are written from an ss
session, so every port budget refers to the register whose clock arrival was nearest the mean at ss
(its ``-reference_pin``), and that register is not chosen again at tt or ff. The comparison covers
only the chosen ports, not every arc of the models.

Scan
----

Each ``scan_in`` and ``scan_out`` pair carries one chain, and :doc:`floorplan` gives the clock of
each. No chain holds more than 600 flops, so a load takes at most 600 shift cycles. The chains
are stitched after synthesis, and their order is in the netlist.

In shift the chip drives ``test_mode`` and ``scan_en`` at 1, runs every clock at 25 MHz and holds
every reset pin deasserted. ``test_mode`` makes the root clock gates transparent, holds every
reset synchronizer output inactive and blocks the common clear of the FIFOs, so no flop is
cleared during shift. Capture cycles run with ``scan_en`` at 0 and ``test_mode`` at 1. Only the
shift mode has constraints of its own.
