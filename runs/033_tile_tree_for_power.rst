.. ============================================================================
.. 033_tile_tree_for_power.rst : check tile clock tree of BUFx4, attempt 1
.. ============================================================================

==============================================
Run 033: check_tile, Clock Tree Built of BUFx4
==============================================

1 Cause and Aim
===============

Run 032 put the tile's clock tree at 1.3953 mW of 5.6496 mW at TT, and
383 BUFx12f_ASAP7_75t_L at 1.30 mW of it: 52 above the gates, 331 below
them and 25 of the total as delay padding. At the tree's light loads a
BUFx12f draws 0.84 to 0.86 fJ a rising edge and presents 2.44 fF at its
input, where BUFx4 draws 0.32 fJ and presents 0.55 fF (TT Liberty, 5.76 to
11.52 fF of load), so a tree of BUFx4 was expected to save about half of
the buffers' 1.30 mW, some 0.5 to 0.6 mW, or 10% of the tile. The cost is
delay: on the tree's delay chains a BUFx4 stage takes 26 ps at SS where
a BUFx12f stage takes 17 ps, and the tree has up to 13 stages from the
clock pin to a register.

Each variant was built from release 1.3's placement (run 030's build of
run 013's tile) with the flow's tree step at its pinned 6 threads, and the
base variant reproduced run 030's 4_cts.odb byte for byte. Every figure
before routing comes from ``make tile-power-scout``: power at TT on
sign-off's activity of run 030 (the tile bench's ``workload`` test), with
the propagated clock's placement or global-route estimate of the
parasitics, each clock buffer taking the activity of the gate or clock
port above it, and the mean, least and greatest late arrival at the 2,146
registers' clock pins at SS. A first session, written for these scouts,
estimated the parasitics while the clock was still ideal, which gives the
clock nets no wire, and at the global route read ``route.guide`` back,
which left 2,025 of the base's 14,032 nets of two or more pins without wire
(GRT-0008). It read 0.19 to 0.55 mW less than the target, and the same
saving for s4 (0.56 mW at both stages). The target's tree-stage figures lie
within 0.3% of sign-off's routed ones for the base (5.6347 against
5.6496 mW) and for s4 (5.0790 against 5.0946 mW).

2 Tree Stage
============

The tree stage's figures are listed below. The cluster settings are the
flow's ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` (registers, um);
the base has none, and the builder then clusters by the buffer's maximum
capacitance.

=======  =====================  =========  ======  =========  ========  ======================  =====
Variant  Tree and leaf buffer   Clusters   Clock   Clock mW   Total mW  Latency mean, min, max  Hold
                                           cells                        at SS (ps)              bufs
=======  =====================  =========  ======  =========  ========  ======================  =====
base     BUFx12f                --         517     1.3689     5.6347    237, 213, 266           256
s1       BUFx4                  --         592     0.8870     5.1553    324, 293, 374           315
s2       BUFx4, x8, x12f list   --         523     1.0819     5.3378    267, 241, 288           260
s3       BUFx4, BUFx2 leaves    --         593     0.8363     5.1072    329, 283, 374           331
s4       BUFx4                  16, 20     494     0.8076     5.0790    325, 290, 377           318
s5       BUFx4, BUFx2 leaves    16, 20     496     0.7885     5.0665    335, 296, 389           322
s9       BUFx4f                 16, 20     503     0.8695     5.1423    289, 254, 356           326
s10      BUFx6f                 16, 20     510     0.9813     5.2436    252, 224, 290           258
s13      BUFx6f                 30, 40     485     0.9288     5.1938    245, 212, 282           259
s14      BUFx4f                 30, 40     476     0.8217     5.0980    284, 255, 330           279
s18      BUFx4                  30, 40     472     0.7772     5.0595    323, 280, 374           311
=======  =====================  =========  ======  =========  ========  ======================  =====

