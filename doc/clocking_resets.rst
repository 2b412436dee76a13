Clocking and resets
===================

Karisimbi-EQ has four clock domains, each with its own active-low reset. Every reset is asserted
asynchronously and released through a synchronizer clocked in its own domain. Two asynchronous FIFOs
carry data between domains (samples from ``fe_clk`` to the core, soft symbols from the core to
``fec_clk``), and neither of them ever needs a clock of the other side to reset correctly.

==========  =============  ===========  ==================================================
clock       period         reset        synchronized in
==========  =============  ===========  ==================================================
core_clk    13.333 ns      core_rst_n   clock control (``rst_free_n``, ``rst_dp_n``)
cfg_clk     26.667 ns      cfg_rst_n    register file
fe_clk      93.284 ns      fe_rst_n     input stage
fec_clk     20 ns          fec_rst_n    output stage
==========  =============  ===========  ==================================================

``cfg_clk`` is the clock generator's divide-by-two of ``core_clk`` and edge-aligned with it, so paths
between the two are timed and the core reads configuration fields without a synchronizer.

Edge counts in this document are taken at the clock pins. "Edge n after" a change counts edges of the
named clock that come after the change, the first one being edge 1. When the change is asynchronous to
that clock (``pm_stop_req``, or ``core_rst_n`` seen from ``fe_clk`` or ``fec_clk``), the first
synchronizer flop normally takes it at edge 1. If the change lands in the setup window of edge 1, it
may be taken at edge 2. If it lands at a pin edge or less than the clock insertion delay after it
(about 3 ns), the flop still gets that edge's clock after the change and takes it there, one edge
earlier than usual. Where a count below follows an asynchronous change, it gives the usual edge, and
the two neighbours apply as well.

Core clock tree
---------------

Two gates of the same kind (``sky130_fd_sc_hd__sdlclkp_4`` behind ``keq_clock_gate``) sit next to the
``core_clk`` pin in clock control. ``u_gate_free`` has its enable tied high and gives ``clk_free``,
which clocks clock control's own flops and the common-clear detectors of the two FIFOs.
``u_gate_dp`` gives ``clk_dp``, which clocks the whole datapath: engine, bin unit, back end, overlap
buffer, ring writer, symbol queue and the core sides of both FIFOs. Both gates take ``test_mode`` on
their test enable, so they are transparent in scan shift. Because both clocks pass through the same
cell and the same trunk, every core sink lands within the skew limit.

The datapath gate is enabled by one flop on ``clk_free`` (``gate_open``). It has no asynchronous
reset, so its output only changes just after a clock edge and the gate latch never sees an enable
change near a rising edge. ``gate_open`` is forced high while a synchronized copy of ``rst_dp_n``
shows the datapath in reset, which keeps the gate open while the core reset is asserted and until the
datapath reset synchronizer (on a leaf of ``clk_dp``) has released.

Stop and restart
----------------

The power manager stops the datapath with a four-phase handshake on ``pm_stop_req`` and
``pm_stop_ack``. Both are asynchronous to every clock of the block.

1. The power manager raises ``pm_stop_req``. Two flops on ``clk_free`` turn it into
   ``stop_pending`` on the second ``core_clk`` edge, the third after a change in the setup window, or the
   first after a change just behind an edge.
2. The engine finishes the slot in progress and starts no other, whatever the number of samples in
   the ring. It then raises ``engine_idle``. A partial block stays in the ring, and the input FIFO
   fills and lowers ``fe_tready`` (at an even sample count, see below). ``engine_idle`` is
   registered from ``stop_pending``, so with the engine idle it rises on edge 3, ``gate_open``
   falls on edge 4 and ``pm_stop_ack`` rises on edge 5.
3. On the first edge at which ``stop_pending`` and ``engine_idle`` are both high, ``gate_open``
   falls. The datapath still gets that edge, and the next one is the first one suppressed.
4. ``pm_stop_ack`` rises on that first suppressed edge. From then on ``clk_dp`` is low and no
   datapath flop changes. The FEC side keeps draining the output FIFO, the front-end side keeps
   filling the input FIFO, and the register file stays accessible.
