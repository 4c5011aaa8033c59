.. ============================================================================
.. 024_top_revision_route.rst : revision 1.2 on the final RTL to routing
.. ============================================================================

=============================================
Run 024: Revision 1.2 on the Final RTL, Route
=============================================

1 Run
=====

Run 024 took the top of revision 1.2 from its RTL to detailed routing with
``make top-route`` in a clone of commit 32a9ea7, whose RTL has the crossing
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
Detailed route                 TBD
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

TBD
