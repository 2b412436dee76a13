spares-01: release 1.3, the spare-cell stage on release 1.2's database
======================================================================

What was run
------------

The release 1.3 stage (``flow/spares.mk``) was written and run several times in the project's own
build, on release 1.2's final database of run grade-14 (``build/eco/final.odb``, md5
65f260ee828aa0e2809ce9610c154b07, not rebuilt here). Each try is below, with what it showed and
what changed after it. The stage of the last commit does not yet build release 1.3: its route
stops with 6 spacing violations (below), so there is no final database of it. The checks below ran
on the database of an earlier try, built at 03:05 UTC, whose stubs the router had dropped. No
``make signoff`` ran, no whole sign-off run of ``karisimbi_eq_spares`` ran, and release 1.1's, the
ECO's and the grade's databases were not rebuilt in this run.

.. image:: layout.png
   :width: 600

The pictures are of the 03:05 database (``build/spares/final.odb`` of that try), drawn by
``flow/picture.tcl`` with the spares highlighted (``PICTURE_HIGHLIGHT="spare_??_*"``). The
placement is the same in every later try, since the placement step gives the same clusters each
time. The zoomed picture shows cluster ``spare_19`` (a lattice point at 2352.4, 893.6 um) with
the routed wires on met1 to met4.

.. image:: zoom.png
   :width: 600

Placement
---------

The placement step (``flow/spares_place.py``) read 1,399,432 routed shapes of the start nets and
2,045,910 filler sites in 101,026 runs. The lattice offset that needs the fewest clusters is (180,
160) um from the core's lower-left corner. It gives 40 lattice points in the standard-cell area,
and 43 more targets bring every register and logic cell within 185 um of a target. Once placed,
some ``dfrbp_1`` had gone far from their targets in crowded areas, so rounds of added clusters
followed::

    SPARES: round 0: 83 clusters, 687 cells beyond 198 um of some kind of spare {'a21oi_1': 1, 'conb_1': 6, 'dfrbp_1': 680}
    SPARES: round 1: 87 clusters, 59 cells beyond 198 um of some kind of spare {'dfrbp_1': 59}
    SPARES: round 2: 89 clusters, 22 cells beyond 198 um of some kind of spare {'dfrbp_1': 22}
    SPARES: round 3: 90 clusters, 0 cells beyond 198 um of some kind of spare {}
    SPARES: 2704 fillers removed
    SPARES: 1623 new fillers
    SPARES: 890 spares on a row band clear of start-net shapes, the others with their own met1 and one access point of each pin clear of them
    SPARES: 90 clusters (40 on the lattice, 50 added), 1800 spare cells, 16440.8 um2

The plan expected about 54 clusters and 900 to 1,200 cells. The 54 assume an unbounded plane: the
SRAMs remove 24 to 32 of the lattice's points, depending on the offset, and the cells along an
SRAM's side or the core's edge are then up to 340 um from the nearest remaining point. The added
clusters stand there and where a ``dfrbp_1`` found no clear site near its target. The spares take
16,440.8 um2, 0.3% of the core. A cluster's extent is 17 to 100 um, the large ones in the crowded
middle of the die, where each cell takes the nearest clear site.

Every start cell kept its place. ``signoff run signoff/karisimbi_eq_spares.toml --only frozen`` on
the 03:05 database passed 8 of 8 items (ports, pins, pin order, outline, placement, clock tree and
netlist with 0 changes outside ``spare_*``), with cells_added 1,620, cells_removed 0, cells_resized
0, cells_moved 0 and nets_rerouted 290 (the 180 tie nets and the 110 start nets listed below). The
removed fillers needed no entry in the except list.

Routing, and what was tried
---------------------------

The tries, in order:

#. **Start nets as obstructions in a scratch copy.** Every net but the tie nets was removed, and
   its wire shapes near a cluster (2,174,534 of them, with the removed cells' pins) became routing
   obstructions. The detailed router stayed at 130 to 140 violations, and its memory rose to 43 GB
   in the later iterations, so the run was stopped.
#. **Start nets as special wiring in a scratch copy** (each net's wire copied into special wires,
   its guides cleared). The router left 95 to 115 shorts and spacing violations after 36
   iterations, between tie nets and start nets at spare pins, where the access point that the router
   picked lay under a start net's met1 (``srcs: net:cfg_live\[7\] net:spare_70_hi``, and so on).
   At the end it stopped with a segmentation fault in ``drt::io::Writer::updateDbAccessPoints``
   (``odb::dbITerm::setAccessPoint``). A first pass of the same kind had stopped with
   ``[ERROR DRT-0300] Preferred access point is not found``. The scratch copy was given up.
