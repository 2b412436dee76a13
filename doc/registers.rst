Registers
=========

The register file is an AXI4-Lite slave on ``cfg_clk`` with an 8-bit byte address and 32-bit data.
Registers are word aligned, and address bits 1:0 are ignored. The core copies every field at the
start of each slot and uses that copy for the whole slot, so a write takes effect from the next slot
on. The number formats and the use of each field are given in the arithmetic description (section
"Register fields used by the datapath").

Register map
------------

Bits not listed read as zero, and writes to them are ignored.

=======  ============  =====================  ======  ======  ========  ====================================================
address  register      field                  bits    access  reset     meaning
=======  ============  =====================  ======  ======  ========  ====================================================
0x00     ID            id                     31:0    RO      4B455101  block identifier
0x04     CTRL          qam256                 0       RW      1         256-QAM when 1, 64-QAM when 0
0x04     CTRL          err_mode               2:1     RW      0         0 and 3 automatic, 1 constant modulus,
                                                                        2 decision directed
0x04     CTRL          eq_freeze              3       RW      0         holds every coefficient
0x08     STEP          eq_step                4:0     RW      4         coefficient step, a right shift
0x08     STEP          dfe_step               12:8    RW      20        feedback tap step, a right shift
0x0C     LOOP          kp_shift               4:0     RW      3         proportional gain of the carrier loop
0x0C     LOOP          ki_shift               12:8    RW      4         integral gain of the carrier loop
0x10     CMA_RADIUS    cma_radius             15:0    RW      7590      constant-modulus radius
0x14     LOCK          lock_thresh            15:0    RW      896       lock when the block metric is below
0x14     LOCK          unlock_thresh          31:16   RW      1024      unlock when the block metric is above
0x18     STATUS        locked                 0       RO      0         lock detector output
0x18     STATUS        dd_mode                1       RO      0         the current block uses decision-directed errors
0x18     STATUS        stopped                2       RO      0         the datapath clock is stopped (``pm_stop_ack``)
0x18     STATUS        lock_lost              3       RW1C    0         set when ``locked`` falls, cleared by writing 1
=======  ============  =====================  ======  ======  ========  ====================================================

Reset values are decimal except the ID. The STATUS bits 2:0 come from the core and reach ``cfg_clk``
through two-flop synchronizers before the read multiplexer, so a read shows a change two or three
``cfg_clk`` edges after it happens. A core reset clears ``locked`` and ``dd_mode`` and keeps
``stopped`` low until the next acknowledged stop.

Loss of lock
------------

Firmware that polls STATUS can miss a loss of lock that is shorter than its poll interval, such as
one caused by a burst of impulse noise. ``lock_lost`` holds every such loss until firmware clears it.

The register file keeps the synchronized ``locked`` of the previous ``cfg_clk`` edge. ``lock_lost``
is set on every edge at which that previous value is 1 and the current one is 0, so it rises one
``cfg_clk`` edge after a read first shows ``locked`` at 0. Every fall counts, whatever its cause.
A fall of the lock detector's output sets it, and so does a core reset while the block is locked,
because the reset clears ``locked``. A stop of the datapath clock keeps ``locked`` as it is, so a
stop and restart sets nothing.

Writing STATUS with bit 3 set, with ``WSTRB[0]`` high, clears ``lock_lost`` on the edge at which the
write takes effect. A write with bit 3 low, or with ``WSTRB[0]`` low, leaves it as it is. The other
bits of STATUS are read-only and writes to them are ignored. A fall and a clear on the same edge
leave ``lock_lost`` set, so no loss is missed.

The configuration reset clears ``lock_lost`` with the other fields. The previous value of ``locked``
clears together with the synchronizers at the start of that reset, so the reset itself never sets
``lock_lost``. In release 1.1 and earlier, STATUS has no bit 3 and a write to it is answered with
SLVERR.

Transfers
---------

The write address and write data channels are accepted independently, each into a holding register
of its own, in either order. ``AWREADY`` and ``WREADY`` are high while their holding register is
empty. The write takes effect on the first ``cfg_clk`` edge at which both are held and no earlier
write response is waiting, and ``BVALID`` rises on that same edge. With both channels offered together
and ``BREADY`` high, a write therefore takes one edge for the handshakes and the next for the
register update and the response.

