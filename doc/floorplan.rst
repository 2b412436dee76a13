Floorplan and clocking
======================

Karisimbi-EQ is one flat level on sky130hd. Its eight SRAMs take two thirds of the placed area, so the
floorplan is mostly a matter of putting each macro where its ports meet the logic that uses them, and of
keeping channels for the address, data and supply pins that all four macro edges carry. Data flows from
the front-end samples on the west edge, through the FFT engine and bin unit in a central band, to the
soft symbols on the east edge. The flow finds every macro by name, and all positions below follow from
the core outline by the arithmetic in ``flow/floorplan.tcl``.

Outline
-------

The core holds the synthesized cells, with scan flops in place, and the macros at 46% utilization, in a
rectangle 1.4 times as wide as it is tall. The outline was derived once, from the frozen RTL's netlist
(80,655 cells from synthesis), and is fixed in ``flow/settings.tcl`` as ``die_size`` and ``core_box``.
A later netlist change therefore moves no macro, and the floorplan's log prints the utilization that
the netlist gives inside the fixed outline. The floorplan rule check holds the die and core to these
numbers.

.. list-table::
   :widths: 60 40

   * - cell area after scan replacement
     - 705,901 um2
   * - macro area, 6 x 479.78 x 397.5 plus 2 x 683.1 x 416.54
     - 1,713,352 um2
   * - core area, (cells + macros) / 0.46
     - 5,259,246 um2
   * - core height, sqrt(area / 1.4) = 1,938.20 um, rounded to 713 rows of 2.72 um
     - 1,939.36 um
   * - core width, 1.4 x height, rounded to 5,902 sites of 0.46 um
     - 2,714.92 um
   * - core, as drawn (aspect 1.3999)
     - 5,265,207 um2
   * - margin for the pins, 12 um rounded up to whole sites and rows
     - 12.42 um each side, 13.60 um top and bottom
   * - core box
     - (12.42, 13.60) to (2,727.34, 1,952.96) um
   * - die
     - 2,739.76 x 1,966.56 um (5,387,902 um2)

The core is larger than the plan's 2.60 by 1.85 mm because the synthesized cells take 0.71 mm2 against
the 0.5 mm2 planned. The tie cells, port buffers, clock trees and repair buffers that the flow adds
later come out of the 54% left free.

Macros
------

Each SRAM keeps a channel of at least 40 um on every side, inside the core, because all four of its
edges carry pins. The kit's macros have port 0 (read-write) data, mask and clock on the south edge and its
address on the west. Port 1 (read) has its data and clock on the north edge, and its address is split
between the east edge and the east end of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - instance
     - orientation
     - position
     - reason
   * - ``u_bank0`` to ``u_bank3``
     - MX
     - row A, centred in the four quarter columns, top edge 120 um below the core's
     - Mirrored, so port 1 read data faces south into the band, where the butterfly captures it in
       half a cycle. Write data faces the north strip.
   * - ``u_coef_re``, ``u_coef_im``
     - R0
     - row B, west of the trunk gap, bottom edge 120 um above the core's
     - Read data faces north into the band for the bin unit. Coefficient writes come from the south
       strip.
   * - ``u_spectra``
     - R0
     - row B, east of the trunk gap
     - As the coefficients.
   * - ``u_overlap``
     - R0
     - west end of the band, centred between rows A and B
     - Beside the input stage and the west pins. Port 1 read data faces north to the engine, and port 0
       faces away and is captured beside its pins.

Row B cannot hold the overlap buffer as well, because four macros and their channels need 2,645.8 um
of width, so ``u_overlap`` moved into the band. The top edge of every SRAM is placed 1.5 um below a multiple of
6.9 um, and x is on the 0.46 um site grid. With the outline above, row A runs from y = 1,484.7 to
1,882.2 um, row B from 134.0 to 550.5 um, and the band between them is 934 um tall.

The 6.9 um step is the global router's gcell, counted from the die's lower left corner. The router
takes all vertical capacity (met2 and met4) out of the gcell row that holds a macro's top edge, however
little of the macro reaches into it, so a cell pin in that row has no way up. With the edges 0.8 um above
a gcell boundary, the first cell row above ``u_spectra`` began 1.3 um below the next boundary, and
global routing overflowed at its read-data edge. Now the macro fills the top gcell row up to 1.5 um short
of its boundary, and the 4 um keep-out puts the first cell row wholly in the gcell row above it.

Clocks and the trunk
--------------------

===========  ==========  =========================================================
clock        period      relation
===========  ==========  =========================================================
core_clk     13.333 ns   root of ``clk_free`` and ``clk_dp``
cfg_clk      26.667 ns   divide-by-two of core_clk, edge-aligned, timed with it
fe_clk       93.284 ns   asynchronous
fec_clk      20 ns       asynchronous
===========  ==========  =========================================================