5. To restart, the power manager lowers ``pm_stop_req``. ``stop_pending`` falls on the edge after the
   one at which the first synchronizer flop takes the low request, ``gate_open`` rises on the next edge,
   and ``clk_dp`` runs again from the edge after that.
6. ``pm_stop_ack`` falls on exactly that edge, the first ``clk_dp`` edge after the stop, three edges
   after the synchronizer took the request. This is the fourth ``core_clk`` edge after ``pm_stop_req``
   falls, the fifth after a fall in the setup window of edge 1, and the third after a fall at an edge or
   within the insertion delay after it. In time this is 37 to 67 ns. In every case the acknowledge
   falls together with the first restored ``clk_dp`` edge, never before the gate has opened. The slot
   that is due then starts.

Worst case, the acknowledge follows the request by one full slot (796 core cycles, 10.6 us) plus
five cycles. The power manager must hold ``pm_stop_req`` high until ``pm_stop_ack`` rises, and keep
it low until ``pm_stop_ack`` has fallen, before it raises it again. ``core_clk`` and ``cfg_clk``
should keep running while the block is stopped. If the chip stops ``core_clk`` itself after the
acknowledge, it must restart it before lowering ``pm_stop_req``, and while it is stopped no FIFO
common clear can happen (the clear is detected on ``clk_free``).

Coefficients, loop state, macro contents and FIFO contents are all kept through a stop.

Reset synchronizers
-------------------

