.. ============================================================================
.. 024_top_revision_route.rst : revision 1.2 on the final RTL to GDS
.. ============================================================================

==============================================
Run 024: Revision 1.2 on the Final RTL, to GDS
==============================================

1 Run
=====

Run 024 took the top of revision 1.2 from its RTL to GDS with ``make
top-route`` and then ``make top-final`` in a clone of commit 32a9ea7, whose RTL has the crossing
change with the receivers' wait after reset, against the tile's views of run
021. The clone was brought forward to commit bce31eb (the guide script's
fix) while its global route ran, before the script was sourced, so the
route stamp records the earlier script's hash. The tile's build was copied
from run 021's, which is byte for byte run 013's, and its stamps were
written again for the clone's path. It is not a clean run: the release needs
``make signoff`` from a clean checkout.

The stages took the times below, on 8 threads, beside other work.

=============================  ==============
Stage                          Time
=============================  ==============
Synthesis                      2 min 11 s
Floorplan, taps, grid          3 min 5 s
Placement                      9 min 14 s
Clock tree                     8 min 59 s
Global route and repair        19 min 4 s
Detailed route                 1 h 49 min
ECO, fill, reports and GDS     11 min 40 s
=============================  ==============

2 Clock tree and global route
=============================

The clock tree step gave 1,915 registers the route margin of hold, 210 of
the 651 port-fed ones through nets longer than 50 um (run 023: 167 of 648;
the framer's input pins now stand over the tile rows), and inserted 1,365
hold buffers. The global route, with the framer runs kept out of it, needed
14 extra iterations (8 min 53 s) and ended with no overflow at 442.6 mm
without the runs. Its repair inserted 276 buffers on 119 nets for slew and
386 hold buffers. The estimate then read:

::

  globalroute__timing__setup__ws   54.0793
  globalroute__timing__hold__ws     5.00078
  globalroute__timing__drv__max_slew 7

Setup was repaired to +83.8 ps against the 80 ps margin, and the hold
buffers that followed took it back to +54.1 ps, against +80.8 ps in run
021's global route. Since run 021's sign-off read 72 ps less than its global
route, the setup goal of +15 ps at SS is at risk.

3 Detailed route
================

The detailed router followed the global route's guides and the straight
guides of the 513 framer runs and ended with no violation after seven
iterations, in 6,572 s on 8 threads beside the tile's rebuild (run 025):

::

  [INFO DRT-0199]   Number of violations = 8723.     (0th iteration)
  [INFO DRT-0199]   Number of violations = 2367.
  [INFO DRT-0199]   Number of violations = 1849.
  [INFO DRT-0199]   Number of violations = 76.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 490665 um.

``make spine-report`` on the routed database (5_route.odb) compares it with
release 1.1 below (runs 017 and 021 give the same figures, their databases
being equal byte for byte).

=========================================  ===============  ===============
Figure                                     Release 1.1      Run 024
=========================================  ===============  ===============
Framer wire, whole die                     206.1 mm         252.2 mm
Framer wire in the spine                   205.8 mm         96.4 mm
Framer wire over the tile rows             0.2 mm           153.7 mm
Other wire in the spine                    214.6 mm         218.8 mm
All wire in the spine                      420.4 mm         315.2 mm
All wire                                   436.1 mm         490.7 mm
Flow repeaters in the spine                5,857            4,113
Of them on framer nets                     3,208            1,209
Flow repeaters on framer nets              3,213            2,658
Detailed router, 0th iteration             8,622            8,723
Detailed route                             4,964 s (021)    6,572 s
=========================================  ===============  ===============

The spine carries 25% less wire and 30% fewer repair buffers, but the bus
itself is 22% longer, because each bit now jogs out of the spine and back
at both ends, and the die's wire is 12.5% longer. On framer nets the 1,534
BUFx12f wire repeaters of release 1.1 gave way to the 1,026 BUFx4f
repeaters of the floorplan, and hold buffers on the framer's input paths
fell from 653 to 606.

The routed top is drawn below, each tile's cells from its own layout, the
framer stages at the two ends of the spine.

.. image:: images/024_cranefly_fec_routed.png

4 ECO stage
===========

The top's ECO stage (threshold swaps on the extracted routed database,
``flow/cranefly_fec/eco.tcl``) read:

