.. ============================================================================
.. integration.rst : placing Cranefly-FEC slices on a chip
.. ============================================================================

==============================
Cranefly-FEC Integration Notes
==============================

1 Block
=======

Cranefly-FEC (``cranefly_fec``) is one slice of a GLDPC decoder, delivered as
a hard macro on ASAP7 for a chip that carries 64 slices. It holds eight check
tiles (``check_tile``, hardened once and placed eight times), eight memories,
the top-level logic and a 512-bit framer pipeline. Its ports, registers and
reset behaviour are defined in the interface document and its limits in the
specification, section 8.

Every figure below names the run that made it. Run 013 built the tile at
52% utilization (runs/013_tile_at_52_percent.rst), and every later run
rebuilt that tile byte for byte (its GDS and SPEF but for their date
records), so the tile's figures keep run 013's name. Release 1.3 is
commit 8a44463, built in one pass from an empty build folder by run 031
(runs/031_release_1_3_one_pass.rst, doc/release.rst), which reproduced
run 030's layouts of both levels byte for byte (runs/030_release_1_3.rst;
GDS and SPEF but for their date records), so its figures name run 030. It
has the RTL, floorplan, pins, placement and tile
of release 1.2 (run 028, runs/028_release_1_2.rst) and changes only the
top's clock tree step (runs/029_top_clock_tree_scouts.rst, specification,
section 6). Each scan chain's end flip-flops are now taken near the clock's
mean arrival before the port leaves are balanced, and gated leaves are split
into groups by position, so the top's clock tree, routing and ECO are new.
Figures marked as measured were read from the final databases, views and
sign-off reports of runs 013 and 030 for these notes. Any figure on a path
to or from a memory is an estimate, because the memories have a typical
view only (section 8).

Releases 1.0 and 1.1 (runs 017 and 019) have the taller die of release
1.1 and their own pins and clock tree. Their figures are in the notes of
commit 362c394, from which both are built. Release 1.2's figures (run 028)
are in the notes of commit c9a7ccd.

2 Outline and pins
==================

2.1 Outline
-----------

The slice's die is derived from the tile's abstract in
``flow/cranefly_fec/setup.tcl``. The outline of release 1.3 (run 030),
built on run 013's tile, is listed below. It is release 1.2's outline, and
only the standard-cell area of the top differs.

==================================  ================================================  ====  ===================
Item                                Value                                             Run   Source
==================================  ================================================  ====  ===================
Slice die                           347.544 x 184.14 um, 63,996.8 um2                 030   sign-off, LEF
Slice core                          346.464 x 183.06 um                               030   sign-off
Tile die                            75.006 x 60.21 um, 4,516.1 um2                    013   sign-off, LEF
Tile core                           72.846 x 58.05 um                                 013   sign-off
Tile pitch                          86.88 um at the west and centre channels,         030   floorplan
                                    86.928 um at the east one
Channel between tiles               11.874 um west and centre, 11.922 um east         030   channels
Spine between the tile rows         52.92 um high, y = 65.61 to 118.53 um             030   floorplan
Die edge to the tiles               5.952 um west, 5.898 um east, 5.4 um north and    030   floorplan
                                    south
Memory and tile area                38,737.2 um2 (8 tiles, 8 memories)                030   sign-off
Standard-cell area                  2,646.3 um2 at the top, 2,170.9 um2 a tile        030   sign-off
                                    (run 013)
==================================  ================================================  ====  ===================

