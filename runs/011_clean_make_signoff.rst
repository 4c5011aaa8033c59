.. ============================================================================
.. 011_clean_make_signoff.rst : make signoff in one piece from a clean clone
.. ============================================================================

===========================================
Run 011: make signoff from a Clean Checkout
===========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once, in one piece, in a fresh
clone of commit a97db0f with an empty build folder. Since that commit the
tile's sign-off runs beside the top's flow, and the top's views and the
project's scripts beside the top's sign-off, which brought the whole run
from about 6 h 25 min, one target after another, to 4 h 30 min:

=========================================  ===========  ===========
Step                                       Start        Time
=========================================  ===========  ===========
Tile from RTL to its views                 12:43        1 h 41 min
Tile sign-off, beside the top's flow       14:24        11 min
Top from RTL to the final database         14:25        2 h 11 min
Top sign-off (12 jobs)                     16:36        37 min
Top views and the project's scripts        16:36        beside it
=========================================  ===========  ===========

Detailed routing took 1 h 22 min for the tile (4 threads) and 1 h 33 min
for the top (8 threads). The closing lines were:

.. code-block:: text

   SIGNOFF OPEN check_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cranefly_fec (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   failed: top-signoff check-flat-timing
   14 passed, 2 failed
   real	269m53.068s

2 Repeatability
===============

Both levels came out as before. The tile's LEF, netlist, SDC and three
Liberty views are byte for byte those of run 006; its GDS differs only in
the date records of its structures, and its SPEF only in the date line. The
top's detailed routing repeated run 009's passes exactly (9,240, 2,387,
1,671, 48, 6, 5, 5, 4 and 0 violations), the ECO made the same 113 swaps,
and the final netlist equals run 010's, as does the GDS apart from its date
records. runs/signoff.csv was written again with the same figures.

3 Sign-off
==========

The clone carried the pending file of commit a97db0f, whose rows for
routing, DRC and LVS run 010 had already found empty, so these three checks
failed only on ``remove the row``. What stays open is run 010's list:

=========================  ===================================================
Check and item             Figure
=========================  ===================================================
slack: hold at FF          -3.3 ps at 3 endpoints, TNS -7.0 ps, both modes
electrical: slew at SS     7 pins over 0.32 ns, worst _12467_/A 0.357 ns
clocks: port skew          98 ps against 50 ps at 4 of 1,114 port registers
clocks: slew at TT         133.5 ps against 60 ps at 8 pins
levels                     the tile's own run is OPEN (mutants)
=========================  ===================================================

Setup is met at +1.5 ps at SS, IR drop is 1.45% on VDD and 1.07% on VSS
against 1.6%, power is 118.3 mW at TT (estimates, since the memories give
their power by Liberty alone), and DRC ran on 156 of the 777 windows that
the command draws.

4 Project scripts
=================

All ran on the final layouts; only flat timing failed, as in run 009:

.. code-block:: text

   PASS scan_shift cranefly_fec: 72 chains, 19598 flip-flops
   PASS scan_shift check_tile: 8 chains, 2146 flip-flops
   PASS reset_x: cranefly_fec netlist, scenarios core, fabric, both
   PASS vt_share cranefly_fec: SLVT 116 (0.5%), LVT 23566 (99.2%), RVT 76 (0.3%), other 0 (0.0%) of 23758 cells
   PASS regfile share: 26.1% of the tile's cell area, limit 40%
   PASS utilization check_tile: 49.4%, 2320.8 um2 of cells in a 76.68 x 61.29 um core, target 52%, limit 55%
   PASS channels cranefly_fec: 11.880 um between u_tile_5 and u_tile_6, limit 12 um
   flat_timing func slow: worst setup 2.0 ps, boundary 84.8 ps
   flat_timing func fast: worst hold -3.7 ps, boundary -3.7 ps
   FAIL flat_timing: func fast: negative hold slack; shift fast: negative hold slack

The bad cases of scan shift and flat timing failed, as they must.
