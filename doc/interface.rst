Interface
=========

``karisimbi_eq`` takes complex samples from the front end on an AXI4-Stream port, hands soft
symbols to the FEC on a valid/ready port, and is set up and watched through an AXI4-Lite slave.
Each of these ports belongs to one clock domain and is stopped while the logic behind it is in
reset. The chip's power manager stops and restarts the datapath through a two-wire handshake.
The datapath's arithmetic is in :doc:`arithmetic` and the register fields are in
:doc:`registers`.

Ports
-----

Every transfer happens at a rising edge of the port's clock. Resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - configuration clock, ``core_clk`` divided by two, edge-aligned
   * - ``fe_clk``
     - in
     - 1
     -
     -
     - front-end sample clock, asynchronous to the core
   * - ``fec_clk``
     - in
     - 1
     -
     -
     - FEC clock, asynchronous to the core
   * - ``core_rst_n``
     - in
     - 1
     - released on ``core_clk``
     -
     - core reset, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     - released on ``cfg_clk``
     -
     - configuration reset, asserted asynchronously
   * - ``fe_rst_n``
     - in
     - 1
     - released on ``fe_clk``
     -
     - front-end side reset, asserted asynchronously
   * - ``fec_rst_n``
     - in
     - 1
     - released on ``fec_clk``
     -
     - FEC side reset, asserted asynchronously
   * - ``fe_tdata``
     - in
     - 24
     - ``fe_clk``
     -
     - sample, format in :doc:`arithmetic`
   * - ``fe_tvalid``
     - in
     - 1
     - ``fe_clk``
     -
     - a sample is offered
   * - ``fe_tready``
     - out
     - 1
     - ``fe_clk``
     - ``fe_rst_n``, ``core_rst_n`` synchronized
     - the block takes the offered sample
   * - ``sym_data``
     - out
     - 20
     - ``fec_clk``
     - ``fec_rst_n``
     - soft symbol, format in :doc:`arithmetic`
   * - ``sym_valid``
     - out
     - 1
     - ``fec_clk``
     - ``fec_rst_n``, ``core_rst_n`` synchronized
     - a soft symbol is offered
   * - ``sym_ready``
     - in
     - 1
     - ``fec_clk``
     -
     - the FEC takes the offered symbol
   * - ``axil_awaddr``
     - in
     - 8
     - ``cfg_clk``
     -
     - write address, byte address of a 32-bit register
   * - ``axil_awvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - write address valid
   * - ``axil_awready``
     - out
     - 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - write address ready
   * - ``axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     -
     - write byte strobes
   * - ``axil_wvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - write data valid
   * - ``axil_wready``
     - out
     - 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - write data ready
   * - ``axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - ``cfg_rst_n``
     - write response
   * - ``axil_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - write response valid
   * - ``axil_bready``
     - in
     - 1
     - ``cfg_clk``
     -
     - write response ready
   * - ``axil_araddr``
     - in
     - 8
     - ``cfg_clk``
     -
     - read address, byte address of a 32-bit register
   * - ``axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
     - read address valid
   * - ``axil_arready``
     - out
     - 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - read address ready
   * - ``axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - ``cfg_rst_n``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - ``cfg_rst_n``
     - read response
   * - ``axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - read data valid
   * - ``axil_rready``
     - in
     - 1
     - ``cfg_clk``
     -
     - read data ready
   * - ``pm_stop_req``
     - in
     - 1
     - asynchronous
     -
     - stop request from the power manager, synchronized on ``core_clk``
   * - ``pm_stop_ack``
     - out
     - 1
     - ``core_clk``
     - ``core_rst_n``
     - the datapath is stopped
   * - ``test_mode``
     - in
     - 1
     - set per mode
     -
     - 1 in scan, makes the clock gates transparent
   * - ``scan_en``
     - in
     - 1
     - set by the tester
     -
     - 1 while the chains shift
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain's clock
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain's clock
     -
     - scan chain outputs

``SCAN_CHAINS`` is set in ``keq_pkg``. The RTL drives ``scan_out`` low, and the chains are
stitched after synthesis.

Samples
-------

A sample is taken at a rising edge of ``fe_clk`` where ``fe_tvalid`` and ``fe_tready`` are both
high. Samples are taken in order, two for each symbol, and outside a core reset each one is used
exactly once. Block 0 starts on the first sample of a pair, and every block is the next 128
samples. Pairs are counted from the last common clear of the input FIFO (see Reset), and a core
reset alone keeps the count. If the old ring held the first sample of a pair when the core reset
came, the block takes the second sample from the FIFO and drops it, so that pair is lost with the
ring.

Outside a reset, ``fe_tready`` is high whenever the input FIFO has room. The ring writer empties
the FIFO faster than the channel fills it, so in service ``fe_tready`` stays high. It falls when
the ring has no free segment and the FIFO is full. That happens while the datapath is stopped,
or when the FEC holds the engine for longer than the spare segment of the ring lasts. For lack of
room ``fe_tready`` falls only after an even number of samples accepted since the FIFO was last
cleared, so a stream of sample pairs pauses only between pairs, and the full FIFO holds 15 or 16
samples. The front end may lower ``fe_tvalid`` at any time.