Both outlines meet the die area goals of the specification, the tile with
4,516 um2 against at most 4,800 um2 and the slice with 63,997 um2 against
at most 71,000 um2 (and the revision's goal of 64,400 um2). Release 1.0's
slice was 347.76 x 194.94 um. The tiles stand in two rows of four, the
north row (y = 118.53 to 178.74 um) in R0 and the south row (y = 5.4 to
65.61 um) in MX, with the memories and the top-level logic in the spine
between them (specification, section 7).

2.2 Pins
--------

Every signal pin lies on the die edge. The pins of run 030's LEF abstract,
which is run 028's byte for byte, are listed below by edge (measured).

======  ===================================================  =====  ==============  ==========================
Edge    Ports                                                Pins   Layers          Span along the edge
======  ===================================================  =====  ==============  ==========================
West    ``llr_*``, ``fbus_in_*``                             548    M4 18, M6 530   y 26.5 to 158.2 um
East    ``dec_*``, ``fbus_out_*``                            548    M4 18, M6 530   y 26.5 to 158.2 um
North   ``hclk``, ``hresetn`` and AHB-Lite                   84     M5 84           x 144.7 to 203.8 um
South   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        147    M5 98, M7 49    x 26.9 to 326.1 um
        ``scan_out``
======  ===================================================  =====  ==============  ==========================

The 70 stream pins stay within the spine's height (section 2.1). The
1,026 framer pins stand on M6 over the tile rows, none within the spine's
height, and each bit enters and leaves at the same height (section 10.2).
On the south edge, ``clk`` is at x = 143.77 um, ``scan_en`` at 146.36 um
and ``rst_n`` at 180.43 um, with the chains of the
top level near the centre (``scan_in[64]`` to ``[71]`` at x = 143.9 to
144.6 um) and each tile column's chains below that column. ``hclk`` is at
x = 199.74 um on the north edge.

The abstract blocks every metal layer from M1 to M9 over the whole die, so
the chip can route nothing across a slice. The slice routes its signals on
M2 to M7 and its supply on M1, M2 and M5 to M9 (sign-off ``routing`` and
the final database, run 030). Inside it, each tile blocks M1 to M5 and has
its 37 signal pins on M5 along its south edge and its supply pins on M5
(LEF of run 013).

3 Power
=======

3.1 Supply pins
---------------

The slice has one supply, VDD with VSS, and no power switch. Its supply
pins are the M9 straps of its grid: 42 VDD and 43 VSS straps, 1.6 um wide,
running north to south from y = 0.531 to 183.609 um (LEF of run 030). A VDD
and VSS pair lies every 10.8 um, and every 5.4 um over the memory columns
(``flow/cranefly_fec/pdn.tcl``). M8 carries the same pattern east to west,
dense over the spine. Below it, the M7 and M6 straps reach the tiles' M5
supply pins, and the M5 straps the memories' M4 pins.

3.2 Bumps and IR drop
---------------------

The IR-drop analysis assumes bumps on a 50 um grid for each rail, counted
from the slice's origin: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
25 um further in both directions. A bump feeds every strap of its rail that
runs under its 16 um pad. On run 030's die this gives 28 VDD bumps and
18 VSS bumps, with 180 VDD and 108 VSS feed points
(``scripts/bump_sources.tcl``). VSS has fewer bumps because its sites at
x = 350 um and y = 200 um lie outside the die. The limit of 2% per rail
is shared as 0.4% in the tile and 1.6% at the top (specification,
section 7). The static drop at TT (0.70 V), from the sign-off runs of the
tile (run 013) and the slice (run 030), is listed below.

=======  ======  ================  ======  =================================================
Level    Rail    Drop              Limit   Worst point
=======  ======  ================  ======  =================================================
Tile     VDD     0.28%, 1.95 mV    0.4%    XNOR gate of extrinsic unit A at the east edge
Tile     VSS     0.31%, 2.16 mV    0.4%    clock buffer of a stage clock of extrinsic unit B
Slice    VDD     1.21%, 8.44 mV    1.6%    extrinsic bank 1 (``u_extrinsic_bank_1``)
Slice    VSS     1.36%, 9.52 mV    1.6%    extrinsic bank 0 (``u_extrinsic_bank_0``)
=======  ======  ================  ======  =================================================

The slice's figures are estimates, since each memory's power is only what
its Liberty view and the 3 mW at 1 GHz of the sign-off configuration give.
Power at TT on the top-level workload is 117.4 mW a slice (run 030), of
which 5.65 mW is each tile's (run 013, estimate). The whole 2% is spent
between the bump sites and the cells, so no drop above the bumps is
budgeted here.

4 Clocks
========

4.1 Clocks and insertion delay
------------------------------

``clk`` (1.0 GHz) clocks the decoder, the tiles and the framer, and
``hclk`` (250 MHz, asynchronous to ``clk``) clocks the AHB-Lite registers.
Both run at 100 MHz in the scan shift mode. The delays from each clock pin
to the clock pins of the sinks of run 030, measured on the slice's
extracted parasitics with run 013's tile views, are listed below (late
arrival of the rising edge, in ps). The register files of the extrinsic
store have a write and a read clock pin each, so the eight memories have
11 clock pins.

