grade-14: plan of the release run
=================================

Written before the run. The run is one ``make signoff`` from a clean clone placed beside the
project's checkout, so that the lock check runs, with ``build/`` a link to an emptied folder under
``/var/cache``, and nothing heavy beside it except one CI run. Its record will give the actual
times against these.

Schedule
--------

``make signoff`` (commit da19c05 and later) makes every step a target under ``build/release/`` and
starts it once the steps that it reads have ended. Release 1.1's flow, the ECO and the three
sign-off runs lie on the longest path and run at normal priority. The grade's flow runs at ``nice
10`` and the three lanes of own checks at ``nice 15``, so that they take the cores that the longest
path leaves. No step changes its pinned thread count (eight, twelve in detailed routing, four for
each sign-off run and the views), and at most two sign-off runs and two own checks run at once.
That is less than grade-12's first hour, which ran both flows beside a CI run.

Expected times
--------------

Times are hours and minutes from the start of the make. Release 1.1's flow is taken at route-10's
stage times, when it ran alone (1 h 55 min to GDS), plus 10 minutes for the grade beside it at a
lower priority. The grade's flow is taken at grade-12's stage times beside release 1.1 (2 h 10
min), plus about 45 minutes for yielding release 1.1's detailed route and repair: its own
detailed route starts while release 1.1's runs on twelve threads and gets about three cores until
that ends. The sign-off runs are taken at grade-12's (release 1.1 44 minutes, the grade 48, both
beside another sign-off run), the ECO at grade-12's 18 minutes beside a sign-off run, and the lanes
at grade-12's step times (views 16 minutes, clock check 6 and its fault 9, power ratio 15 and its
fault 15, scan flush 2 and its fault 2; source checks about 2 minutes each).

====================  ===============================================  ========  ========
step                  starts after                                     start     end
====================  ===============================================  ========  ========
sources               the make's start                                 0:00      0:01
base-flow             sources                                          0:01      2:05
grade-flow            sources                                          0:01      2:55
source lane (8)       sources                                          0:01      0:20
eco                   base-flow                                        2:05      2:23
signoff-base          base-flow                                        2:05      2:50
signoff-eco           eco                                              2:23      3:13
ECO lane (7)          eco                                              2:23      3:30
signoff-grade         grade-flow, eco and signoff-base                 2:55      3:45
grade lane (7)        grade-flow                                       2:55      4:05
====================  ===============================================  ========  ========

The make is expected to end at about 4 h 05 min, with the grade's lane last. The aim is to end
within 4 h 30 min. The longest path runs through the grade's flow, so a slower grade moves the
end one for one; if release 1.1's flow takes grade-12's 3 h 2 min, the grade's sign-off run waits
for release 1.1's, and the end moves to about 4 h 40 min. The ECO's sign-off run in grade-12 had
not ended after 71 minutes beside the grade's sign-off run and the own checks, against 34 minutes
in route-10; at 75 minutes here it would end at 3:38, still before the grade's lane.

Revised after the rehearsal
---------------------------

Run grade-13 rehearsed this make on commit 04f3bf7 and ended in 3 h 05 min, all three sign-off runs
passing. The estimate above took the grade's flow to yield 45 minutes to release 1.1's, which it
did not. Taken from the rehearsal's times, the release run is expected as follows; the grade's
sign-off run waits for release 1.1's, which is the longest path:

====================  ========  ========
step                  start     end
====================  ========  ========
sources               0:00      0:00
base-flow             0:00      2:05
grade-flow            0:00      1:55
source lane (8)       0:00      0:03
eco                   2:05      2:17
signoff-base          2:05      2:35
signoff-eco           2:17      2:48
ECO lane (7)          2:17      2:53
signoff-grade         2:35      3:06
grade lane (7)        1:55      2:33
whole make                      3:06
====================  ========  ========

A CI run beside it, as the plan allows, would slow the first half hour, when both global placements
run, by some minutes.

Databases expected
------------------

Every database must equal grade-12's to the bit: release 1.1's stages as in route-10 (``7_cts.odb``
``f7fecf32bc6bc7e24373f6ac8a1c873b``, ``8_global_route.odb`` ``04fd31ee3ce60539d48130155fa498e4``,
``9_detail_route.odb`` ``aa42f0e5290ad817205701ab9c5b9b5e``, ``final.odb``
``9e5e701097c63ee8553a7efbceb25432``), the ECO's ``final.odb`` (``65f260ee828aa0e2809ce9610c154b07``),
and the grade's ``7_cts.odb`` (``594356fe3d3b2d2ffaebd79573da22f2``), ``9_detail_route.odb``
(``8f186481a00154b3a59312dfe18a8ad9``) and
``final.odb`` (``8b47ef821539bc86053b3d9946fc5abc``, run grade-12's build folder). The testbench
change of run grade-13 is not an input of any stage.
