.. ============================================================================
.. 021_clean_make_signoff.rst : whole make signoff with the ECO inside
.. ============================================================================

============================================
Run 021: make signoff with the ECO Inside
============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` was started at 18:15 in a fresh clone
of commit ea0029e with an empty build folder, on the machine's 15 cores,
with eight SBY miters of run 022 beside it from 19:14. Commit ea0029e gives
each Liberty view its supply pins, so the tile's views and everything built
on them ran with the new views. This is the first whole run of the project's
own in which the crossing reset ECO, its sign-off and its top-level scripts
ran inside ``make signoff``, after the frozen levels. No stage was stopped,
brought forward or run twice.

=========================================  ===========  ==============
Step                                       Start        Time
=========================================  ===========  ==============
Tile from RTL to its views                 18:15        1 h 18 min
Tile sign-off, beside the top              19:33        13 min
Top from RTL to placement                  19:33        16 min
Top clock tree and global route            19:49        11 min
Top detailed route (8 threads)             20:00        1 h 24 min
Top ECO, fill and GDS                      21:24        8 min
Top sign-off (12 jobs)                     21:32        37 min
Top views and the project's scripts        21:32        beside it
Crossing reset ECO, synthesis, sign-off    22:10        46 min
The ECO's top-level scripts                22:56        13 min
=========================================  ===========  ==============

The whole run took 4 h 54 min, with eight of the machine's cores taken by
the miters from 19:14 on. The closing lines were:

.. code-block:: text

   SIGNOFF OPEN check_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cranefly_fec (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cranefly_fec_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   failed: check-crossing-reset
   19 passed, 1 failed
   real    294m25.141s

2 Results
=========

The tile's final database, the top's placement, clock tree, routed and
final databases, final netlist and DEF, and the ECO's final database,
netlist and DEF are the same byte for byte as those of runs 017 and 019, so
the layouts of releases 1.0 and 1.1 rebuild exactly from their sources.
The GDS files differ only in their date fields. The layout picture of run 017
(runs/images/017_cranefly_fec_routed.png) therefore shows this run's top. The top's detailed route took 7 passes from 8,622 violations
(8,622, 2,151, 1,549, 42, 9, 8, 8, 0), as in run 017. The figures are
compared below.

======================================  ==========================  ==========================
Figure                                  Run 017                     Run 021
======================================  ==========================  ==========================
Tile verdict                            OPEN, 26 passed (mutants)   OPEN, 26 passed (mutants)
Top verdict                             OPEN, 28 passed (levels)    OPEN, 28 passed (levels)
ECO verdict (run 019)                   OPEN, 29 passed (levels)    OPEN, 29 passed (levels)
Setup at SS, tile and top               +78.7 and +8.4 ps           +78.7 and +8.4 ps
Hold at FF, tile and top                +12.5 and +5.1 ps           +12.5 and +5.1 ps
Power at TT, top and ECO (estimate)     117.6 and 117.6 mW          117.7 and 117.7 mW
Synthesized cells, tile and top         14,206 and 13,458           14,206 and 13,458
Die, tile and top                       4,516.1 and 67,792.3 um2    4,516.1 and 67,792.3 um2
Targets of make signoff                 17 of 18 passed             19 of 20 passed
======================================  ==========================  ==========================

The top's power rose by 0.06 mW on the same layout and activity, because
the tile's Liberty view now names VDD and VSS as the related supplies of its
pins. The sign-off's power table then charges the switching of the nets that
the tiles' outputs drive to the tile instances (5.9 uW for ``u_tile_0``),
where the view without supply pins had left those nets out (run 020).
``check-crossing-reset`` fails on the frozen RTL in 497 of 8,760 cases, as
listed in signoff/pending. Every other target passed.

3 Not Run
=========

``make handoff`` was not run in this clone, since the layouts are run 017's
and release 1.1's sets were written again at commit 491d2c6. DRC ran on the
sign-off command's sample of the top's windows, as in run 017.