Each synchronizer is a ``keq_reset_sync``: a chain of flops cleared by the raw reset and released by
a constant one. Its output is forced inactive when ``test_mode`` is high, which holds every
synchronized reset inactive in scan shift. Configuration fields use a second copy of the
configuration reset that both asserts and releases on ``cfg_clk`` edges (a ``keq_sync`` of the
synchronizer's output), so that no field the core reads changes between clock edges.

====================  ===========  =======  ===============================================================
instance              clock        stages   drives
====================  ===========  =======  ===============================================================
u_reset_free          clk_free     2        ``rst_free_n``: stop synchronizer, ``pm_stop_ack``
u_reset_dp            clk_dp       2        ``rst_dp_n``: the whole datapath, FIFO core-side ports
u_dp_reset_sync       clk_free     2        keeps the datapath gate open (synchronous copy of ``rst_dp_n``)
u_regfile.u_reset     cfg_clk      2        AXI4-Lite ready and valid outputs
u_field_reset         cfg_clk      2        fields and transfer state, synchronously
u_fe_reset            fe_clk       2        ``fe_tready``
u_fec_reset           fec_clk      2        ``sym_valid``
====================  ===========  =======  ===============================================================

The core reset also reaches the two far ports, but as a level and not as a reset. A plain two-flop
synchronizer inside each FIFO (``u_core_reset_sync``, on ``fe_clk`` in the input FIFO and on ``fec_clk``
in the output FIFO) carries ``core_rst_n`` into the far domain, and the port flop takes it as data, so
``fe_tready`` and ``sym_valid`` open and close only on their own clock edges. Like the common-clear
detector, these flops have no reset.

Each reset alone
----------------

The table gives what each reset does when it is asserted while the others are not, and when the
affected port opens again. "Edge n" counts edges of the named clock after the reset input rises.

============  ===============================================================  =========================================
reset         effect while asserted                                            after release
============  ===============================================================  =========================================
core_rst_n    Every datapath flop and clock control clear at once.             ``rst_dp_n`` releases on edge 2. The gate
              ``stop_pending`` and ``pm_stop_ack`` fall. If the datapath gate  closes again on edge 6 for a pending
              was closed, it opens on the first edge after assertion, because  stop. The engine restarts at slot 0.
              ``stop_pending`` is cleared, and the synchronized datapath       ``fe_tready`` and ``sym_valid`` reopen on
              reset holds it open from edge 3. The sample ring and the symbol  edge 3 of their own clocks, ``fe_tready``
              queue are emptied. Both FIFOs keep their contents. The input     if the FIFO has room and ``sym_valid`` if
              FIFO stops delivering samples and the output FIFO stops taking   a symbol waits. Samples held in the input
              symbols. ``fe_tready`` and ``sym_valid`` fall on edge 3 of       FIFO go into the new ring first, from the
              their own clocks after assertion (rule 2 of the FIFO resets).    next pair boundary of the FIFO's count,
                                                                               and symbols held in the output FIFO leave
                                                                               first.
cfg_rst_n     The AXI4-Lite ready and valid outputs fall at once. Every        ``awready``, ``wready`` and ``arready``
              field returns to its default on the third ``cfg_clk`` edge       rise on edge 5. A request waiting from
              after assertion. The core takes the defaults at its next slot    the release is accepted on edge 6.
              start. Status reads are unaffected.
fe_rst_n      ``fe_tready`` falls at once. A sample accepted on an earlier     ``fe_tready`` rises on edge 3 if the
              edge is still written and published. Nothing else changes.       FIFO has room.
fec_rst_n     ``sym_valid`` falls at once. The symbol on ``sym_data`` stays    ``sym_valid`` rises on edge 3 with the
              held in the output register. Nothing else changes.               same symbol.
============  ===============================================================  =========================================

No reset needs a clock of another domain. A stopped ``fe_clk`` or ``fec_clk`` makes no difference to
a core reset, and a stopped ``clk_dp`` (after a stop) makes no difference to a front-end or FEC reset.

Minimum lengths
---------------

Every reset clears its flops at once, so the minimum lengths below come from the clocked steps that
must happen while the reset is held. Each reset needs its own clock running for that time. If its own
clock is stopped, the reset still takes effect at once, and the release waits for the clock.

============  =========  ===========  ==========  =========  ==========  ===================================================
reset         minimum    core_clk     cfg_clk     fe_clk     fec_clk     reason
============  =========  ===========  ==========  =========  ==========  ===================================================
core_rst_n    53.3 ns    4 cycles     2 cycles    0.57       2.67        reopens the datapath gate (edge 1) and gives the
                                                                         datapath clock edges inside the reset
cfg_rst_n     53.3 ns    4 cycles     2 cycles    0.57       2.67        seen directly by the field-clear synchronizer
fe_rst_n      20 ns      1.5 cycles   0.75        0.21       1 cycle     covers one full ``clk_free`` cycle, so that a
                                                                         reset at this length inside a core reset always
                                                                         gives the common clear
fec_rst_n     20 ns      1.5 cycles   0.75        0.21       1 cycle     as for ``fe_rst_n``
============  =========  ===========  ==========  =========  ==========  ===================================================

To reset the whole block (at power-up, for example), all four resets are asserted together for at
least 53.3 ns with ``core_clk`` and ``cfg_clk`` running, and released in any order. ``fe_clk`` and
``fec_clk`` may be stopped, and their ports then stay closed until they run.

FIFO resets
-----------

Both FIFOs are ``keq_async_fifo`` with 16 entries, 5-bit Gray pointers and two-flop synchronizers.
Each side moves its pointer by one Gray step from a registered transfer decision. On the write side a
handshake at edge t sets the decision flop and loads the accepted word, the storage is written at
t+1, and the published Gray pointer moves at t+2, one cycle after the word. The read side mirrors
this: the decision at t, the word copied into the output register and the binary pointer moved at
t+1, the published pointer at t+2. An asynchronous reset that lands mid-cycle can therefore only
affect the one decision flop of that cycle, never a pointer.

The following rules hold for both FIFOs. For the input FIFO the far side is the front end; for the
output FIFO it is the FEC.

1. A reset of one side (the far reset alone, or the core reset alone) never clears the storage, the
   pointers, the accepted word or the transfer decision. A far reset closes only the far port, at once,
   through that side's reset synchronizer, and the core keeps reading or writing its own side. A core
   reset closes the core-side port at once and the far port on far-clock edges, through a synchronized
   level (rules 2 and 3). A transfer accepted before the port closes completes, including its pointer
   move. Samples and symbols already in the FIFO are delivered once, after the reset ends.
   ``fe_tready`` and ``sym_valid`` change only on their own clock edges, except that their own reset
   clears them at once.
2. The far port closes on the third edge of its clock after ``core_rst_n`` asserts: the synchronizer
   takes the reset on edge 1, its output is low from edge 2, and the port flop falls on edge 3 (edge 2
   or 4 at the limits given under the clock table). A handshake on an earlier edge is an ordinary
   transfer, and so is one on the closing edge itself. ``fe_tready`` then waits for the pair rule. If
   the count since the last clear would be odd, it stays open for the second sample of the pair and
   falls on the edge that takes it, even if the front end holds that sample back for the whole reset.
   ``sym_valid`` falls without a transfer if the FEC does not take the symbol on the closing edge. The
   symbol then stays on ``sym_data`` in the output register, as after ``fec_rst_n``. Words that arrive
   while the port is closed are still loaded into the output register.
3. The far port reopens on the third edge of its clock after ``core_rst_n`` rises, when the
   synchronized level has risen on edge 2, if the FIFO has room (front end) or a symbol waits (FEC). A
   held symbol is offered again on that edge. The port therefore stays closed for as many cycles as
   the synchronizer took the reset, and a short core reset closes it late. At the minimum length
   (53.3 ns) at most one ``fe_clk`` edge falls inside the reset, so with an even count ``fe_tready`` is
   closed for one cycle, from edge 3 to edge 4 after assertion and after the reset has ended, or not at
   all if no edge took the reset. Both are harmless, because whatever the port takes meanwhile stays in
   the FIFO and reaches the core after the reset.
4. The pointers, the decisions and the output register are cleared only by the common clear. Its
   detector is one two-flop synchronizer on ``clk_free`` whose input is "both resets asserted". The
   detector flops have no reset, so a held core reset does not blind them. Their output is registered
   once more, and that one level clears both pointer sets, including the synchronized copies on each
   side. A brief overlap of the two resets therefore clears both pointers or neither, never one.
   The clear level rises three ``core_clk`` edges after the overlap is seen and falls three edges after
   it ends.
5. An overlap of at least 20 ns (one ``core_clk`` cycle plus margin for setup, hold and skew) always
   clears the FIFO. A shorter overlap may or may not, and both sides always agree.
6. After a clear, each port stays closed until its own side has seen the end of the clear through a
   reset synchronizer in its own domain, and the port flop has taken one more edge. The front-end port
   therefore opens on the third ``fe_clk`` edge after the clear ends, or later if rule 3 still holds it
   closed for the core reset. If ``fe_clk`` is stopped, it stays closed until ``fe_clk`` runs.
7. The clear can only reach a far-side port while that side's own reset still holds it. It rises at
   most 26.7 ns after the overlap ends, while a far port can open at the earliest on the third edge of
   its clock after its reset rises, more than 40 ns later for the FEC and more than 186 ns for the
   front end. On the core side the
   clear comes from a ``clk_free`` flop and acts just after a core edge.

Sample pairs
------------

The front end delivers two samples per symbol, and the engine relies on the pairing (the decimation
takes the even outputs). ``fe_tready`` therefore falls only after an even number of samples accepted
since the last common clear: while the count is odd, the port stays open as long as one entry is
free, and while it is even, it needs two. The accepted stream thus pauses only between pairs. A core
reset closes the port by the same rule (rule 2 of the FIFO resets).

The front end must follow two rules in return:

- While ``fe_tready`` is low it may discard samples only in whole symbols, an even number at a time.
- After its own reset it must restart on a symbol boundary.

Because its own reset clears ``fe_tready`` at once, a front-end reset can land between the two
samples of a pair. The input stage keeps its count across such a reset, so the first sample after the
reset completes the open pair, and the symbol timing moves by one sample until the next common clear.
The front end avoids this by asserting ``fe_rst_n`` between symbols.

Scan shift
----------

In shift mode ``test_mode`` is high. Both root gates are transparent, every reset synchronizer output
is held inactive, and the common clear of both FIFOs is blocked, so no flop is cleared during shift.
The raw reset pins are held inactive by the tester, which also holds the core-reset synchronizers in
the FIFOs at their inactive level.