Order and sharing of samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the samples share ``u_overlap`` with the engine and the symbol queue. None of
this is visible at the port apart from ``fe_tready``.

* The engine has priority on both ports of ``u_overlap``, and a symbol write comes before a ring
  write on port 0. A waiting sample stays in the FIFO.
* A ring segment is written only while it is free. It waits once its last word is written, is
  taken at a slot start and is free again when the engine releases it after the copy. The ring
  writer and the engine therefore never use one address in the same cycle.
* A sample offered at the edge where ``fe_rst_n`` asserts may be lost, and is never stored twice.
* A core reset closes the port on an ``fe_clk`` edge, and a transfer on that edge is an ordinary
  transfer. The port closes by the pair rule, so with an odd count it stays open for the second
  sample of the pair.

Sample gaps
~~~~~~~~~~~

The decimation phase is fixed at the even outputs, and the kept coefficients place the symbol
centres on them. Any gap in the accepted sample stream must therefore be an even number of
samples, that is a whole number of symbols. This holds across a stop, a front-end reset and a
core reset alike, because the pairs are counted from the last common clear. The front end must
follow four rules:

* While ``fe_tready`` is low it drops samples only in whole symbols. A front end that finds
  ``fe_tready`` low for 19 sample periods drops 18 or 20 samples, never 19.
* It asserts ``fe_rst_n`` only between symbols, after an even number of accepted samples and with
  ``fe_tvalid`` low at that edge.
* After a reset of its side it resumes with the first sample of a symbol.
* It gives up a stream only after the second sample of a pair, also when it starts a new stream
  after a core reset.

The block helps with the first rule, because ``fe_tready`` falls for lack of room only between
pairs. A front-end reset between the two samples of a pair is not detected. The block keeps its
pair count across it, so the next sample completes the open pair.

An odd gap puts every later symbol half a symbol away from the centres that the coefficients were
trained for. The block cannot see the gap and does not correct it. ``core_rst_n`` may be asserted at
any time, also between the two samples of a pair, because block 0 then starts on the next pair
boundary of the FIFO's count (see Samples). For the same reason a core reset alone does not recover
from an odd gap that the front end caused, since the count keeps the gap. Only a common clear of the
input FIFO recovers, with ``core_rst_n`` and ``fe_rst_n`` asserted together and the front end
resuming with the first sample of a symbol.

Soft symbols
------------

A symbol is taken at a rising edge of ``fec_clk`` where ``sym_valid`` and ``sym_ready`` are both
high. The block sends one soft symbol for each symbol of the channel, in order, 64 for each
block. The symbols of block k leave in the slot that processes block k+1, so the first comes
from block 0 once block 1 is complete.

Once ``sym_valid`` is high it stays high, with ``sym_data`` unchanged, until the symbol is taken.
Only a reset lowers it without a transfer. ``fec_rst_n`` lowers it at once, and ``core_rst_n``
lowers it on a ``fec_clk`` edge after synchronization. In both cases the symbol stays on
``sym_data`` and is offered again when the port opens, unless the FEC took it at an earlier edge.
With ``sym_ready`` high, the output FIFO offers the symbols that it holds one every three
``fec_clk`` cycles.

The FEC may hold ``sym_ready`` low for any length of time. The symbol queue holds two blocks, and
a slot starts only when a whole block fits, so the back end never waits inside a slot. A slow FEC
holds the engine between slots, and the spare segment of the ring and then ``fe_tready`` take up
the difference.

Order and sharing of symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The back end writes the queue through port 0 of ``u_overlap``, after the engine's reads and
  before any ring write. The output stage reads it through port 1 in the cycles that the engine
  leaves free. A queue word is read only after it has been written.
* The output stage issues one queue read at a time, and only when the FIFO has room. The word
  enters the FIFO two cycles after the read.
* The block counts a transfer only when ``sym_valid`` was still high at the edge. If
  ``fec_rst_n`` asserts at the edge of a transfer, the block may offer that symbol again after the
  reset, and the FEC, which is in reset at that edge, must not keep it. A symbol taken at an
  earlier edge is never offered again.

Registers
---------

The AXI4-Lite slave has an 8-bit byte address and 32-bit data. :doc:`registers` gives the
register map, the fields, their reset values and the responses. The slave holds one write and
one read at a time. A write takes effect on the ``cfg_clk`` edge that raises ``axil_bvalid``.

Order of register accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A slot uses the fields as they stood when it started. A write that takes effect before the slot
  start is seen by the whole slot, and a later one waits for the next slot. The configuration
  reset behaves the same way, because it clears every field on one ``cfg_clk`` edge. All fields
  of one register change on the same edge, so a slot never sees half a write. Fields of different
  registers can land in different slots, so a change that must land in one slot is made with
  ``eq_freeze`` set or while the datapath is stopped.
* Reads and writes of one register, back-pressure on either response, unmapped addresses and byte
  strobes have the outcomes that :doc:`registers` gives in its table of meeting requests.