``core_clk`` enters at the middle of the south edge. The two root gates (sdlclkp_4 in
``u_clock_control``) sit next to the pin in the south strip, with the reset synchronizers. The trunk
runs north from there through a gap in row B at mid-width, 200 um between the macro edges, so 120 um
stay clear of both 40 um channels, against the 80 um needed. It reaches the centre of the band, where
the distribution to the banks, the coefficients and the spectra begins. ``clk_free`` follows the same
trunk, so clock control's flops land with the datapath within the skew limit. The other clock pins
stand within 60 um of ``core_clk``. Their trees are short, since their flops sit near their pins.

Pins
----

==========================================================  ====================================
pins                                                        place
==========================================================  ====================================
``fe_tdata``, ``fe_tvalid``, ``fe_tready``                  west edge, along the band
``sym_data``, ``sym_valid``, ``sym_ready``                  east edge, along the band
``axil_*``                                                  north edge
``core_clk``                                                south edge, at the middle
other clocks, resets, ``pm_stop_req``, ``pm_stop_ack``      south edge, within 60 um of the middle
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``       south edge, within 400 um of the middle
==========================================================  ====================================

Signal pins are on met2 (south and north) and met3 (west and east), and every signal routes on met1 to
met4.

Power grid
----------

The grid has met1 rails under the rows, met4 straps 1.6 um wide every 54.28 um, and met5 straps 1.6 um
wide every 27.2 um. The met4 straps stop at the macros, and the met5 straps cross them and join their met4
supply pins (``vccd1`` and ``vssd1``) through via4. The block's supply pins are the met5 strap ends on the
west and east edges, where the chip's ring meets them, so the drop is analyzed from those ends. Taps are
at most 14 um apart in every row.

Keep-outs
---------

Rows stop 4 um short of every macro, so no cell presses on a macro pin. A channel between neighbouring
macros in a row that is narrower than 160 um (four channel widths) carries a soft placement blockage,
since the placer otherwise fills it and global routing overflows at its mouth. With the outline above
that is the 120 um channel between the two coefficient macros. The banks stand 218 um apart and their
channels stay open for the bank write registers. The trunk gap and the band stay open too, because the
read capture registers must sit right at the read pins.

Scan
----

Every flop becomes a scan flop before the floorplan, so the outline counts them. After global placement
the chains are stitched by location into the ``scan_in`` and ``scan_out`` ports, each within one clock
domain. The last three chains shift ``cfg_clk``, ``fe_clk`` and ``fec_clk``, and all others shift
``core_clk``. Each domain's flops are split into vertical stripes of equal count, and a chain climbs the
west half of its stripe and comes back down the east half, so both its ends are near the south pins. No
chain ends on the first stage of a synchronizer.

==========  =======  ================================
domain      flops    chains of at most 600 flops
==========  =======  ================================
core_clk    8,297    14 needed, 15 planned (553 each)
fe_clk      434      1
cfg_clk     167      1
fec_clk     48       1
==========  =======  ================================

The core needs 14 chains, so 16 scan ports are too few and ``SCAN_CHAINS`` must be 18, which leaves a
chain of room for growth. With fewer ports the scan stage stops and says how many more are needed.

Checks
------

CI runs the flow through global placement. A stage fails on an unconstrained endpoint, on a name in the
constraints that matches nothing, on a macro outside the core or overlapping another, and on an
unconnected supply pin. ``scripts/check_floorplan.py`` then holds the placed database and the flow's
settings to the rules above: utilization and aspect, macro channels inside the core and apart, the rows
and the 80 um trunk gap, keep-outs and soft blockages, pin sides per interface and pin layers, each
macro's read and write pin sides as placed, signal layers, and every scan chain from its ``scan_in`` to
its ``scan_out`` in one domain with at most 600 flops. ``make ci-flow`` also runs it on a copy broken on
purpose (``flow/bad_floorplan.tcl``) and fails unless the check rejects it.

Clock tree as built
-------------------

Both root gates are fixed in the south strip, two rows above the ``core_clk`` pin, and a
``clkbuf_16`` one row below them drives the two from the pin, so that the pin has a single load as
every clock port of the block has. Behind the datapath gate a ``clkbuf_16`` drives the trunk north
through the row B gap to the root of the datapath tree, at the middle of its flops. From there the
H-tree branches through six levels of ``clkinv_16`` to leaf buffers (``clkbuf_16``), each of which
serves up to 24 flops within 70 um, as :doc:`specification` derives. The tree builder gives macros a
tree of their own that lands about 1 ns ahead of the flops, so the sixteen SRAM clock pins are taken
off ``clk_dp`` while the tree is built and then joined to the leaf net of the nearest flop.

Four steps after the tree builder come from the misses of run route-03:

* A driver of sinks whose sinks span more than 150 um (half perimeter) is copied until each copy's
  sinks span less, and each copy stands at the middle of its sinks and takes the driver's input. On
  run route-03 a ``cfg_clk`` driver reached eight flops over 1.9 mm, an ``fec_clk`` driver 19 over
  770 um and a datapath leaf with an SRAM clock pin 26 pins over 300 um, and 50 clock pins were over
  150 ps of slew at tt. The tree stage of run route-04 made 91 copies for 55 drivers.
