.. ============================================================================
.. 005_top_clock_tree_and_route.rst : top scan, clock tree and global route
.. ============================================================================

===================================================
Run 005: cranefly_fec Scan, Clock Tree and Routing
===================================================

1 Setup
=======

The top was taken from synthesis through scan stitching, the clock tree and
global routing against the routed tile's views, on 4 threads. The top's own
2,430 flip-flops were stitched by location into chains 64 to 70 on clk (335
or 336 stages each) and chain 71 on hclk (82 stages). The tile was rebuilt in
the same session from placement to views, and its LEF, Liberty views, SDC
and netlist came out byte for byte equal to those of run 003.

2 Causes and fixes
==================

2.1 Exceptions lost in the scan swap
------------------------------------

The first repair after the tree reported a setup WNS of -2,583 ps at
``hrdata[0]``, in the path group "path delay", on 2,538 endpoints, while hold
repair found no violation at all. The stage's SDC held these lines:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -from [list [get_clocks {clk}] [get_clocks {hclk}]] 1000.0000
   set_false_path -hold -from [get_clocks {clk}]

The scan swap destroys every flip-flop and creates its scan twin, and the
crossings' exceptions name the flip-flops' D pins. With their pins gone they
kept only their clocks, so every path from clk or hclk was bounded at 1 ns
and had no hold check. The top's floorplan stage now removes the exceptions
that start at a clock after the swap and reads the SDC again onto the new
cells (``flow/cranefly_fec/scan_replace.tcl``). The placement of run 004 was
made under the same defect. The tile's constraints name no cell, so it was not
affected.

2.2 Global route overflow in the spine
--------------------------------------

With 4.32 um margins above and below the memories, a diagnostic global route
of three iterations ended with a total overflow of 838 (M6 354, M4 317, M2
82), all within the columns of the extrinsic banks (x 220 to 280 um) and the
LLR memories (x 80 to 140 um). About 500 of the 1,672 nets in the overflowing
cells between the banks were the framer bus and its BUFx12 repeaters. Over a
memory only M6 runs west to east, and the repeaters sit in the pin channels,
so the 513 wires had no other way through. The spine margins were set to
10.8 um of full-width rows, which makes the die 363.10 x 201.42 um. The next
global route ended with no overflow, at 14.2% of the resources.

2.3 Hold buffers
----------------

With the tile's hold margin of 15 ps, hold repair after the tree inserted
5,204 buffers on the first floorplan: 2,420 on scan hops, 1,060 on the framer
inputs and 1,673 elsewhere. On the taller spine it stopped at its buffer
limit (RSZ-0060, 5,252 buffers, -17 ps left). The top now repairs hold 5 ps
past zero, and allows repair 40% of the design in buffers. The tree then took
4,129 hold buffers (1,193 on scan hops, 1,536 on the framer inputs, 96 on the
LLR inputs, 1,295 elsewhere). The framer inputs need about three each,
because the input's minimum delay counts from the mean clock arrival and
5% variation applies to some 480 ps of clock latency on both sides.

2.4 Memories on the macro tree
------------------------------

``clock.tcl`` hangs each memory's clock pin on the nearest register leaf. The
tiles count as sequential masters, so four memories joined leaves and delay
nets of the tree that feeds the tiles and clock gates, and the decision
memory was clocked at 189 ps against 494 ps for the registers around it.
Leaves that drive a block are no longer taken. The detailed route on the
faulty tree was stopped after its first iteration (9,476 violations left, 52
minutes on 4 threads), once the corrected run (run 007) had started on 8
threads.

3 Results
=========

The figures of the tree and global route, with the first three fixes in and
four memories still on the macro tree, are listed below. Setup is at SS and
hold at FF, as the flow estimates them.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Die                                    363.10 x 201.42 um
Clock latency at SS, clk registers     451 to 520 ps
Clock latency at SS, tile clock pins   223 to 248 ps
Setup WNS after the tree               +17.5 ps
Setup WNS after global route repair    +7.4 ps
Hold after global route repair         -16.4 ps (a few scan hops)
Global route overflow                  0, 14.2% of resources
Hold buffers                           4,129 after the tree
=====================================  ==========================================

4 Not checked
=============

The skew between the gated branches (about 70 ps at SS across the clk
registers) and the scan order were not tuned: ordering each stripe by clock
branch would take most scan hops off the hold list, but it changes the
tile's stitching too, and was left for a later run.