::

  before  hold WNS    -17.3 ps TNS     -24.6 ps, setup WNS     55.2 ps TNS       0.0 ps
  ECO slew: round 1, 26 pins over the limit, 4 swaps
  ECO slew: round 2, 9 pins over the limit, 0 swaps
  after   hold WNS     -1.4 ps TNS      -2.1 ps, setup WNS     55.2 ps TNS       0.0 ps

Setup at SS stands at +55.2 ps in the ECO's own extraction, against the
revision's goal of +15 ps. Two hold endpoints stay below zero at FF, both
scan inputs of the top's own chains in the functional mode (``scan_in[66]``
to ``u_control_crossing.u_request_sync.first_stage/SI``, -1.4 ps), the class
of run 016's miss, which swaps cannot mend. Nine pins stay over their slew
limit. The ECO's resizer round is off, so neither is repaired in this
database.

The flow's own grid analysis in its final report (at SS, with the flow's
default activity, not sign-off's bump sources) read a worst drop of
12.3 mV on VDD, 1.94%, against 3.36 mV (0.53%) on run 021's database, at
55.7 mW against 50.3 mW:

::

  Worstcase IR drop: 1.23e-02 V
  Percentage drop  : 1.94 %

The average drop rose from 0.23 to 0.35 mV, so the worst case is a local
spot. A voltage map of the same analysis puts it on the M1 rail of the
spine's top row at y = 117.45 um, x = 130 to 131 um, over the fourth LLR
memory (0.6178 V against 0.630 V). The spine's margin there is 5.46 um, so
between the memory's halo and the north tile's halo only 3.3 um of rows
remain, and the core grid's M5 straps in that band may meet no M6 strap
(pitch 2.688 um) to feed them. Finding P12-3 expected the spine's sites to
serve more current; this points at the grid's connection in the narrow
margin, and it must be settled before the sign-off run, whose IR share at
the top is 1.6%.

5 Sign-off, in part
===================

The sign-off command ran on the final database with ``--only
parasitics,slack,electrical`` (``-j 6``, build/signoff/cranefly_fec.slack):

::

  FAIL  electrical   11 of 13 items passed, 171 s
          fail slew/func/SS: 9 pins over; worst _14524_/A1 0.3644 ns (at most 0.32), _12814_/A2 0.3615 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 172 s
  PASS  slack        36 of 36 items passed, 172 s
  figures: period_ns=1 setup_slack_ns=0.025241 hold_slack_ns=0.000211

The revision's timing against release 1.1 (run 021) and its goals:

==============================  ===========  ===========  ==========
Figure                          Run 021      Run 024      Goal
==============================  ===========  ===========  ==========
Setup at SS, functional mode    +8.4 ps      +25.2 ps     +15 ps, met
Hold at FF                      +5.1 ps      +0.2 ps      +5 ps, missed
Slew over 0.32 ns at SS         0 pins       9 pins       none, missed
Die area                        67,792 um2   63,997 um2   64,400 um2, met
==============================  ===========  ===========  ==========

The worst setup path is the schedule's entry decoder again
(``u_schedule.index[4]`` to ``u_schedule.entry[5]``), and the worst hold
path ``scan_in[66]`` to the control crossing's first synchronizer stage.

6 Not run
=========

The rest of the top's sign-off (power, IR, DRC, LVS, clocks, port skew and
the others), its views, ``make power-groups``, the project's scripts on the
final layout and the hand-off sets were not run on this build. The next steps are the grid's hot
spot, a hold route margin for the top's scan inputs in the functional mode,
the nine slew pins, and then the clean ``make signoff`` of release 1.2.
