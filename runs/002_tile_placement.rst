.. ============================================================================
.. 002_tile_placement.rst : first placement of the check tile
.. ============================================================================

==================================
Run 002: Placement of check_tile
==================================

1 Setup
=======

The tile's core is derived from the scan netlist's area in the floorplan
script: 2,103.4 um2 after the scan swap, 15% growth to routing, 797 taps and
52% routed utilization give a core of 76.68 x 61.29 um (die 78.84 x 63.45 um),
with the width over height of the planned 93 x 74 um. Pins are on the south
edge on M4 and M5, between the M5 straps. Eight scan chains are stitched by
location after global placement. Placement density is 0.62, timing and
routability driven, on 4 threads.

2 Results
=========

The figures after detailed placement are listed below.

=================================  ===================
Item                               Value
=================================  ===================
Standard cells                     14,206 (synthesis)
Cell area                          2,038 um2
Utilization                        43.9%
Setup WNS at SS (ideal clocks)     +44.8 ps
Setup TNS at SS                    0
Hold at FF (ideal clocks)          -0.3 ps
SLVT share                         0%
Register files                     29.4% of cell area
=================================  ===================

The worst setup path is the scan enable into a scan flop's SE pin through four
buffers::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_extrinsic_b/running_operand[9]$_DFF_P_
        650.0  650.0 v input external delay
       44.1  695.8 v input16/Y (BUFx8_ASAP7_75t_L)
       55.7  866.3 v place1245/Y (BUFx2_ASAP7_75t_L)
                   911.8   data required time
                    44.8   slack (MET)

The worst register-to-register path is +160.4 ps, from a backward recursion
section register through the 12-way partner select into a state metric. The
single-cycle add-compare-select loops therefore need no RTL change.

3 Picture
=========

The placed tile is shown below, coloured by module: backward recursion in
blue, forward recursion in purple, message file in brown, metric file in pink,
extrinsic units A and B in green and red, and the M4 and M5 pins and M5
straps in black. The pins are on the south edge, so the message file sits next
to the inputs.

.. image:: images/check_tile_placed.png
   :width: 480

4 Open
======

After the clock tree, the flow's own constraints show -7 ps on ``scan_en`` into
clock-gate test enables, because the flow SDC times ``scan_en`` at 1 GHz; the
sign-off modes hold it at 0 in func and time it at 10 ns in shift. Hold after
the tree is +14.9 ps at FF with 550 hold buffers.
