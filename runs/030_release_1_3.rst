.. ============================================================================
.. 030_release_1_3.rst : attempt 10's clock tree routed, release 1.3
.. ============================================================================

===========================================
Run 030: Top Clock Tree Routed, Release 1.3
===========================================

1 Run
=====

Run 030 routes the clock tree of run 029's attempt 10 and signs it off.
The clean clone of run 029, cloned at commit c4b0e8b with an empty build
folder, had built the tile (run 013's views, the GDS and SPEF but for their
date records) and the top through placement with ``make signoff
SIGNOFF_ARGS=--record``. It was brought forward commit by commit for run
029's attempts 6 to 10, each starting again at the clock tree, and the
last, at commit d9e96b7, stopped at the global route's clock report:

::

  port_skew  clk   slow       44.9 ps  mean  447.6 ps  1088 registers  latest  +44.9 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  FAIL clock report slow: 1 port registers of clk more than 40 ps from the mean

The port registers met the flow's 40 ps at TT (39.4 ps) and FF (36.0 ps),
the clock pins its 55 ps of slew (50.1 ps at TT), and hold was closed. The
detailed route was therefore started with the gate at 45 ps, ``make
top-signoff TOP_PORT_SKEW=45`` at commit 95bf2b1 (records only after
d9e96b7), so that sign-off could judge the tree. The detailed route took
1 h 24 min and ended with 0 violations. The clone was then brought forward
to commit c9a7ccd, which takes the two clock rows out of signoff/pending,
and ``make signoff SIGNOFF_ARGS=--record TOP_PORT_SKEW=45`` ran there: the
stamps kept every stage of both levels, so both sign-offs, the top's views
and the project's scripts ran. ``make power-groups`` and ``make handoff``
followed on that build.

2 Clock Tree
============

The tree stage's report and sign-off's clock items are listed below, with
release 1.2 (runs 027 and 028) before them (ps).

=====================================  ========================  ========================  ==========
Figure                                 Run 027/028               Run 030                   Limit
=====================================  ========================  ========================  ==========
Port skew, tree stage, SS / TT / FF    61.1 / 51.3 / 46.3        28.0 / 22.1 / 19.5        --
Port skew, global route, SS / TT / FF  78.3 / 62.0 / 52.2        44.9 / 39.4 / 36.0        40 (flow)
Port skew, sign-off, SS / TT / FF      69.6 / 54.5 / --          38.2 / 33.3 / 30.4        50
Clock slew at TT, tree stage           44.5                      34.8                      --
Clock slew at TT, global route         75.8                      50.1                      55 (flow)
Clock slew at TT, sign-off             61.1                      44.3                      60
=====================================  ========================  ========================  ==========

Sign-off's clock check passes every item:

::

  port_skew/func/SS/clk: 0.038226 ns (at most 0.05), u_output_streamer.upper_half$_SDFFE_PN0P_/CLK at 0.4533, mean 0.4151; 0 of 1115 port registers over
  port_skew/func/TT/clk: 0.033349 ns (at most 0.05), u_output_streamer.upper_half$_SDFFE_PN0P_/CLK at 0.3453, mean 0.3119; 0 of 1115 port registers over
  slew/func/TT: 44.269 ps (at most 60), u_output_streamer.beat[0]$_SDFFE_PN0P_/CLK; 0 of 2435 pins over
  PASS  clocks       16 of 16 items passed, 520 s

The latest port register is the one that the global route read at
+44.9 ps, so the global route reads it 6.7 ps later than sign-off at SS,
as run 027's did (8.7 ps). Every chain's ends stood within 10 ps of the
mean at the tree stage, except chain 70's two framer flip-flops at 19.0 ps
(FLW-0959), and the schedule's entry clock,
split into groups of 11, 3 and 1 registers, no longer sets the worst slew. The flow's
own figure of 40 ps at SS on the global route stays missed by 4.9 ps after
attempts 8 to 12 of run 029, and release 1.3 was routed with the gate at
45 ps. The gate stays at 40 ps in the flow, so ``make signoff`` without
``TOP_PORT_SKEW=45`` stops at that report.

3 Hold Before Routing and the ECO
=================================

The global route's hold repair closed hold there (202 endpoints, 207
buffers), and the ECO then made 132 threshold swaps, as run 028's 131, but
fewer of them for hold:

::

  before  hold WNS      0.9 ps TNS       0.0 ps, setup WNS     37.4 ps TNS       0.0 ps
  ECO setup: round 1, 4 endpoints below 50 ps, 33 swaps
  ECO hold: round 1, 79 endpoints below 8 ps, 77 swaps
  after   hold WNS      4.0 ps TNS       0.0 ps, setup WNS     52.9 ps TNS       0.0 ps