#. **The ECO's route stage on the database itself** (``flow/functional_eco_route.tcl``, with the
   guides of the new nets from the incremental global route of the placement step). The route
   converged to 0 violations in 382 s, with no antenna violation, and moved 110 start nets, 108 of
   them within 5 um of a spare and all within 17.6 um (``build/spares/spares_rerouted.txt``).
#. **Stubs drawn after that route.** ``spare_09_xor2_1_0/X`` had no access point left: a tie net's
   via1 (``M1M2_PR`` at 60 nm from the pin) leaves 95 nm to the stub's pad, against 140. Drawing
   the stub there and routing the 43 nets in its way (39 tie nets and 4 start nets) once more stopped
   three times on ``[ERROR DRT-1231] Pin spare_06_dfrbp_1_0/Q does not have access point``. Taking the
   outputs off their stub nets for that route gave 4,776 violations, stub against pin, and was
   stopped.
#. **Stubs drawn before the route, as wires.** The route converged to 0 violations, but the router
   drops the wire of a net with one pin, so the database of 03:05 has no stub at all (the spare check
   below).
#. **Stubs reserved as obstructions through the route** (pad and one met1 track pitch of wire), to
   be drawn after it. The route stayed at 19 to 20 violations, stub against tie wire, and was
   stopped. Preferring stubs clear of the access of the input pins round them left 4 violations;
   square pads (``L1M1_PR_C``, with the plain pad and a wire where no square fits between the rails,
   476 of 1,710) left 6, all ``Metal Spacing`` between a stub reservation and a HI tie net::

       srcs: obstruction:  net:spare_29_hi   bbox = (1274.1350, 1260.3250) - (1274.1870, 1260.4050) on Layer met1
       srcs: obstruction:  net:spare_63_hi   bbox = (943.8950, 1878.4750) - (943.9550, 1878.5550) on Layer met1
       srcs: obstruction:  net:spare_46_hi   bbox = (903.8750, 558.6750) - (903.9850, 558.9050) on Layer met1
       srcs: obstruction:  net:spare_83_hi   bbox = (1107.6350, 1037.3950) - (1107.7050, 1037.6250) on Layer met1
       srcs: obstruction:  net:spare_24_hi   bbox = (2176.6950, 1078.5350) - (2176.8050, 1078.7650) on Layer met1
       srcs: obstruction:  net:spare_73_hi   bbox = (363.8350, 759.9250) - (363.9450, 760.1350) on Layer met1

   This is the stage as committed. Four of the six places are the same in the last two tries, so
   the next step is to move those stubs: take the reservations that the router reports out of the
   route, let it route those tie nets, and draw the stubs at the first point that is clear
   afterwards.

Checks on the last database
---------------------------

``make spare-check`` (``scripts/spare_check.py``) on the 03:05 database, in 9 s::

    kind       spares  distance beyond  farthest cell (x, y um) and its nearest spare
    a21oi_1        90  193.4 um      0  input23090 (1015.2, 15.0), spare_62_a21oi_1_0
    a22oi_1        90  192.2 um      0  u_engine.captured\[74\]$_DFF_P_ (1678.3, 1421.2), spare_45_a22oi_1_0
    buf_4          90  196.0 um      0  place22755 (783.4, 148.2), spare_62_buf_4_0
    clkinv_1      180  186.6 um      0  u_bin_unit.u_spectra.u_sram_40 (1463.5, 183.6), spare_03_clkinv_1_0
    conb_1         90  197.7 um      0  _116856_ (710.5, 1274.3), spare_34_tie
    dfrbp_1       180  196.8 um      0  _070692_ (2138.3, 1562.6), spare_40_dfrbp_1_0
    dfxtp_1       180  193.7 um      0  _086774_ (1312.2, 1399.4), spare_77_dfxtp_1_0
    diode_2       180  185.9 um      0  _074529_ (1958.9, 1472.9), spare_36_diode_2_0
    mux2_1         90  191.8 um      0  _085718_ (840.0, 1358.6), spare_34_mux2_1_0
    nand2_1       180  192.2 um      0  u_bin_unit.coef_re_d\[2\]\[15\]$_DFF_P_ (705.9, 548.1), spare_09_nand2_1_0
    nor2_1        180  189.7 um      0  _120044_ (1013.6, 1176.4), spare_28_nor2_1_0
    o21ai_0        90  196.0 um      0  place22755 (783.4, 148.2), spare_62_o21ai_0_0
    xnor2_1        90  193.3 um      0  _071160_ (84.0, 1162.8), spare_26_xnor2_1_0
    xor2_1         90  194.6 um      0  _074476_ (1961.2, 1459.3), spare_45_xor2_1_0
    2. Inputs: 3600 spare inputs, 3600 on a tie net of their own cluster
    3. Outputs: 1710 spare outputs, 0 alone on their net with a met1 stub through an mcon via on the pin
    4. Tie cells: 90 conb_1 spares, 90 with only fillers or free sites beside them in their row
    5. Scan and clock: 0 scan masters among the spares, 1890 spare nets, 360 flop clock pins
    6. dont_touch: 1800 spares and 1890 spare nets, 0 other dont_touch cells
    7. Counts: 90 clusters; 1710 spare cells (16102.9 um2), 90 tie cells (337.8 um2), 1800 in all (16440.8 um2)
    SPARE CHECK FAIL no stub on spare_00_a21oi_1_0/Y: net spare_00_a21oi_1_0_Y has no wire