A read is accepted when no read response is waiting. The data and response are taken from the
registers on the edge of the ``ARVALID`` and ``ARREADY`` handshake, and ``RVALID`` rises on that edge.
``ARREADY`` stays low until the response has been taken, so one read is outstanding at a time.

Reads and writes use separate state, so a read can complete while a write waits for its data or for
``BREADY``, and the reverse.

Where requests meet
-------------------

================================================  ==========================================================================
case                                              outcome
================================================  ==========================================================================
read and write of one register                    A read returns the value before any write that takes effect on the edge
                                                  of its address handshake or later. A read accepted after the edge that
                                                  raises ``BVALID`` returns the new value. With AW, W and AR all accepted
                                                  on one edge, the read returns the old value.
write address before data                         The address waits in its holding register. ``AWREADY`` stays low until
                                                  the write has taken effect.
write data before address                         The data and strobes wait in their holding register. ``WREADY`` stays low
                                                  until the write has taken effect.
back-pressure on B                                ``BVALID`` and ``BRESP`` hold until ``BREADY``. One more address and one
                                                  more data word can be accepted meanwhile, and that write takes effect on
                                                  the edge after the response is taken.
back-pressure on R                                ``RVALID``, ``RDATA`` and ``RRESP`` hold until ``RREADY``. No other read is
                                                  accepted meanwhile.
unmapped address (0x1C to 0xFC)                   A read returns zero with SLVERR. A write changes nothing and is answered
                                                  with SLVERR.
write to ID                                       Changes nothing and is answered with SLVERR.
write to STATUS                                   Answered with OKAY. Clears ``lock_lost`` when bit 3 is set and
                                                  ``WSTRB[0]`` is high, and changes nothing else.
fall of ``locked`` and clear on one edge          ``lock_lost`` stays set. The write is answered with OKAY as usual.
read on the edge that sets ``lock_lost``          The read returns the value before that edge, with ``lock_lost`` at 0 and
                                                  ``locked`` already at 0. A read accepted on a later edge returns 1.
read and a clearing write of STATUS together      With AW, W and AR accepted on one edge, the write takes effect on a later
                                                  edge, so the read returns ``lock_lost`` at 1. A read accepted on the edge
                                                  at which the write takes effect also returns 1, and a read accepted after
                                                  that edge returns 0 unless ``locked`` has fallen again.
byte strobes                                      A byte lane whose strobe is low keeps its value. A field that spans two
                                                  lanes is written lane by lane, so CMA_RADIUS written with WSTRB = 0010
                                                  changes bits 15:8 only. WSTRB = 0000 changes nothing and is answered
                                                  with OKAY.
during the configuration reset                    Every ready and valid output is low, so no transfer is accepted. A
                                                  transfer in progress is dropped without a response, and the master is
                                                  expected to be reset as well.
first cycles after the configuration reset        Counting ``cfg_clk`` edges after ``cfg_rst_n`` rises, the fields are held
                                                  at their defaults up to edge 4, and ``AWREADY``, ``WREADY`` and
                                                  ``ARREADY`` rise on edge 5. A request offered from the release is
                                                  accepted on edge 6 and sees the default values.
during a core reset or a stop                     Registers stay accessible. The core takes the current fields at its
                                                  first slot start after the reset or the restart. A core reset while
                                                  locked sets ``lock_lost``, and a stop does not.
================================================  ==========================================================================

Configuration reset
-------------------

``cfg_rst_n`` clears the AXI4-Lite ready and valid outputs at once through the register file's reset
synchronizer. The fields and the transfer state are cleared by a second, synchronized copy of that
reset, which asserts and releases on ``cfg_clk`` edges. The core reads the fields on timed paths, and
this copy keeps every field change on a clock edge, so a reset can never tear a field inside the
core's setup window. The fields reach their defaults on the third ``cfg_clk`` edge after
``cfg_rst_n`` falls.
