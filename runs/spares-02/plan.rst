spares-02: plan of the release run
==================================

Written before the run. The run is one ``make signoff`` from a clean clone placed beside the
project's checkout, so that the lock check runs, with ``build/`` a link to an emptied folder under
``/var/cache``, and nothing heavy beside it except one CI run. It makes release 1.1, the release
1.2 ECO and the 90 MHz grade as run grade-14 did, and release 1.3 (the spare cells) as well. Its
record will give the actual times against these.

New steps
---------

Release 1.3 is made once the ECO's database is written (step ``spares``, at normal priority, on the
longest path). Its sign-off run (``signoff-spares``) starts once the ECO's sign-off run has ended,
so that at most two sign-off runs share the machine. Its own checks join the ECO's lane after the
ECO's checks: the hand-off views, the spare check and its four planted faults, the clock check, the
power ratio and the scan flush, each beside its planted fault.

The times of the old steps are grade-14's. The stage times of release 1.3 are run spares-01's,
measured in this project's build beside nothing heavy: placement 322 s, route 382 s, stubs and the
list of moved nets about 30 s, final database with its timing 177 s and GDS 11 s, 15.4 minutes in
all. The step is taken at 20 minutes, since in the make it runs beside the ECO's and release 1.1's
sign-off runs. Its sign-off run is taken at 35 minutes (the ECO's took 29 in grade-14, beside the
grade's), and its lane at grade-14's step times for the ECO (views 10.5 minutes, clock check 4.5
and its fault 4.7, power ratio 7 and its fault 7.7, scan flush 1 and its fault 1) plus 4 minutes for
the spare check and its faults.

====================  ============================================  ========  ========
step                  starts after                                  start     end
====================  ============================================  ========  ========
sources               the make's start                              0:00      0:00
base-flow             sources                                       0:00      1:47
grade-flow            sources                                       0:00      1:38
source lane (8)       sources                                       0:00      0:03
eco                   base-flow                                     1:47      1:58
signoff-base          base-flow                                     1:47      2:14
signoff-eco           eco                                           1:58      2:27
ECO lane (7)          eco                                           1:58      2:34
signoff-grade         grade-flow, eco and signoff-base              2:14      2:41
grade lane (7)        grade-flow                                    1:38      2:14
spares                eco                                           1:58      2:18
signoff-spares        spares and signoff-eco                        2:27      3:02
spares lane (10)      spares and the ECO lane                       2:34      3:15
whole make                                                                    3:15
====================  ============================================  ========  ========

The make is expected to end at about 3 h 15 min, with release 1.3's lane last, inside the aim of
4 h 30 min. Release 1.1's, the ECO's and the grade's databases must equal grade-14's to the bit,
since release 1.3 changes none of their inputs. The scan flush of the ECO and the grade now also
fails on a flop that is on no chain, and no flop of theirs is (release 1.2's 8,652 flops are all on
its 18 chains, ``scripts/scan_netlist.tcl`` on the ECO's final database in this session).