* The status bits come from the core through two-flop synchronizers on ``cfg_clk``, so a read
  shows a change in the core a few ``cfg_clk`` edges late, never a value caught half way. After a
  core reset, ``locked`` reads as 0 once the change has passed the synchronizers.
* ``lock_lost`` (STATUS bit 3) is set one ``cfg_clk`` edge after the synchronized ``locked`` falls,
  for a core reset while locked too, and stays set until a write of STATUS with bit 3 and
  ``WSTRB[0]`` high clears it. A fall on the edge of such a clear wins, so the bit stays set. A
  stop and restart of the datapath leave it as it was. :doc:`registers` gives the order of a read
  against a set or a clear on one edge.

Power manager
-------------

``pm_stop_req`` and ``pm_stop_ack`` form a four-phase handshake. The request is asynchronous and
is synchronized in clock control. The acknowledge is a registered output on ``core_clk``, high
from the first missing edge of the datapath clock to the first restored one.

Stop
~~~~

1. The power manager raises ``pm_stop_req``.
2. The engine finishes the slot in progress and starts no other, whatever the input count. A
   partial block stays in the ring.
3. Clock control closes the root clock gates and raises ``pm_stop_ack``. This takes at most the
   rest of the slot in progress and the synchronizer and gate cycles that :doc:`clocking_resets`
   gives.
4. The power manager may now stop ``fe_clk`` and ``fec_clk``, or reset the front-end and FEC
   sides. Coefficients, loop state, macro contents and FIFO contents are kept. The input FIFO
   fills and ``fe_tready`` falls.

The stop never waits for samples or for the FEC. A slot never waits for the FEC, because it
starts only with room in the queue, so a stopped ``fec_clk`` or a full queue does not delay the
acknowledge. A request that reaches the engine in the cycle in which a slot starts lets that slot
run to its end first. The power manager holds ``pm_stop_req`` high until ``pm_stop_ack`` rises.

A core reset during a stop opens the gates while the datapath reset is released. If
``pm_stop_req`` is still high, the gates close again after the reset and ``pm_stop_ack`` rises
again, so the block comes out of the reset stopped. The coefficient load then finishes after the
restart, before the first slot.

Restart
~~~~~~~

1. The power manager restarts any clock that it stopped and releases any reset that it asserted.
2. It lowers ``pm_stop_req``.
3. Clock control opens the gates and lowers ``pm_stop_ack``. The slot that is due starts as soon
   as a complete segment waits.
4. The power manager raises ``pm_stop_req`` again only after ``pm_stop_ack`` is low.

The first symbol from new samples leaves within the time that :doc:`specification` derives, well
inside three blocks of new samples. The sample gap rule applies across the stop.

Reset
~~~~~

Each reset may be asserted at any time, alone or with others, and the domains that are not in
reset keep running. :doc:`clocking_resets` gives the minimum length of each reset, the clocks that
must run during it and the edge on which each port opens again. A port takes a transfer in the
first cycle that it is open, like in any other.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect when asserted alone
     - at the ports
   * - ``core_rst_n``
     - Clears the datapath, clock control, the ring, the symbol queue and the loop state, and
       clears ``locked``. The samples in the ring and the symbols in the queue are dropped, and
       both FIFOs keep their contents. The root gates open, and may close again after release
       for a pending stop. After release the coefficients are loaded with the centre tap and the
       block restarts at block 0, taking the samples already in the input FIFO first, from the
       next pair boundary of the FIFO's count. The symbols in the output FIFO leave first.
     - ``pm_stop_ack`` low. ``fe_tready`` and ``sym_valid`` close on their own clock edges a
       few cycles after assertion, ``fe_tready`` by the pair rule, and reopen a few cycles after
       release.
   * - ``cfg_rst_n``
     - Returns every register field to its reset value on a ``cfg_clk`` edge. A transfer in
       progress is dropped without a response. The core takes the reset values at its next slot
       start, and the datapath keeps running.
     - AXI4-Lite ready and valid outputs low at once, until the port opens again.
   * - ``fe_rst_n``
     - Closes the front-end side of the input FIFO. The FIFO keeps its samples and the core keeps
       taking them. The datapath keeps running and waits for samples.
     - ``fe_tready`` low at once, until the port opens again.
   * - ``fec_rst_n``
     - Closes the FEC side of the output FIFO. The FIFO keeps its symbols, and the one on offer
       stays on ``sym_data``. The datapath keeps running until the symbol queue is full.
     - ``sym_valid`` low at once, and high again with the same symbol when the port opens.

Both FIFO pointers are cleared only when the resets of both sides of that FIFO are asserted
together (a common clear), so a reset of one side never loses or repeats a sample or symbol that has already been
accepted. The overlap is detected on the free-running core clock, and one registered level clears
both pointer sets, so a brief overlap clears both or neither. Each port then stays closed until
its own clock has seen the end of the clear. To reset the whole block, all four resets are
asserted together as :doc:`clocking_resets` describes.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every clock runs at 25 MHz. The clock gates
are transparent and every reset synchronizer output is held inactive. :doc:`floorplan` gives
the chains and :doc:`integration` what the chip must drive. In functional mode ``test_mode`` and
``scan_en`` are 0.
