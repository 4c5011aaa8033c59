.. ============================================================================
.. 023_top_revision_framer_over_tiles.rst : revision 1.2 floorplan to route
.. ============================================================================

=================================================
Run 023: Revision 1.2, Framer Bus over the Tiles
=================================================

1 Run
=====

Run 023 took the top of revision 1.2 (specification, section 7) from its
synthesis to detailed routing in /work/clean, on commit f5bd512 through
placement and the clock tree and on later commits for the global route, with
the tile's views of run 021 (byte for byte run 013's). The RTL is the
crossing change of commit d33c631 without the receive wait that commit
32a9ea7 added later, so this run judges the floorplan, the framer bus and
the routing. It is not a release candidate, and run 024 repeats the top on
the final RTL.

The floorplan came out as planned (picture below): a die of 347.54 x
184.14 um (63,997 um2, 5.6% below release 1.1), a spine of 52.92 um, all
513 framer pin pairs at equal layer and height on the slot grid, and the
1,026 repeaters in the outer channels on their pins' rows. The top's
floorplan check passed every item on the same floorplan built in a scratch
folder.

.. image:: images/023_cranefly_fec_placed.png

2 Global route
==============

Three global routes were run from the same clock tree.

The first used the platform's layer adjustments (a quarter of every layer
held back). It needed 17 extra iterations (17 min 35 s, against 1 min 26 s
in run 021) and ended at 570.9 mm, against 470.8 mm in run 021. At the
fifth iteration 771 of 1,332 overflowing gcell edges carried framer runs,
over the tile rows at gcells such as (208.05, 34.77) with

::

  comment: capacity:3 usage:4 overflow:1

and in the spine beside the fourth LLR memory (x 125 to 150 um), where the
runs had been pushed.

The second gave M6 its full capacity over the tile rows and kept the
quarter in the spine by a region adjustment. The region adjustment printed
93 warnings ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65530``, and
the route ended at 545.2 mm after 17 iterations. The estimate after it read
247 slew violations, 244 of them at the east repeaters' inputs
(``framer_east_repeater_180/A`` at 761.7 ps against 320 ps). The guides
showed why: 149 of the 513 runs between the repeaters went through the
spine, and others ran along the die's south edge rows on M2 and M3, for
example bit 180 down the west channel on M3 to y = 5 um, east on M2 and up
the east channel. A probe that routed only the 513 runs, every other net
made special, still overflowed without congestion iterations
(4,080 on M2), with the two-dimensional horizontal capacity over a tile
read as 4 per gcell row, where M6 has about nine tracks a row and the straps
take one and a half of them on average. The global router's model of M6
over the tiles, not the bus's demand, is the limit.

The third kept the runs out of the global route as special nets
(``flow/cranefly_fec/global_route.tcl``) and gave each a straight M6 corridor
three gcell rows high from repeater to repeater afterwards
(``flow/cranefly_fec/bus_guides.tcl``), with the platform's adjustments
restored. It ended with no overflow after 12 iterations in 6 min 1 s at
425.8 mm without the runs, whose straight corridors add 89 mm. The estimate
after repair read setup +81.3 ps at SS, hold -0.3 ps at one endpoint and two
slew violations, against +80.8 ps, +1.6 ps and none in run 021.

The step then stopped in the guide script, which ORFS sources inside a
procedure, so its top-level variables were not global:

::

  Error: global_route.tcl, 121 can't read "grid_x": no such variable

The script was fixed (commit bce31eb) and run 023 was not continued, since
run 024 had by then reached the same stage on the final RTL.

3 Summary
=========

The table below compares the three global routes with run 021's. Wire
lengths are the global router's.

=============================  ==========  ===========  ===========  ==========================
Figure                         Run 021     023, first   023, second  023, third
=============================  ==========  ===========  ===========  ==========================
Extra iterations               4           17           17           12
Global route time              1 min 26 s  17 min 35 s  10 min 49 s  6 min 1 s
Wire length                    470.8 mm    570.9 mm     545.2 mm     425.8 mm and 89 mm of runs
Runs through the spine         all (plan)  not counted  149 of 513   none (guides)
Slew violations after repair   0           not read     247          2
=============================  ==========  ===========  ===========  ==========================

Not checked: detailed routing and sign-off of this run's layout, and the
second global route's timing, which the run was stopped before reading.
