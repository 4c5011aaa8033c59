.. ============================================================================
.. 020_power_by_group.rst : power of the release 1.1 top by group at TT
.. ============================================================================

=======================================
Run 020: cranefly_fec, Power by Group
=======================================

1 Measurement
=============

Every figure below is the sign-off command's own, from run 019's sign-off of
the crossing reset ECO database (release 1.1, ``cranefly_fec_eco``). That
run wrote the power of every leaf instance at TT, with the TT SPEF and the
activity of the top bench's ``workload`` test (14,053.5 ns with clk at 1 ns
and hclk at 4 ns, the framer bus carrying random beats in 75% of the
cycles). Its database is the ECO stage's ``6_final.odb`` byte for byte.
``make power-groups`` reads that table and the same database, puts every
instance in exactly one group by the rules of section 4 and sums the
table's figures. It computes no power of its own.

The table adds up to 48.44 mW, and the run's 117.6 mW count two figures
beyond it. The tile's timing view has no power tables, so the eight
``check_tile`` rows are zero and sign-off counts each tile with the
5.6496 mW of the tile's own sign-off run (run 017, the tile bench's
``workload`` test). It also adds the 3.0 mW per memory that
``power.macro_mw`` of the top's limits states to each memory's
Liberty figure. The script checks both sums:

.. code-block:: text

   power_groups cranefly_fec: 791886 instances, 791886 table rows, 48.4387 mW
   PASS power_groups cranefly_fec total: table 48.4387 + 8 check_tile x 5.6496 + 8 memories stated 24.0000 = 117.6353 mW, sign-off 117.6353 mW
   PASS power_groups cranefly_fec: 791886 instances in 7 groups, 48.4387 mW as in the table
   power_groups check_tile: 87068 instances, 87068 table rows, 5.6496 mW
   PASS power_groups check_tile: 87068 instances in 11 groups, 5.6496 mW as in the table

The memories have a typical-only Liberty view, so their figures and the
total are estimates. IR drop is not part of this run.

2 Power by Group
================

The groups and their share of the 117.6 mW are listed below. Rows are
rounded to 0.1 uW.

=====================================================  ========  ==========  =======
Group                                                  Cells     mW          Share
=====================================================  ========  ==========  =======
Tiles, eight at 5.6496 mW from the tile's own run      8         45.1966     38.42%
Tiles' scan port wiring at the top                     128       0.0002      0.00%
Memories, Liberty (estimate)                           8         30.6927     26.09%
Memories, 3.0 mW each stated in the limits (estimate)  --        24.0000     20.40%
Framer stages with the repeaters on the bus            5,393     8.0975      6.88%
Clock tree of the top, core and fabric                 654       4.4424      3.78%
Feeders (``u_feeder``)                                 1,186     0.7119      0.61%
Write-back (``u_write_back``)                          2,713     1.5515      1.32%
The rest                                               781,796   2.9426      2.50%
Total                                                  791,886   117.6353    100%
=====================================================  ========  ==========  =======

The tiles one by one are listed below. Their figures are identical because
the sign-off counts the tile's own run for each, so a difference between
tiles under the top's traffic is not measured.

=========  =========  =========================  ===================
Tile       Table mW   Port wiring, cells and mW  Counted by sign-off
=========  =========  =========================  ===================
u_tile_0   0          16, 0.00002                5.6496
u_tile_1   0          16, 0.00002                5.6496
u_tile_2   0          16, 0.00002                5.6496
u_tile_3   0          16, 0.00002                5.6496
u_tile_4   0          16, 0.00002                5.6496
u_tile_5   0          16, 0.00002                5.6496
u_tile_6   0          16, 0.00002                5.6496
u_tile_7   0          16, 0.00002                5.6496
=========  =========  =========================  ===================

The memories are ``u_extrinsic_bank_0`` to ``_2`` (fakeregfile_128x64,
5.52 to 5.53 mW from Liberty each), ``u_llr_ram_0`` to ``_3``
(fakeram7_256x32, 2.82 mW each) and ``u_decision_ram`` (fakeram7_128x64,
2.83 mW), each with 3.0 mW more from the limits. The rest is broken into
its units below.

=================================================  ========  ========  =======
Unit                                               Cells     mW        Share
=================================================  ========  ========  =======
Schedule, with its section ROM                     3,741     1.9089    1.62%
Syndrome check, with its own ROM                   2,974     0.4916    0.42%
Memory wrappers and repeaters into the SRAM pins   790       0.3053    0.26%
LLR writer                                         473       0.0926    0.08%
Decision packer                                    188       0.0406    0.03%
Crossings, control and status                      359       0.0402    0.03%
Output streamer                                    354       0.0402    0.03%
Frame control                                      53        0.0121    0.01%
AHB registers                                      231       0.0078    0.01%
Reset synchronizer and the core reset tree         40        0.0027    0.00%
Port trees of scan_en, hresetn and dec_ready       84        0.0004    0.00%
Logic shared by two units                          6         0.0001    0.00%
Fillers, taps and row ends                         772,503   0         0%
=================================================  ========  ========  =======

3 Framer Bus and Clock Tree
===========================

The framer group is split below by the chain that each repeater sits on,
from the cell that drives the chain to the pins that it feeds. Flow
repeaters are those whose source type in the database is TIMING (port
buffers, wire and slew repair, hold buffers). The netlist's repeaters are
mainly the inverters on the flip-flops' QN outputs.