======================================  ==========  =============  =============  =============
Sinks                                   Count       SS             TT             FF
======================================  ==========  =============  =============  =============
``clk`` at the top's registers          2,351       415 to 519     309 to 392     248 to 326
``clk`` at the tiles' clock pins        8           159 to 203     122 to 161     103 to 139
``clk`` inside a tile, from its view    2,146       163 to 251     121 to 180     97 to 144
``clk`` at the memories' clock pins     11          463 to 500     344 to 381     278 to 315
``hclk`` at the top's registers         84          157 to 164     116 to 118     91 to 95
======================================  ==========  =============  =============  =============

The slice's Liberty views carry the insertion delay as their clock-tree
paths: 118 to 491 ps for ``clk`` and 116 to 133 ps for ``hclk`` at SS, and
84 to 314 ps and 71 to 81 ps at FF (run 030). The registers to which the
port budgets refer are clocked about 415 ps after the ``clk`` pin at SS
(section 4.2).

4.2 Reference of the port budgets
---------------------------------

Every port budget of the specification, section 8, counts from the mean
arrival of the port's clock at the slice's own registers, not from the clock
pin. The SDC files take this point from the built tree and write it as the
clock pin of the register nearest the mean at every corner. The means of
run 030, from sign-off, are listed below.

=======  ============  ============  ============  ========================================================
Clock    SS            TT            FF            Reference register in the SDC view
=======  ============  ============  ============  ========================================================
clk      415.1 ps      311.9 ps      255.0 ps      ``u_decision_packer.g_byte[7].lane_byte[4]$_DFF_P_/CLK``
hclk     148.5 ps      108.3 ps      85.8 ps       ``u_status_crossing.fabric_status[46]$_SDFF_PN0_/CLK``
=======  ============  ============  ============  ========================================================

At the pins, this shows as large hold requirements on the ``clk`` inputs,
and as negative setup requirements on all of them but ``dec_ready``. The
requirements of the slice's Liberty views, worst over each group and
relative to the rising edge at the clock pin, are listed below (run 030).

===========================================  ===========  ==========  ==========
Pins                                         Setup at SS  Hold at SS  Hold at FF
===========================================  ===========  ==========  ==========
``llr_data``, ``llr_valid``, ``llr_last``    -99.5 ps     254.8 ps    182.9 ps
``fbus_in_data``, ``fbus_in_valid``          -145.0 ps    291.9 ps    198.1 ps
``dec_ready``                                0.0 ps       282.8 ps    190.4 ps
AHB-Lite inputs and ``hresetn`` (hclk)       222.6 ps     55.1 ps     42.2 ps
===========================================  ===========  ==========  ==========

The delays from the clock pin to the outputs in the same views, at a load
of 5.76 fF, are listed below.

===========================================  =====================  =====================
Outputs                                      Clock to output at SS  Clock to output at FF
===========================================  =====================  =====================
``llr_ready``                                672 ps                 392 ps
``dec_data``, ``dec_valid``, ``dec_last``    811 ps                 467 ps
``fbus_out_data``, ``fbus_out_valid``        581 ps                 350 ps
``hrdata``, ``hreadyout``, ``hresp``         467 ps                 266 ps
===========================================  =====================  =====================

A chip register that exchanges data with a slice must therefore be clocked
at about the time of the slice's own registers, as the top level does for
its tiles. ``hresetn`` also reaches ``hrdata``, ``hresp`` and ``hreadyout``
without a register, by up to 285 ps at SS, because the port answers OKAY
while in reset.

5 Resets
========

