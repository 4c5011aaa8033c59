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

Every figure below names the run that made it. Runs 003, 006 and 011 built
the same tile, and runs 010 and 011 the same top, so run 011 (the whole
build from a clean checkout, runs/011_clean_make_signoff.rst) is quoted for
both. Figures marked as measured were read from run 011's final databases,
views and sign-off reports for these notes. Any figure on a path to or from a
memory is an estimate, because the memories have a typical view only
(section 8).

2 Outline and pins
==================

2.1 Outline
-----------

The outline will change. A rerun with the tile at 52% routed utilization is
in progress, which makes the tile smaller, and the slice's die is derived
again from the tile in ``flow/cranefly_fec/setup.tcl``. Run 011's
outline figures are listed below and must be replaced once the rerun is
recorded.

==================================  ==========================================  ===================
Item                                Run 011                                     Source
==================================  ==========================================  ===================
Slice die                           363.096 x 201.42 um, 73,134.8 um2           sign-off, LEF
Slice core                          362.016 x 200.34 um                         sign-off
Tile die                            78.84 x 63.45 um, 5,002.4 um2               sign-off, LEF
Tile core                           76.68 x 61.29 um                            sign-off
Tile pitch, channel between tiles   90.72 um, 11.88 um                          floorplan, channels
Spine between the tile rows         63.72 um high                               floorplan
Die edge to the tiles               6.048 um west and east, 5.4 um north and    floorplan
                                    south
Memory and tile area                42,627.5 um2 (8 tiles, 8 memories)          sign-off
Standard-cell area                  2,996.5 um2 at the top, 2,297.5 um2 a tile  sign-off
==================================  ==========================================  ===================

Run 011 exceeds both die area goals of the specification (tile at most
4,800 um2, slice at most 71,000 um2), which joined its limits after the
run. The
tiles stand in two rows of four, the north row in R0 and the south row in
MX, with the memories and the top-level logic in the spine between them
(specification, section 7).

2.2 Pins
--------

Every signal pin lies on the die edge. The pins of run 011's LEF abstract
are listed below by edge (measured).

======  ===================================================  =====  ==============  ==========================
Edge    Ports                                                Pins   Layers          Span along the edge
======  ===================================================  =====  ==============  ==========================
West    ``llr_*``, ``fbus_in_*``                             548    M4 326, M6 222  y 70.1 to 131.2 um
East    ``dec_*``, ``fbus_out_*``                            548    M4 333, M6 215  y 70.2 to 131.3 um
North   ``hclk``, ``hresetn`` and AHB-Lite                   84     M5 77, M7 7     x 154.4 to 211.6 um
South   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        147    M5 101, M7 46   x 28.1 to 346.4 um
        ``scan_out``
======  ===================================================  =====  ==============  ==========================

The stream and framer pins stay within the spine's height. On the south
edge, ``clk`` is at x = 151.55 um, ``scan_en`` at 157.88 um and ``rst_n``
at 211.45 um, with the chains of the top level (64 to 71) near the centre
and each tile column's chains below that column. ``hclk`` is at
x = 207.52 um on the north edge.

The abstract blocks every metal layer from M1 to M9 over the whole die, so
the chip can route nothing across a slice. The slice routes its signals on
M2 to M7 and its supply on M1, M2 and M5 to M9 (sign-off ``routing``, run
011). Inside it, each tile blocks M1 to M5 and has its 37 signal pins on
M5 along its south edge and its supply pins on M5.

3 Power
=======

3.1 Supply pins
---------------

The slice has one supply, VDD with VSS, and no power switch. Its supply
pins are the M9 straps of its grid: 43 VDD and 43 VSS straps, 1.6 um wide,
running north to south from y = 0.531 to 200.889 um (LEF of run 011). A VDD
and VSS pair lies every 10.8 um, and every 5.4 um over the memory columns
(``flow/cranefly_fec/pdn.tcl``). M8 carries the same pattern east to west,
dense over the spine. Below it, the M7 and M6 straps reach the tiles' M5
supply pins, and the M5 straps the memories' M4 pins.