* The global router can send a clock net round about in its congestion rounds. On run route-03 the
  level-5 net ``clknet_5_14_0_clk_dp``, five pins 274 um apart in the channel between banks 1 and 2,
  went west under bank 1, up the channel between banks 0 and 1 and back east above bank 1, 3.6 mm of
  guides and 0.49 pF at ss. Its 209 sinks came 0.8 ns after the rest, and made both the insertion and
  the skew miss. Every clock net is now routed a second time on an empty grid, and where its first
  route is longer by more than 100 um and 1.5 times, it takes the second route
  (``flow/clock_route.tcl``). In run route-04 that took six nets after the first route and one after
  the repairs. The second route comes last in the global-route stage, after the repairs: it leaves
  the router holding the clock nets alone, and in runs route-04 and route-05, where it came first and
  the repairs worked on a route read back from the guides, the repairs' reroutes saw an empty grid,
  put 19,542 nets mostly on met1 and crowded the mouth of the channel between banks 1 and 2, where
  the detailed router stuck (run route-05's record).
* ``clk_free`` and ``cfg_clk`` are far smaller trees. Each gets a ``clkbuf_16`` beside its gate or
  pin, which carries the clock over the long run to its tree's root buffer, and then ``clkbuf_2``
  cells beside that root buffer until the middle of its sinks' arrivals is within half a cell of the
  middle of the datapath's. Centring the ranges, not the means, keeps the configuration flops inside
  the datapath's spread. The tree stage sets the chains on placement parasitics, and the global-route
  stage sets them again on the routed wires: in run route-04 ``clk_free`` lost two of its eight
  cells, and ``cfg_clk`` kept its five.
* ``fe_clk`` and ``fec_clk`` have trees of their own and are not balanced against the core.

Latency on the final database of run route-08, as ``make clock-check`` reports it: the late arrival
at each sink with the derates, parasitics extracted with the kit's maximum, nominal and minimum rules
at ss, tt and ff, macro clock pins counted. Run route-03, before the four steps above, had core
latencies of 2.785 to 3.845 ns at ss and a skew of 1.061 ns.

==========================  ======  ===================  ======  ===================  ======
clock                       sinks   latency at ss        skew    latency at ff        skew
==========================  ======  ===================  ======  ===================  ======
core_clk                    8,013   3.016 to 3.397 ns    0.380   1.109 to 1.312 ns    0.203
cfg_clk                     167     3.043 to 3.598 ns    0.555   1.116 to 1.305 ns    0.189
core_clk with cfg_clk                                    0.582                        0.203
fe_clk                      436     2.131 to 2.243 ns    0.111   0.807 to 0.861 ns    0.053
fec_clk                     50      1.462 to 1.533 ns    0.071   0.554 to 0.587 ns    0.033
==========================  ======  ===================  ======  ===================  ======

The datapath tree has the gate, the trunk driver, six inverter levels and the leaf between the pin
and a flop. Its mean arrival at ss is 3.208 ns with the ``core_clk`` port driver, within the budget
of 3.43 ns that :doc:`specification` gives with that driver, and the latest sink is at 3.397 ns,
within the 3.5 ns limit. At tt the core skew is 0.244 ns and 0.291 ns with the
configuration flops. Clock-pin slew at tt is 138.7 ps on the worst of 8,650 pins in sign-off's clocks
check. The worst slew on any pin of the trees is 0.609 ns at ss, at the input of a ``cfg_clk``
buffer. The tree is built without wide-wire rules, so the trunk is routed on met3 and met4 at the
default width.

SRAM pins after routing
-----------------------

An SRAM input pin has a gate area of only 0.06 um2, which the flow writes into its run-time copy of
the macro's LEF because the kit's abstract gives none. A few hundred um of met3 or met4 that ends at
such a pin breaks the side-area antenna rule by more than diodes can repair, since diodes raise the
allowed ratio to 11,600 at most. The repair stage therefore puts a ``buf_4`` beside each SRAM input
whose routed net breaks the rule at the pin, and the long wire then ends at the buffer's input
(0.2475 um2), where a diode or two suffice. It does this on the detailed route and again in each round
of diodes, because the reroute of the repaired nets and their neighbours gives other SRAM inputs new
long runs.

The same buffer goes beside an SRAM read-data pin whose extracted load is above 90% of the macro's
limit of 27.56 fF. ``repair_design`` reports such a net on the extracted wires but sizes its buffering
on its own wire estimate, which sees no violation, so without this step sign-off found
``u_engine.u_bank1.u_sram/dout1[20]`` at 27.68 fF in run route-06.

In run route-08 the repair stage put 20 such buffers: 15 at SRAM inputs on the detailed route, two
more in each of the first two antenna rounds, and one at ``dout1[20]``. The rounds left no net over
the rule (route-06: 13), the worst read pin load was 23.93 fF at ss, and the worst setup slack at ss
through the buffers, on the flow's final extraction, was +3.936 ns on the read of ``dout1[20]`` and
+8.607 ns through an input buffer (estimates, since those paths rest on the SRAMs' typical view).