Most of the saving comes at little latency, and the rest is dear. The
BUFx6f tree in clusters of 30 registers within 40 um (s13) saves 0.44 mW
of the tree's 1.37 mW at 8 ps more mean latency, while the BUFx4f and BUFx4
trees save 0.55 to 0.59 mW at 47 to 98 ps more. The builder balances every
register to the latest gated branch and pads the rest with delay buffers
of the same cell, so a slower cell lengthens every branch. The latest branch at SS was the second extrinsic unit's first stage
(202 registers) in both base and s4: its gate is reached at 98 and 134 ps
and its registers 138 and 187 ps later. Three more kinds of variant gave
no tree worth keeping, judged with the first session only. A root buffer
of BUFx12f over BUFx4 leaves (s6 and s7, identical) used the root cell at
every level above the leaves and drew 0.44 mW more than s4. Building no
tree below the 48 message-file gates, or below every gate of 10 registers
or fewer (``-clk_nets`` without their nets, s8, s11, s12), saved 0.04 to
0.08 mW more but left those registers unbalanced, up to 163 ps before the
mean. Cloning each gate by clusters of its registers, so that each clone
drives its cluster directly (c1, 168 clones) or through a small tree (c2,
71 clones of the gates above 40 registers), drew 0.18 and 0.11 mW more
than s4, since every clone's clock pin toggles at the full rate. The
activity names no pin of a clone, so the target stops on c2 and gives c1's
clones the timer's default activity, and neither is listed.
``-delay_buffer_derate 0.5`` changed nothing.

3 Global Route and Layout
=========================

Variant s4 is the flow of commit 69e4b38 with ``CTS_BUF_LIST =
BUFx4_ASAP7_75t_L``, ``CTS_CLUSTER_SIZE = 16`` and ``CTS_CLUSTER_DIAMETER =
20`` in flow/check_tile/config.mk. It was taken on to the global route,
where the target read 5.2623 mW against the base's 5.8200 mW (-9.6%) and
a mean arrival of 337.4 ps against 245.4 ps, with 0 overflow, 9 hold
buffers and setup at +50.4 ps (base: +67.3 ps), and then routed and
finished with the tile's flow (detailed route 1 h 4 min on 6 threads beside
run 031, 0 violations). Its views were written as the flow writes them, and
the tile's sign-off ran on that build. The routed tile is pictured below,
its cells coloured by unit.

.. image:: images/033_check_tile_routed.png
   :width: 60%

4 Sign-off
==========

Sign-off of the s4 tile gave SIGNOFF FAIL: ``mutants`` open as before,
``record`` failing because runs/signoff.csv holds release 1.3's figures,
and the clock check failing on port skew:

::

  fail port_skew/func/SS/clk: 0.054377 ns (at most 0.05), u_control/pair_valid[6]$_SDFF_PP0_/CLK at 0.3429, mean 0.2885; 3 of 35 port registers over
  figures: ... cell_area_um2=2110.4 wire_length_um=74856 power_mw=5.0946 period_ns=1 setup_slack_ns=0.067764 hold_slack_ns=0.009918 ...

Every other check passed, DRC, LVS, IR, slack, electrical, equivalence and
the gate-level simulation among them. The figures against release 1.3's
tile (run 013, signed off again in run 030) and the goals are listed below.

====================================  =============  =============  =====================
Figure                                Run 013/030    Run 033 (s4)   Goal
====================================  =============  =============  =====================
Power at TT                           5.6496 mW      5.0946 mW      at most 5.08 mW, missed
Clock tree                            1.3953 mW      0.8285 mW      --
Flip-flop clock pins                  0.7262 mW      0.7299 mW      --
Setup at SS, functional mode          +78.7 ps       +67.8 ps       at least +30 ps, met
Hold at FF                            +12.5 ps       +9.9 ps        at least +10 ps, missed
Port skew at SS                       32.0 ps        54.4 ps        at most 50 ps, missed
Mean clock arrival at SS              208.2 ps       288.5 ps       --
Insertion delay in the SS view        163 to 251 ps  240 to 385 ps  --
Cell area                             2,170.9 um2    2,110.4 um2    --
Wire length                           74.9 mm        74.9 mm        --
====================================  =============  =============  =====================

``make tile-power`` on that run splits the tree as below. The units' own
rows moved by less than 0.02 mW each.

=====================================  ==========  ==========
Part of the clock tree                 Run 032     Run 033
=====================================  ==========  ==========
Buffers above the gates                0.5088 mW   0.2745 mW
Buffers below the gates                0.7937 mW   0.4672 mW
Dummy loads                            0.0415 mW   0.0456 mW
Clock gates                            0.0513 mW   0.0412 mW
Clock tree                             1.3953 mW   0.8285 mW
=====================================  ==========  ==========