3.2 Bumps and IR drop
---------------------

The IR-drop analysis assumes bumps on a 50 um grid for each rail, counted
from the slice's origin: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
25 um further in both directions. A bump feeds every strap of its rail that
runs under its 16 um pad. On run 011's die this gives 28 bumps per rail, and
192 VDD and 154 VSS feed points (``scripts/bump_sources.tcl``). The limit of
2% per rail is shared as 0.4% in the tile and 1.6% at the top
(specification, section 7). The static drop of run 011 at TT (0.70 V),
from sign-off, is listed below.

=======  ======  ================  ======  ========================================
Level    Rail    Drop              Limit   Worst point
=======  ======  ================  ======  ========================================
Tile     VDD     0.21%, 1.47 mV    0.4%    clock buffer of the forward recursion
Tile     VSS     0.20%, 1.42 mV    0.4%    buffer of the register clock tree
Slice    VDD     1.45%, 10.1 mV    1.6%    extrinsic bank 1 (``u_extrinsic_bank_1``)
Slice    VSS     1.07%, 7.49 mV    1.6%    tile 4 (``u_tile_4``)
=======  ======  ================  ======  ========================================

The slice's figures are estimates, since each memory's power is only what
its Liberty view and the 3 mW at 1 GHz of the sign-off configuration give.
Power at TT on the top-level workload is 118.3 mW a slice, of which 5.64 mW
is each tile's (run 011, estimate). The whole 2% is spent between
the bump sites and the cells, so no drop above the bumps is budgeted here.

4 Clocks
========

4.1 Clocks and insertion delay
------------------------------

``clk`` (1.0 GHz) clocks the decoder, the tiles and the framer, and
``hclk`` (250 MHz, asynchronous to ``clk``) clocks the AHB-Lite registers.
Both run at 100 MHz in the scan shift mode. The delays from each clock pin
to the clock pins of run 011's sinks, measured on the slice's extracted
parasitics, are listed below (late arrival of the rising edge, in ps).

======================================  ==========  =============  =============  =============
Sinks                                   Count       SS             TT             FF
======================================  ==========  =============  =============  =============
``clk`` at the top's registers          2,348       406 to 552     304 to 420     248 to 347
``clk`` at the tiles' clock pins        8           192 to 237     153 to 182     131 to 158
``clk`` inside a tile, from its view    2,146       171 to 250     127 to 179     103 to 143
``clk`` at the memories' clock pins     8           459 to 563     345 to 431     283 to 358
``hclk`` at the top's registers         82          157 to 167     116 to 120     93 to 95
======================================  ==========  =============  =============  =============

The slice's Liberty views carry the insertion delay as their clock-tree
paths: 151 to 533 ps for ``clk`` and 115 to 133 ps for ``hclk`` at SS, and
110 to 340 ps and 73 to 80 ps at FF (run 011). The registers to which the
port budgets refer are clocked about 420 ps after the ``clk`` pin at SS
(section 4.2).

4.2 Reference of the port budgets
---------------------------------

Every port budget of the specification, section 8, counts from the mean
arrival of the port's clock at the slice's own registers, not from the clock
pin. The SDC files take this point from the built tree and write it as the
clock pin of the register nearest the mean at every corner. The means of
run 011, from sign-off, are listed below.

=======  ============  ============  ============  ====================================================
Clock    SS            TT            FF            Reference register in the SDC view
=======  ============  ============  ============  ====================================================
clk      418.5 ps      315.8 ps      259.0 ps      ``u_feeder.read_bank[0]$_DFF_P_/CLK``
hclk     150.9 ps      110.0 ps      87.2 ps       ``u_status_crossing.fabric_status[28]$_SDFF_PN0_/CLK``
=======  ============  ============  ============  ====================================================

At the pins, this shows as negative setup and large hold requirements on the
``clk`` inputs. The requirements of the slice's Liberty views, worst over
each group and relative to the rising edge at the clock pin, are listed
below (run 011).