Both resets are active low and act as synchronous resets inside, so both
clocks must run while a reset is asserted. Their minimum lengths and order
are listed below (interface document, section 2).

=========================  ================================================================
Step                       Requirement
=========================  ================================================================
Clocks                     ``clk`` and ``hclk`` toggle before and during every reset, ``hclk`` at a period within the range of the interface document, section 2
``rst_n``                  Low for at least 3 ``clk`` cycles, asynchronous at the pin
``hresetn``                Low for at least 1 ``hclk`` cycle, asserted and released on ``hclk`` with the 1.6 ns AHB-Lite budget
Order                      Either reset may be released first, or alone
After ``rst_n`` rises      ``llr_ready`` is high after 8 ``clk`` cycles
After ``hresetn`` rises    A transfer in the first ``hclk`` cycle is served
``scan_en``                Held at 0, in reset as in operation
Framer                     No reset. ``fbus_out_valid`` is known two cycles after ``fbus_in_valid`` is driven
=========================  ================================================================

``rst_n`` meets only a two-flop synchronizer, which the constraints bound
to 1 ns from the pin with no hold check, so the chip may drive it from any
domain. The edges at which the top level and the tiles enter reset, and the
LLR beats that are then discarded, are given in the interface document,
section 2.1. The memories keep their contents through a reset.

6 Scan
======

Scan is full, with 72 chains that all start and end at the slice's ports.
Its ports are listed below.

============  ======  ============================================================
Port          Width   Use
============  ======  ============================================================
scan_en       1       Shift enable and clock-gate test enable, 0 in functional mode
scan_in       72      Chain inputs
scan_out      72      Chain outputs
============  ======  ============================================================

The chains of run 030 are listed below (scan shift simulation on the final
netlists of runs 013 and 030, 19,603 flip-flops).

==========  =========  ===========  ==============================
Chains      Clock      Length       Owner
==========  =========  ===========  ==============================
0 to 63     clk        268 or 269   Tile t holds chains 8t to 8t+7
64 to 70    clk        335 or 336   Top level, core domain
71          hclk       84           Top level, fabric domain
==========  =========  ===========  ==============================

Both clocks shift at 100 MHz, and each scan port has 4 ns outside the slice
in the shift mode, counted as in section 4.2. ``scan_en`` is timed against
``clk`` alone and reaches chain 71 within ``hclk``'s 10 ns cycle. Every
stage of every chain inverts, because the kit's scan flip-flop has an
inverting output only, so a chain of odd length returns its data inverted.
Cutting the chains again by clock leaf after the tree (runs 013 and 030),
and at the top taking each chain's ends near the clock's mean arrival
(run 030), kept every chain's length.

7 Framer pipeline
=================

The framer bus passes 512 data bits and a valid through two register stages
on ``clk``, with a latency of exactly two cycles (top testbench, run 030).
It enters on the west edge and leaves on the east edge on M6 over the tile
rows (section 2.2). The first stage's flip-flops lie in a band 20.8 um wide
at the west end of the spine and the second stage's in one 20.7 um wide at
its east end, so the 513 wires run 302.6 um from one band to the other,
with repeaters on the way. Each stage's data flip-flops are clock-gated by
the valid that the stage captures, and the valid flip-flops have no reset.
The bus has no ready.

The budgets are 550 ps in and 500 ps out. In run 030 the bus's worst setup
path at SS runs from ``fbus_in_data[114]`` to its first-stage flip-flop,
with +107.2 ps, and the outputs keep +267.1 ps (measured with sign-off's
settings). The inputs need up to 292 ps of hold after the edge at the
``clk`` pin at SS (section 4.2).

8 Memories
==========

The memories are the kit's example macros, listed below.

=====================  =====  ===================  ========================================
Macro                  Count  Size                 Use
=====================  =====  ===================  ========================================
fakeram7_256x32        4      8.36 x 42.0 um       LLR frame buffers
fakeregfile_128x64     3      8.36 x 33.6 um       Extrinsic store, one bank each
fakeram7_128x64        1      16.72 x 21.6 um      Decision store
=====================  =====  ===================  ========================================

