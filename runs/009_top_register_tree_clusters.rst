.. ============================================================================
.. 009_top_register_tree_clusters.rst : smaller register-tree clusters at the top
.. ============================================================================

=================================================
Run 009: cranefly_fec Register-Tree Clusters
=================================================

1 Cause
=======

Run 008 left hold misses on scan hops between register leaves of one
branch, and sign-off found the inputs of leaves 10 and 11 at 0.41 ns of
slew. The tree builder had clustered the 409 register sinks by 10 within
50 um into 23 leaves, and stopped its H-tree after one level:

.. code-block:: text

   [INFO CTS-0206] Best clustering solution was found from clustering size of 10 and clustering diameter of 50.
   [INFO CTS-0019]  Total number of sinks after clustering: 23.
    Level 1
       Sinks per sub-region: 12
       Sub-region size: 73.8764 X 32.1484
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

Each first-level buffer therefore drove 11 to 13 leaf buffers over about
100 x 43 um. The tree was built on M5's wire figures, but on global-route
parasitics these branches took 90 to 140 ps of wire delay at FF, so leaves
of one branch arrived up to 52 ps apart. The clock nets were already kept
on M4 to M7 by the platform (MIN_CLK_ROUTING_LAYER), and
``set_routing_layers -clock M4-M7`` before global routing changed nothing
(the same 786,264 units of demand and 491,953 um). ``-num_static_layers 2``
left the register tree at one level as well.

2 Fix
=====

The clock tree step now gets ``-sink_clustering_size 6
-sink_clustering_max_diameter 30`` (commit 3c320eb), which gives 70
register leaves and an H-tree of three levels. Everything else is as in
run 008, with the ECO's slew step added.

3 Results
=========

The figures below are the flow's, at SS for setup and FF for hold.

======================================  ================  ================
Figure                                  Run 008           Run 009
======================================  ================  ================
Hold buffers after the tree             4,458             4,884
Setup WNS after global-route repair     +2.4 ps           +3.4 ps
Hold after global-route repair          -27.4 ps          +5.0 ps
Hold buffers at global route            12                319
Global route overflow                   0                 0
Detailed-route iterations, time         20, 3 h 6 min     9, 1 h 43 min
Setup WNS on the routed wires (RCX)     -47.3 ps          -62.0 ps
Hold WNS on the routed wires (RCX)      -26.9 ps          -7.5 ps
Hold TNS on the routed wires (RCX)      -348.7 ps         -39.6 ps
Pins over the slew limit before ECO     189               149
Setup WNS after the ECO                 +2.6 ps           +2.0 ps
Hold WNS, TNS after the ECO             -23.7, -76.4 ps   -3.3, -7.0 ps
Pins over the slew limit after ECO      35                7
======================================  ================  ================

Detailed routing left 9,240, 2,387, 1,671, 48, 6, 5, 5, 4 and 0
violations. The ECO made 29 setup, 30 slew and 54 hold swaps. The routed
layout is shown below, with the tiles as their abstracts.

.. image:: images/cranefly_fec_routed.png

4 Sign-off
==========

The whole sign-off run (commit 374c65b, on the database of commit 3c320eb's
ECO) met setup in both modes at every corner. It failed these items:

=========================  ===================================================
Check and item             Figure
=========================  ===================================================
slack: hold at FF          -3.3 ps at 3 endpoints, TNS -7.0 ps, both modes
electrical: slew at SS     7 pins over 0.32 ns, worst 0.357 ns (194 in run 008)
clocks: port skew          98 ps against 50 ps at 4 of 1,114 port registers
clocks: slew at TT         133.5 ps against 60 ps at 8 pins (45 in run 008)
lvs: gds/wires             one M2 shape at (2.856, 99.243) um not in the GDS
routing: rules             spacing and minimum area on M2 to M6, patches lost
drc: rules                 V1 enclosure and corner spacing, patches lost
=========================  ===================================================

IR drop passed at 1.45% on VDD and 1.07% on VSS against 1.6% (an estimate,
since the memories' and the tile's power comes from their Liberty views
alone), as did structure, equivalence, crossings, exceptions, constraints,
the benches, coverage, gate-level simulation, placement and grid.
Mutants passed. DRC failed on the same lost patches as in run 008 (14,803 V1
enclosures by M2 and 1,888 corner spacings on M2 and M3, on 156 of 777
windows). The run ended as follows:

.. code-block:: text

   SIGNOFF FAIL cranefly_fec (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The routing failures come from the ECO's extraction, which dropped the
router's patches (run 008), and so does the shape missing from the GDS. The
same routed database, finished again with the ECO of commit 4bc5655, whose
extraction runs in a session of its own, made the same swaps and passed both
checks in a partial run (``signoff run --only routing,lvs``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 540 s
   PASS  routing      6 of 6 items passed, 800 s

DRC and the other checks have not been run on that database.

5 Project scripts
=================

On the final netlists and layouts of this run: scan shift through 72 chains
passed, as did the four-state reset simulation, the SLVT share (top 116
cells, 0.5%), the register-file share, the tile utilization and the
channels. Flat timing met setup (+2.0 ps at SS, +84.8 ps on paths into the
tiles) and missed hold at FF by 3.7 ps on a path out of ``u_tile_5`` into
``u_write_back``.

.. code-block:: text

   flat_timing func fast: worst hold into the tiles 4.4 ps
   flat_timing func fast: worst hold out of the tiles -3.7 ps
   FAIL flat_timing: func fast: negative hold slack; shift fast: negative hold slack

6 Not checked
=============

The hand-off views of this database were written by ``make
top-views-steps`` outside its stamp. ``make signoff`` has not run in one
piece from a clean checkout.
