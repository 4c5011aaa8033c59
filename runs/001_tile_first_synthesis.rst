.. ============================================================================
.. 001_tile_first_synthesis.rst : first synthesis of the check tile
.. ============================================================================

=======================================
Run 001: First Synthesis of check_tile
=======================================

1 Purpose
=========

The first synthesis sets MESSAGE_DEPTH and replaces the planned tile size of
26,000 cells with a measured one. It was run with the tile flow's synthesis
stage (hierarchical, LVT first, DFFHQx4 excluded, empty adder map) at the slow
corner.

2 Results
=========

The counts at each depth are listed below. Depths 2 and 4 come from a trial
synthesis with the same libraries, depth 3 and the chosen depth 4 from the
flow's own synthesis stage.

=====  ==========  ==========  ===============================  =====================
D      Cells       Area um2    Source                           Register-file share
=====  ==========  ==========  ===============================  =====================
2      12,533      1,796       trial synthesis, flattened       25.5%
3      14,030      1,911       flow synthesis, hierarchical     25.3%
4      14,206      1,947       flow synthesis, hierarchical     29.4% (placed)
=====  ==========  ==========  ===============================  =====================

From the flow's report at depth 4::

    14206 1.95E+03 cells
    Chip area for top module '\check_tile': 1946.984040

3 Decision
==========

One message-file slot is about 200 cells (30 um2), so depth moves the tile by
less than the mapper's own noise, and no depth comes near 26,000 cells. Depth 4
is the largest that the specification accepts and is the nearest, so it is the
default. The tile stays at about 14,200 cells, which is the honest size of the
function at 4-bit messages and 6-bit metrics. The specification's planned size
is corrected to it, and nothing is added to reach the old estimate. The slice
then holds about 125,000 cells in all, against the 220,000 first estimated.

4 Not checked
=============

The trial counts at depths 2 and 4 are from a flattened synthesis, which is not
the flow's hierarchical one, so they compare only roughly with depth 3.