================================================  ======  ========
Part                                              Cells   mW
================================================  ======  ========
Flip-flops of both stages                         1,026   1.7721
Netlist repeaters                                 1,036   0.6068
Flow repeaters, input ports to the first stage    1,142   0.3649
Flow repeaters, first stage to second stage       1,531   4.9576
Flow repeaters, second stage to output ports      519     0.3738
Flow repeaters on scan and gate-enable paths      139     0.0223
Gated clock subtrees (in the clock tree group)    206     1.4004
================================================  ======  ========

The clock tree's branches are listed below. An ungated branch is named by
the sinks below it, and a gated one by the unit of its gate, which counts
with the branch.

================================================  ======  ========
Branch                                            Cells   mW
================================================  ======  ========
clk, gated in the framer pipeline                 206     1.4004
clk, gated in the write-back                      111     0.6868
clk, gated in the feeder                          23      0.1280
clk, gated in five other units                    88      0.0642
clk, register tree with the memory buffers        118     1.3416
clk, tree of the tiles and clock gates            70      0.6813
clk, root buffers above both trees                12      0.1135
hclk, whole tree                                  26      0.0266
Inside each tile, from the tile's own run         590     1.3953
================================================  ======  ========

The top's clock tree (4.4424 mW) and registers (3.4057 mW) equal the
clock and sequential figures of the sign-off report.

4 Classification
================

The rules are applied in the order below, and each places only the cells
that the rules before it left. Cells that the flow inserted are placed by
connectivity alone. A cone is followed through every unplaced cell, with a
memory pin standing for its wrapper, a tile pin for no unit and an output
port for the unit that drives it in the top's RTL.

===================  =======  ========  ====================================================================
Rule                 Cells    mW        Cells placed
===================  =======  ========  ====================================================================
macro                16       30.6927   check_tile instances to the tiles, SRAM macros to the memories
no signal pin        772,503  0         fillers, taps and row ends, to the rest
clock tree           654      4.4424    buffers, inverters and gates from a clock port to a clock pin, and the tree's dummy loads
register             2,430    3.4057    flip-flops, to the unit of their synthesized name
net name             1,077    0.6583    netlist cells that drive a net named in a unit
fan-out              14,353   9.0613    cells whose fan-out cone reaches one unit
fan-in               635      0.1777    cells whose fan-in cone names one unit, the core reset left out beside another
shared logic         6        0.0001    cells whose fan-in names several units
port tree            84       0.0004    cells fed from input ports alone that fan out to several units
tile port wiring     128      0.0002    cells between ports and the pins of one tile
===================  =======  ========  ====================================================================

On the tile's own database a further rule, ``top-module register``, places
the 19 flip-flops of the tile's top module. A cell that no rule places
makes the script fail. ``make power-groups-bad`` runs it on a layout of
four cells (``tests/cases/power_groups_bad.def``) whose table names an
instance that the layout lacks and leaves a tap out, and in which a buffer
runs from one port to another:

.. code-block:: text

   FAIL power_groups power_groups_bad: table rows naming no instance of the database: 1, first ghost
   FAIL power_groups power_groups_bad: instances without a table row: 1, first u_tap_0
   FAIL power_groups power_groups_bad: cells placed by no rule: 1
   FAIL power_groups power_groups_bad: instances in no group: 1
   FAIL power_groups power_groups_bad: groups sum to 0.0019 mW, the table to 0.0025 mW

``make power-groups`` ran on run 019's build, with ``POWER_GROUPS_RUN``
and ``POWER_GROUPS_TILE`` naming its two sign-off folders, in 41 s. It
writes every instance with its group, unit, rule and power to
``build/scripts/power_groups/cranefly_fec.tsv``.

5 Reading the Table
===================

The memories and the tiles hold 85% of the total, and both are counted
from views rather than from the top's traffic. Of the memories' 54.7 mW,
24.0 mW are the limits' stated figure added to Liberty's. The top's own
cells draw 17.75 mW.

The framer bus is the largest part of the top's own power. With its gated
clock it draws 9.50 mW, 53.5% of the top's cells. Its flow repeaters draw
5.72 mW against 1.77 mW for its 1,026 flip-flops, and 4.96 mW of that
lies on the 1,531 repeaters between the stages, which stand at opposite
ends of the spine. The bus carries beats in 75% of the workload's cycles,
so these figures follow its traffic.

The top's clock tree is 3.8% of the total, and 1.40 mW of its 4.44 mW
clock the framer. The trees inside the tiles draw 1.40 mW each in the
tile's own run (24.7% of the tile), so all clock trees together come to
15.6 mW, 13.3% of the total. The schedule is the largest of the remaining
units at 1.91 mW, about half of it on 597 buffers and inverters of the
netlist, mostly trees from its registers into the logic that holds the
section ROM.

6 Not Checked
=============

The tiles were not measured with the top's activity, and the top's nets
that the tiles drive are in no row, since their drivers' rows are zero.
Glitch power is left out, because the activity comes from a run without
cell delays. The rules charge logic on a path between two units to the
unit that captures it, so a repeater that drives the pins of one SRAM
counts with that memory's wrapper, whichever unit drives it. ``make
power-groups`` is in neither ``make signoff`` nor CI, and it has run on
run 019's build only.