Their Liberty views are typical only (0.70 V, 25 C). The constraints derate
their cell delays by 10% either way, and sign-off uses the typical view at
every corner, so every figure on a path to or from a memory is an estimate:
the slice's setup and hold slack, its timing views, its power and its IR
drop. Their GDS cells are empty. The slice's GDS holds the memories as
named cells with no layout, and its DRC and LVS took them as their LEF pins,
so the chip must merge real memory layouts and check the slice again with
them. The decision store's minimum period passes at 843 ps of slack at SS
on the typical view (run 030).

9 Hand-off views
================

The hand-off views are built by ``make handoff`` into
``build/handoff/<level>/``, one folder for ``check_tile`` and one for
``cranefly_fec``. It reads each set back as a new user would, and writes a
manifest only when the set passes, so a set without a manifest has failed.
For release 1.3 it ran on run 031's build, and its manifests name commit
8a44463 with a clean tree. Each set holds 11 files: the views that ``make tile-views`` and
``make top-views`` write into ``build/<level>/views/`` (the tile's are run
013's), listed below, with the SDC of each mode in place of the single SDC.

===============  ================================  ===========================================================
View             Corners or modes                  Notes
===============  ================================  ===========================================================
GDS              One for every corner              Final layout, memory cells empty (section 8)
LEF abstract     One for every corner              Pins and supply pins, every layer blocked (section 2.2)
Liberty          SS 0.63 V 100 C, TT 0.70 V 25 C,  Timing models, one corner a session, from clocks alone with
                 FF 0.77 V 0 C                     no driver, load, derate or uncertainty; VDD and VSS as
                                                   pg_pin groups with a voltage_map, related to every signal pin
Netlist          One for every corner              Final netlist with scan chains, tiles as instances
SPEF             SS, TT, FF                        One set of extraction rules, so the three files differ only
                                                   in their date line
SDC              func                              Written at SS on the extracted parasitics
===============  ================================  ===========================================================

``make handoff`` writes the SDC of each mode (func and shift) from the
final database with sign-off's setting of the mode, and leaves the single
SDC of the views out of the set. That file is read without a mode, so it
leaves ``scan_en`` free under the flow's 10-cycle multicycle instead of
holding it at 0 (run 030). A chip that times with it sees the scan enable
paths, which sign-off does not.

10 Placing 64 slices
====================

10.1 Spacing
------------

Slices cannot abut. Their abstracts block M1 to M9 over the whole die, and
pins lie on all four edges. Measured on run 030's LEF, abutting one slice's
east edge to the next one's west edge would short 2 pairs of pins that
carry different signals on the same layer and height (``dec_data[25]``
against ``llr_data[4]`` and ``dec_data[28]`` against ``llr_data[7]``), and
north to south 4 pairs. All 513 framer bits leave at the layer and height
at which they enter (section 10.2). Each slice is therefore placed with
a routing channel on every side, wide enough for the chip's wires to 548
pins on each of the west and east edges, 84 on the north and 147 on the
south. The channel widths are the chip's choice.

10.2 Framer chaining in revision 1.2
------------------------------------

Revision 1.2 places each framer bit's input pin and output pin on M6 at the
same height, so that a framer bus chained from slice to slice crosses the
channel between two slices on straight M6 wires. The pins stand on a grid of
two M6 tracks (0.128 um) from y = 0.016 um, in the tile rows beside the
spine, and the top's M6 straps (every 2.688 um, centred on a pin slot) leave
out their own slot and one on either side. The pin table is given below,
with heights from the revision's floorplan (run 023), which the abstract of
run 030 repeats.

==============================  =====  ==========================================  ====================
Pins                            Layer  Heights                                     Order
==============================  =====  ==========================================  ====================
``fbus_*_valid``                M6     119.696 um                                  first slot north of the spine
``fbus_*_data[256]`` to [511]   M6     119.824 to 158.224 um                       upward, one free slot apart
``fbus_*_data[255]`` to [0]     M6     64.528 down to 26.512 um                    downward, one free slot apart
==============================  =====  ==========================================  ====================

Measured on run 030's pins, all 513 pairs meet when one slice's east edge
abuts the next one's west edge. Two pairs of stream pins would still short
(``dec_data[25]`` against ``llr_data[4]`` and ``dec_data[28]`` against
``llr_data[7]``), and on the north and south edges four pairs, so slices
keep a channel between them for the chip's wires to the streams, the
AHB-Lite port, the clocks and scan. The framer bus then needs no jog in any
channel.

Release 1.3's abstract (run 030) obstructs M1 to M9 and the threshold-voltage
layers over the whole outline of 347.544 x 184.14 um, as release 1.1's
does, so the chip routes nothing over a slice. Each of its 1,327 signal
pins is one shape on the die edge, 0.069 to 0.084 um deep, and on that LEF
all 513 framer pairs stand on M6 at x = 0 and x = 347.544 um at equal
heights.

10.3 Power feed
---------------

The IR-drop figures hold only where the chip's bumps stand where section
3.2 assumes them, on each slice's own 50 um grids. Slices placed at pitches
that are multiples of 50 um in both directions keep every slice's bumps at
the same places. Otherwise, the drop must be judged again with the chip's
bump map. Sixty-four slices of release 1.3 draw 64 x 117.4 mW, about 7.5 W
at TT on the workload (estimate, run 030).

10.4 Clock and reset distribution
---------------------------------

The chip's tree must bring ``clk`` to 64 pins and ``hclk`` to 64 more, each
slice being a sink with the insertion delay of section 4.1. No port of one
slice is timed against another slice, so the skew between slices matters
only on the chip's own paths to and from them, and on framer buses chained
from slice to slice.
``rst_n`` needs no balancing, because each slice synchronizes it, but the
slices may then leave reset one cycle apart. ``hresetn`` is an AHB-Lite
input and goes to all 64 slices with the 1.6 ns budget on ``hclk``.

10.5 Left to the chip
---------------------

The following stay with the chip:

* the bumps, the package and the drop above the bump sites
* the clock trees for ``clk`` and ``hclk`` and their balancing against the
  slices' views
* the AHB-Lite address decoder with one ``hsel`` a slice, and the read-data
  and response multiplexer
* the sources and sinks of the 64 pairs of streams, and the connection of
  the framer buses
* the test architecture for 64 x 72 = 4,608 chains of up to 336 stages, and
  the ``scan_en`` distribution
* real memory macros with their layouts and views at every corner, and the
  slice's timing, DRC and LVS run again with them
* timing sign-off at chip level, fill and density

11 Open items
=============

The slice is not signed off. In release 1.3 (run 030) the tile gives
SIGNOFF OPEN with only ``mutants`` open, and the top gives SIGNOFF OPEN
with 28 checks passed and only ``levels`` open, which waits for the tile's
verdict. Port skew and clock slew, which release 1.2 missed, pass in the
top's sign-off, and signoff/pending no longer lists them. Sections 2.1 to
9 and the pins of section 10.2 were measured on release 1.3 (run 030). The
items are listed below.

=============================  ==============================================================
Item                           Figure (run 030 unless named)
=============================  ==============================================================
Port skew, top                 Met, 38.2 ps at SS and 33.3 ps at TT against 50 ps, latest at ``u_output_streamer.upper_half`` (run 028: 69.6 ps and 54.5 ps, missed)
Clock slew, top                Met, 44.3 ps at TT against 60 ps at ``u_output_streamer.beat[0]`` (run 028: 61.1 ps, missed)
Setup and hold, top            Met, +22.9 ps at SS and +7.3 ps at FF
Flat timing                    Met, setup +21.8 ps at SS and hold +7.3 ps at FF, +12.0 ps at the tile boundary
Tile mutants                   Open, 23 of 30 caught against a bar of 26 (runs 011, 013, 017, 021, 027 and 030). The SBY miters of run 022 leave all seven survivors undecided under the interface's rules
=============================  ==============================================================

DRC ran on a sample of the slice's windows in each run (133 of 665 in run
030). ``make handoff`` built and checked both sets from run 031's build,
and the slice has not been checked with real memories.