===========================================  ===========  ==========  ==========
Pins                                         Setup at SS  Hold at SS  Hold at FF
===========================================  ===========  ==========  ==========
``llr_data``, ``llr_valid``, ``llr_last``    -66.0 ps     239.4 ps    186.4 ps
``fbus_in_data``, ``fbus_in_valid``          -28.6 ps     249.5 ps    174.7 ps
``dec_ready``                                46.8 ps      253.0 ps    190.2 ps
AHB-Lite inputs and ``hresetn`` (hclk)       130.2 ps     67.0 ps     45.7 ps
===========================================  ===========  ==========  ==========

The delays from the clock pin to the outputs in the same views, at a load
of 5.76 fF, are listed below.

===========================================  =====================  =====================
Outputs                                      Clock to output at SS  Clock to output at FF
===========================================  =====================  =====================
``llr_ready``                                727 ps                 448 ps
``dec_data``, ``dec_valid``, ``dec_last``    802 ps                 504 ps
``fbus_out_data``, ``fbus_out_valid``        590 ps                 361 ps
``hrdata``, ``hreadyout``, ``hresp``         464 ps                 263 ps
===========================================  =====================  =====================

A chip register that exchanges data with a slice must therefore be clocked
at about the time of the slice's own registers, as the top level does for
its tiles. ``hresetn`` also reaches ``hrdata``, ``hresp`` and ``hreadyout``
without a register, by up to 364 ps at SS, because the port answers OKAY
while in reset.

5 Resets
========

Both resets are active low and act as synchronous resets inside, so both
clocks must run while a reset is asserted. Their minimum lengths and order
are listed below (interface document, section 2).

=========================  ================================================================
Step                       Requirement
=========================  ================================================================
Clocks                     ``clk`` and ``hclk`` toggle before and during every reset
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
domain. The top-level logic enters reset two ``clk`` edges after the pin is
sampled low and the tiles one edge later. The memories keep their contents
through a reset.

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

The chains of run 011 are listed below (scan shift simulation on the final
netlists, 19,598 flip-flops).

==========  =========  ===========  ==============================
Chains      Clock      Length       Owner
==========  =========  ===========  ==============================
0 to 63     clk        268 or 269   Tile t holds chains 8t to 8t+7
64 to 70    clk        335 or 336   Top level, core domain
71          hclk       82           Top level, fabric domain
==========  =========  ===========  ==============================

Both clocks shift at 100 MHz, and each scan port has 4 ns outside the slice
in the shift mode, counted as in section 4.2. ``scan_en`` is timed against
``clk`` alone and reaches chain 71 within ``hclk``'s 10 ns cycle. Every
stage of every chain inverts, because the kit's scan flip-flop has an
inverting output only, so a chain of odd length returns its data inverted.
The chain lengths change with the rerun, since the tile's chains are now cut
by clock leaf.

7 Framer pipeline
=================

The framer bus passes 512 data bits and a valid through two register stages
on ``clk``, with a latency of exactly two cycles (top testbench, run 011).
It enters on the west edge and leaves on the east edge within the spine's
height. The first stage sits in a 16.2 um band at the west end of the spine
and the second in one at the east end, so the 513 wires cross about 330 um
of the slice with repeaters in between. Each stage's data flip-flops are
clock-gated by the valid that the stage captures, and the valid flip-flops
have no reset. The bus has no ready.

The budgets are 550 ps in and 500 ps out. The slice's worst setup path
in run 011 is on this bus, from ``fbus_in_valid`` to the first stage's clock
gate, at +1.5 ps at SS. Its inputs need up to 250 ps of hold after the edge
at the ``clk`` pin at SS (section 4.2).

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
on the typical view (run 011).

9 Hand-off views
================

The hand-off views are built by ``make handoff`` into
``build/handoff/<level>/``, one folder for ``check_tile`` and one for
``cranefly_fec``. It reads each set back as a new user would, and writes a
manifest only when the set passes, so a set without a manifest has failed.
That target is new and has not yet run on record. Run
011's views were written by ``make tile-views`` and ``make top-views`` into
``build/<level>/views/`` and are listed below.