The reach, the ties, the tie cells' padding, the isolation and dont_touch pass, and the stubs fail,
as they must on that database. The same check passed outright on a database of the fourth try
(``9_stubs.odb`` of 02:37, stubs drawn after the route), and its planted faults failed there, each
on its own reason in the last line:

- ``cluster``: cluster 02 removed, ``SPARE CHECK FAIL distance a21oi_1 353.6 um over 200 um at
  wire23771, 23 cells beyond``
- ``floating``: ``FAIL floating input spare_00_dfrbp_1_0/D``
- ``stub``: ``FAIL no stub on spare_00_buf_4_0/X: net spare_00_buf_4_0_X has no wire``
- ``abut``: ``spare_03_tie`` moved one site right, ``FAIL tie cell spare_03_tie abuts on the right
  TAP_TAPCELL_ROW_128_3_30057 (sky130_fd_sc_hd__tapvpwrvgnd_1)``

That database was not routed clean (its rerouted tie nets were never routed), so these results stand
for the check and its faults and not for release 1.3. The check now also takes a stub that is the
square pad of its mcon alone, where the pad meets the met1 minimum area; that change has not run yet.

The scan flush's new rule, that no flop may be off every chain unless ``SCAN_EXCLUDE`` names it,
ran on release 1.2's final database (``scripts/scan_netlist.tcl``): "Flops on no chain: 0, of which
0 excluded by name". Its first version compared escaped and unescaped names and reported 8,555 flops
off every chain on that database, which the fix mended. It has not yet run on a database with
spares, with or without the exclusion. The clock check, the power ratio, the hand-off views and the
sign-off run were not run on release 1.3.

Slack against release 1.2
-------------------------

Not measured: no database of release 1.3 was signed off. The 03:05 database (tie nets routed,
110 start nets moved, no stubs) gave, in ``flow/final.tcl``'s own timing on extracted wires, setup
+0.208 ns and hold +0.036 ns, the same as release 1.2's sign-off figures at ss and ff to the
picosecond (``ECO SLACK PASS``). The per-mode, per-corner table against release 1.2, the leakage
of the spares, the power ratio and the IR drop wait for the sign-off run of a clean database.

What failed or went unchecked
-----------------------------

- Release 1.3 is not built: the last stage's route leaves 6 spacing violations between stub
  reservations and tie wires. No sign-off run of ``karisimbi_eq_spares``, and none of the make's
  own checks on it, ran.
- The start nets are not held as the plan asks. The ECO's route stage moved 110 of them (the list is
  in ``build/spares/spares_rerouted.txt``; none is committed), and the plan's way of holding them, as
  special wiring in a scratch copy, failed in the router (try 2).
- 90 clusters and 1,800 cells, against the plan's 54 and 900 to 1,200 (placement section).
- ``make signoff`` with release 1.3 in it has not run; its plan is :doc:`spares-02's plan
  <../spares-02/plan>`.
- CI with the new configuration's lock and design check (``make spares-design``) ran once on a
  clean clone of 04e49a0 with an empty HOME, on a machine with nothing else running: "ci: 18
  passed, 0 failed in 866 s".
