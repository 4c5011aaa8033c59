.. ============================================================================
.. 006_tile_rebuild_and_signoff.rst : check tile rebuilt and signed off again
.. ============================================================================

================================================
Run 006: check_tile Rebuilt, Second Sign-off Run
================================================

1 Setup
=======

The stitch script was generalized to chains by clock domain for the top, and
the view and timing scripts moved to ``flow/common`` with the design's name as
a parameter. The tile was rebuilt by ``make tile-views`` from placement on,
on 4 threads, and the sign-off command was run on every check with 8 cores
(``make tile-signoff``).

2 Results
=========

The rebuild repeated run 003 exactly. The placed DEF equals the one from
before the change to the stitch script, and the LEF abstract, the
three Liberty views, the SDC and the netlist are byte for byte equal to run
003's. The SPEF files differ only in their date line, and the GDS in its
time stamps. Detailed routing took 86 minutes on 4 threads, beside the top's
runs (76 in run 003).

The sign-off run printed the line below. Every figure lies within 2% of
``runs/signoff.csv`` (check ``record``, 15 of 15 items), and the figures are
those of run 003.

.. code-block:: text

   SIGNOFF OPEN check_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The checks that passed include coverage (139 of 139 lines, 37 of 37
branches), the bench with the new ``release`` runs, gate-level simulation,
DRC, LVS and IR drop. ``mutants`` stays open at 23 of 30 in the default draw.
The survivors change only logic that no legal input reaches (metrics of
trellis states on no codeword path at that section, a message-file row
clocked half a cycle early, and the slot pointer's reset), so no better test
exists for them. The ``release`` run added here catches the one control
mutant of draw 2 that an input could reach.

3 Not checked
=============

The hold buffers on the scan hops (1,983) were not reduced, since ordering
the chains by clock branch changes the tile's stitching and would need the
tile to be routed and signed off again.