The tree saved 0.567 mW, the tile 0.555 mW (9.8%), 0.015 mW short of the
goal. The 35 port registers of ``u_control`` are on the ungated tree,
which the builder delays with nine BUFx4 to the latest gated branch rather
than to the mean, so three of them stand 54.4 ps after the mean at SS. The
tree is not on main: the flow stays at release 1.3's BUFx12f tree.

5 The Top Against This Tile
===========================

The top was built against the s4 tile's views, from synthesis to its
clock tree stage and into its global route on 6 threads, and stopped
there to give the cores back to run 031. The top's tree builder balances
the tiles with their insertion delay, so the whole top moved later with
them. The figures of the tree stage against release 1.3's (run 031, the
same flow) are listed below.

==========================================  ===========  ===========
Top, tree stage                             Run 031      s4 tile
==========================================  ===========  ===========
Mean arrival at the port registers, SS      421.1 ps     535.3 ps
Port skew, SS                               28.0 ps      26.1 ps
Clock slew, TT                              34.8 ps      34.1 ps
Delay buffers in the tree (BUFx12f)         90           148
Hold endpoints before repair                1,474        1,577
Hold buffers inserted                       362          533
Global route's wire                         441.1 mm     443.7 mm
==========================================  ===========  ===========

Each slice would then carry 58 more full-rate BUFx12f and 171 more hold
buffers at the tree stage. They would take back part of the eight tiles'
saving (4.44 mW), against a goal that asks the top to save at least eight
times the tile's saving, and the top's power was not read. A tile for
power should therefore keep its insertion delay near release 1.3's (163 to
251 ps at SS).

6 Next Attempt
==============

Cloning the gates (section 2) saves nothing, so the 331 buffers below the
gates stay. Two ways are left that keep the tile's insertion delay. The
BUFx6f tree in clusters of 30 (s13) keeps the latency within 8 ps and
reads 5.19 mW at the tree stage. At the global route it reads 5.3762 mW
against the base's 5.8200 mW (-7.6%) with a mean arrival of 253.9 ps
against 245.4 ps, setup at +56.3 ps and 6 hold buffers; scaled to the
base's sign-off figure that is about 5.22 mW, so it needs about 0.14 mW
more from elsewhere. A scout session outside the repository swapped every
LVT logic cell of s13's global route (not registers, gates or buffers)
whose pins all had more setup slack at SS than a floor for its RVT twin,
and the target then read the database so changed:

======  ===========  ================  =========  ==============  =============
Floor   Cells to     Setup at SS       Total mW   Other cells mW  By the base's
        RVT          after the swap                               ratio
======  ===========  ================  =========  ==============  =============
none    0 of 9,062   +56.3 ps          5.3762     2.7873          5.22 mW
300 ps  4,133        +56.3 ps          5.2758     2.6894          5.12 mW
200 ps  6,580        +25.1 ps          5.2061     2.6210          5.05 mW
======  ===========  ================  =========  ==============  =============

The swap keeps the latency (253.9 ps) and should only help hold, but the
200 ps floor leaves setup at +25.1 ps on the global route, against the
tile's +30 ps at sign-off (the base gained 11.4 ps from its global route
to sign-off). The flow bars RVT from mapping and repair today, so such a
swap would be a step of its own after the global route's repair. Hanging the 44 ungated registers at the mean arrival rather
than at the latest branch shortens the ungated tree's delay chain (nine
BUFx4 in s4), and RVT in place of LVT on paths with room draws 3 to 6%
less internal energy and presents 4% less input capacitance (TT Liberty
of NAND2xp5, NOR2xp33, XOR2xp5 and AND2x2) for 19 to 26% more delay. Or
the tile keeps a tree of BUFx4 and the top feeds the tiles' clock pins
about 80 ps earlier from its own trunk, in place of delaying its
registers, so that the slice's registers stay at release 1.3's arrival.

Not checked: the top against this tile was stopped in its global route's
repair, so neither its timing nor its power was read, and no variant but s4
was routed to sign-off (s13's detailed route was started after its global
route and is not recorded here). Only s4's routed figures are sign-off's.
