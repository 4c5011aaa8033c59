.. ============================================================================
.. 010_top_eco_patches.rst : run 009's routed top finished with the fixed ECO
.. ============================================================================

==============================================
Run 010: cranefly_fec ECO Keeping the Patches
==============================================

1 Cause
=======

Run 009's sign-off failed routing, DRC and LVS on shapes that the detailed
router had written as patches and that the ECO's extraction had dropped
from the database (14,803 V1 enclosures by M2, 1,888 corner spacings, one M2
shape missing from the GDS). Commit 4bc5655 extracts the ECO's parasitics in
a session of its own on the routed database, so the finishing session never
runs the extractor.

2 Run
=====

Run 009's routed database (commit 3c320eb, 5_route.odb) was finished again
with ``make top-final`` at commit a97db0f, whose finishing stage holds
commit 4bc5655's ECO. The ECO made the same 113 swaps as in run 009 and
left the same figures:

.. code-block:: text

   [INFO FLW-0941] before  hold WNS     -7.5 ps TNS     -39.6 ps, setup WNS    -62.0 ps TNS    -134.6 ps
   [INFO FLW-0941] after   hold WNS     -3.3 ps TNS      -7.0 ps, setup WNS      2.0 ps TNS       0.0 ps

3 Sign-off
==========

The whole sign-off run (commit a97db0f, 63 min at 6 jobs) passed routing,
DRC and LVS on this database. Each of the three reported only that its
pending row had nothing left to hold, and the rows were then removed:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 755 s
           fail pending/*: nothing fails under the pending row cranefly_fec:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1529 s
           fail pending/*: nothing fails under the pending row cranefly_fec:routing: remove the row
   FAIL  drc          3 of 4 items passed, 3805 s
           fail pending/*: nothing fails under the pending row cranefly_fec:drc: remove the row
           note: the deck ran on 156 of the die's 777 windows; --seed draws others
           note: 158333 markers lie in 17 rules that stock blocks break too, and are not judged

The open items are those of run 009, with the same figures:

=========================  ===================================================
Check and item             Figure
=========================  ===================================================
slack: hold at FF          -3.3 ps at 3 endpoints, TNS -7.0 ps, both modes
electrical: slew at SS     7 pins over 0.32 ns, worst _12467_/A 0.357 ns
clocks: port skew          98 ps against 50 ps at 4 of 1,114 port registers
clocks: slew at TT         133.5 ps against 60 ps at 8 pins
=========================  ===================================================

The run's build held the tile's views but not the tile's own sign-off
report, so power counted the tiles from their Liberty views alone (73.1 mW)
and levels failed with no tile run to read. With the tile's report of run
006 beside it, a partial run (``--only power,ir,levels``) gave 118.3 mW,
IR drop of 1.45% on VDD and 1.07% on VSS against 1.6% (estimates, since the
memories' power comes from their Liberty views alone), and levels open
because the tile's own verdict is OPEN. runs/signoff.csv keeps run 009's
figures, which equal these.

4 Not checked
=============

DRC ran on 156 of the 777 windows that the command draws; the others were
not run. The project scripts were not run again, since the netlist and the
swaps are those of run 009.