===============  ================================  ===========================================================
View             Corners or modes                  Notes
===============  ================================  ===========================================================
GDS              One for every corner              Final layout, memory cells empty (section 8)
LEF abstract     One for every corner              Pins and supply pins, every layer blocked (section 2.2)
Liberty          SS 0.63 V 100 C, TT 0.70 V 25 C,  Timing models, one corner a session, from clocks alone with
                 FF 0.77 V 0 C                     no driver, load, derate or uncertainty
Netlist          One for every corner              Final netlist with scan chains, tiles as instances
SPEF             SS, TT, FF                        One set of extraction rules, so the three files differ only
                                                   in their date line
SDC              func                              Written at SS on the extracted parasitics
===============  ================================  ===========================================================

``make handoff`` adds an SDC for each mode (func and shift). Run 011's only
SDC view was read without sign-off's setting of the functional mode, so it
leaves ``scan_en`` free under the flow's 10-cycle multicycle instead of
holding it at 0. A chip that times with it sees the scan enable paths, which
sign-off does not.

10 Placing 64 slices
====================

10.1 Spacing
------------

Slices cannot abut. Their abstracts block M1 to M9 over the whole die, and
pins lie on all four edges. Measured on run 011's LEF, abutting one slice's
east edge to the next one's west edge would short 110 pairs of pins that
carry different signals on the same layer and height, and north to south 5
pairs. Only 10 of the 512 framer bits leave at the same layer and height at
which the bit enters (offsets up to 2.58 um), so a framer bus chained from
slice to slice needs jogs in a channel too. Each slice is therefore placed with
a routing channel on every side, wide enough for the chip's wires to 548
pins on each of the west and east edges, 84 on the north and 147 on the
south. The channel widths are the chip's choice.

10.2 Power feed
---------------

The IR-drop figures hold only where the chip's bumps stand where section
3.2 assumes them, on each slice's own 50 um grids. Slices placed at pitches
that are multiples of 50 um in both directions keep every slice's bumps at
the same places. Otherwise, the drop must be judged again with the chip's
bump map. Sixty-four slices draw 64 x 118.3 mW, about 7.6 W at TT on the
workload (estimate, run 011).

10.3 Clock and reset distribution
---------------------------------

The chip's tree must bring ``clk`` to 64 pins and ``hclk`` to 64 more, each
slice being a sink with the insertion delay of section 4.1. No port of one
slice is timed against another slice, so the skew between slices matters
only on the chip's own paths to and from them, and on framer buses chained
from slice to slice.
``rst_n`` needs no balancing, because each slice synchronizes it, but the
slices may then leave reset one cycle apart. ``hresetn`` is an AHB-Lite
input and goes to all 64 slices with the 1.6 ns budget on ``hclk``.

10.4 Left to the chip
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

The slice is not signed off. The items below are open for run 011. All but
the die area goals have their rows in ``signoff/pending``. The goals joined
the limits after run 011, and the rerun of section 2.1 is to meet them.

=============================  ==============================================================
Item                           Figure (run 011 unless named)
=============================  ==============================================================
Hold at FF, top                -3.3 ps at 3 endpoints (TNS -7.0 ps), both modes
Slew at SS, top                7 pins over 0.32 ns, worst 0.357 ns
Port skew at SS, top           98 ps against 50 ps at 4 of 1,114 port registers
Clock slew at TT, top          133.5 ps against 60 ps at 8 pins
Flat timing                    Hold -3.7 ps at FF from ``u_tile_5`` into the write-back
Tile mutants                   23 of 30 caught against a bar of 26
Die area goals                 Tile 5,002.4 um2 against 4,800, slice 73,134.8 um2 against 71,000
=============================  ==============================================================

Run 012 (commit a8c4620) passed clock slew and cut port skew to 66.5 ps,
but missed hold by 13.2 ps at FF and had 22 pins over the slew limit, so run
011's layout remains the best. DRC ran on 156 of the slice's 777 windows.
``make handoff`` has not run, and the slice has not been checked with real
memories.