========================================  ==========  ==========
ECO figure                                Run 028     Run 030
========================================  ==========  ==========
Hold WNS before the ECO                   -2.8 ps     +0.9 ps
Hold swaps                                106         99
Setup swaps                               25          33
Hold WNS after the ECO                    +6.2 ps     +4.0 ps
========================================  ==========  ==========

The hold repair before routing carried slightly more of the hold than in
run 028 (no path below zero when the ECO began, 7 fewer hold swaps), and
sign-off reads hold at +7.3 ps at FF.

4 Sign-off
==========

The tile gave SIGNOFF OPEN with 26 checks passed and only ``mutants`` open,
as in every release. The top passes every check but ``levels``, which
waits for the tile:

::

  PASS  clocks       16 of 16 items passed, 520 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF OPEN cranefly_fec (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=117.36 period_ns=1 setup_slack_ns=0.022925 hold_slack_ns=0.007311 ...

``make signoff`` counted 19 passed and 0 failed in 41 min, the project's
scripts among them: scan shift through all 72 chains (19,603 flip-flops),
the four-state reset simulation, SLVT share (0.9% at the top), register
files, utilization (51.8%), channels (11.874 to 11.922 um), flat timing,
the crossing reset sweep and the clock report's bad case, each script
with its own bad case where it has one. The release-1.2 rows of
``runs/signoff.csv`` were replaced by this run's. The tile's views are run
013's: its database, netlist, DEF, LEF and Liberty byte for byte, and its
GDS and SPEF but for their date records (95 structure dates and the
library date in the GDS, the date line in the SPEF), against run 028's
build.

5 Results
=========

The figures of release 1.3 against release 1.2 and the goals of revision
1.3 are listed below.

==================================  ============  ============  ===============
Figure                              Run 028       Run 030       Goal or limit
==================================  ============  ============  ===============
Setup at SS, functional mode        +21.4 ps      +22.9 ps      +15 ps, met
Hold at FF                          +6.4 ps       +7.3 ps       +5 ps, met
Port skew at SS                     69.6 ps       38.2 ps       50 ps, met
Clock slew at TT                    61.1 ps       44.3 ps       60 ps, met
Power at TT (estimate)              117.2 mW      117.4 mW      117.7 mW, met
Framer group with its gated clock   8.79 mW       8.78 mW       9.50 mW, met
Die area                            63,997 um2    63,997 um2    64,400 um2, met
Framer pairs at equal height        513 of 513    513 of 513    all
IR drop, VDD and VSS (estimate)     1.20, 1.36%   1.21, 1.36%   1.6%
Standard-cell area                  2,596.6 um2   2,646.3 um2   --
Wire length                         487.4 mm      488.3 mm      --
==================================  ============  ============  ===============

``make power-groups`` on the sign-off run gives the groups below (run 028
before it). The clock tree's other branches read 0.08 mW more, and the
tree stage added 13 buffers for the gated leaves' groups (FLW-0957). The
framer group with its gated clock reads 8.78 mW (run 028: 8.79 mW).

================================================  ===========  ===========
Group                                             Run 028      Run 030
================================================  ===========  ===========
Framer stages and the repeaters on the bus        7.4272 mW    7.4142 mW
Gated clock of the framer pipeline                1.3667 mW    1.3666 mW
Clock tree of the top, other branches             3.2709 mW    3.3466 mW
Feeders                                           0.7341 mW    0.7305 mW
Write-back                                        1.4630 mW    1.4788 mW
The rest of the top's cells                       3.0998 mW    3.1356 mW
Memories, Liberty and stated (estimate)           54.6866 mW   54.6864 mW
Tiles, eight at 5.6496 mW                         45.1966 mW   45.1966 mW
Total                                             117.2449 mW  117.3553 mW
================================================  ===========  ===========

The routed top is pictured below, each tile drawn from its own layout.

.. image:: images/030_cranefly_fec_routed.png
   :width: 100%

6 Hand-off
==========

``make handoff`` wrote both sets into build/handoff, 11 files each, with
their manifests at commit c9a7ccd, after its checks passed:

::

  PASS handoff gds: cranefly_fec places 8 check_tile, whose cell and the 94 cells below it match check_tile.gds
  PASS handoff cranefly_fec read-back: netlist, LEF and Liberty read back in openroad and sta at SS, TT, FF, 1327 port bits alike, ...
  PASS handoff cranefly_fec manifest: 11 files at c9a7ccd, .../build/handoff/cranefly_fec/manifest.txt

Its first pass named commit c9a7ccd-dirty, because ``--record`` had
rewritten runs/signoff.csv in the clone. That file was set back to the
commit's, its new figures were committed on main, and the sets were
written again. The top's LEF abstract has every pin of run 028's, so all
513 framer pairs stand on M6 at equal heights on the west and east edges.

Not checked: the flow at commit c9a7ccd was not run from an empty build
folder in one pass. Its stages were built by the commands of section 1 in
one clean clone, and make signoff at that commit found every stamp current.
