.. ============================================================================
.. 004_top_placement.rst : first placement of the top level
.. ============================================================================

===================================
Run 004: Placement of cranefly_fec
===================================

1 Setup
=======

The top was synthesized with check_tile as a hard macro, from the routed
tile's abstract and Liberty (run 003), and floorplanned by query: tiles 0 to 3
in R0 above the spine and 4 to 7 in MX below it, the four LLR memories in MY
with their pins facing east, the three extrinsic banks and the decision memory
in R0 with their pins facing west, pin channels of 8.64 um and 12.96 um, and
each 513-bit framer stage fenced in a band at its end of the spine for global
placement. The grid has M1 and M2 rails in the top's rows, M5, M6 and M7
straps, and M8 and M9 straps with supply pins on M9. Placement density is 0.45,
routability driven, on 4 threads.

2 Causes and fixes
==================

The first floorplan stopped in the scan swap (FLW-0900) on the first memory,
because the memories count as sequential masters; the swap now skips block
masters. On an earlier placement with the stand-in tile views, one global
route showed a total overflow of 1,629 between the extrinsic banks; widening
their pin channels and lowering the density to 0.45 took it to 151 (M4 104,
M2 24, M6 23), with the rest at the LLR pin channels where the framer bus
crosses. That route was not repeated on this placement.

The global placer adds every blockage's area to each fence and crashed
(GPL-0305), so the bands are fences without blockages, and they are removed
before repair because the detailed placer keeps unfenced buffers out of them.

3 Results
=========

The figures after detailed placement are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Die                                363.10 x 188.46 um
Channels between tiles             11.88 um (scripts/channels.tcl)
Standard cells                     17,061, of which 3 SLVT
Utilization reported by the flow   67% of the free area
Setup WNS / TNS at SS (ideal)      +98.8 ps / 0
Hold at FF (ideal clocks)          +11.4 ps
=================================  ==========================================

The picture below shows the spine between the two tile rows, with the memories
as grey blocks and the framer bands at both ends. The tile outlines are drawn
empty, because the picture reads only the tile's abstract.

.. image:: images/cranefly_fec_placed.png
   :width: 640

4 Not checked
=============

The top's own 2,430 flip-flops are swapped to scan flops but not yet stitched,
so their scan inputs are open. IR drop, the clock tree, routing and the
post-tree timing repair hook were not run. The memories' timing comes from
their typical-only Liberty, so the paths to and from them are estimates.
