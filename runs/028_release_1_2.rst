.. ============================================================================
.. 028_release_1_2.rst : ECO margins on run 027's build, release 1.2
.. ============================================================================

====================================
Run 028: ECO Margins and Release 1.2
====================================

1 Run
=====

Commit 02fc9e6 widened the top ECO's margins to 50 ps of setup and 8 ps of
hold (run 027 read the entry decoder 30 ps below the ECO's own figure and
the framer inputs 1.6 ps below it). ``make signoff SIGNOFF_ARGS=--record``
then ran again at 09:50 in run 027's clone, brought forward to that commit.
The stamps left every stage up to and including the detailed route as it
was, so only the ECO, the GDS, the reports, both sign-offs, the top's views
and the project's scripts ran, in 38 min. ``make handoff`` and ``make
top-signoff`` followed at commit 20ba599, which adds the two clock misses
to signoff/pending (records only).

The ECO made 131 threshold swaps (run 027: 25):

::

  before  hold WNS     -2.8 ps TNS      -3.7 ps, setup WNS     38.7 ps TNS       0.0 ps
  after   hold WNS      6.2 ps TNS       0.0 ps, setup WNS     51.4 ps TNS       0.0 ps

The ECO's worst hold path after the swaps is a tile-capture path, held to
18 ps of uncertainty, so its +6.2 ps is +16.2 ps against the clocks' own
8 ps.

2 Sign-off
==========

The tile gave SIGNOFF OPEN with 26 checks passed and only ``mutants`` open.
The top's goals all pass now, and only the clock check fails, on the two
items that run 027 found:

::

  FAIL  clocks       12 of 16 items passed, 574 s
          fail port_skew/func/SS/clk: 0.069585 ns (at most 0.05), u_feeder.read_memory[0]$_DFF_P_/CLK at 0.4848, mean 0.4152; 3 of 1116 port registers over
          fail slew/func/TT: 61.109 ps (at most 60), u_schedule.entry[22]$_DFF_P_/CLK; 5 of 2435 pins over
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL cranefly_fec (not signed off): 27 passed; failed: clocks; open: levels
  figures: ... power_mw=117.24 period_ns=1 setup_slack_ns=0.021398 hold_slack_ns=0.006419 ...

``make signoff`` counted 17 of its 18 targets passed. With the two rows in
signoff/pending, the top's sign-off run of commit 20ba599 gave:

::

  OPEN  clocks       12 of 16 items passed, 619 s
  SIGNOFF OPEN cranefly_fec (not signed off): 27 passed; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

3 Results
=========

The revision's figures against release 1.1 (runs 017 and 021) and its goals
are listed below.

==================================  ============  ============  ===============
Figure                              Release 1.1   Run 028       Goal or limit
==================================  ============  ============  ===============
Setup at SS, functional mode        +8.4 ps       +21.4 ps      +15 ps, met
Hold at FF                          +5.1 ps       +6.4 ps       +5 ps, met
Port skew at SS                     34.8 ps       69.6 ps       50 ps, missed
Clock slew at TT                    41.8 ps       61.1 ps       60 ps, missed
Power at TT (estimate)              117.7 mW      117.2 mW      117.7 mW, met
Framer group with its gated clock   9.50 mW       8.79 mW       9.50 mW, met
Die area                            67,792 um2    63,997 um2    64,400 um2, met
Framer pairs at equal height        15 of 512     513 of 513    all
IR drop, VDD and VSS (estimate)     1.25, 1.36%   1.20, 1.36%   1.6%
Standard-cell area                  2,825.6 um2   2,596.6 um2   --
Wire length                         436.1 mm      487.4 mm      --
==================================  ============  ============  ===============

``make spine-report`` on the final database, against runs 017 and 021
(whose top is the same), records the figures below. The router's first
iteration and time in run 017 ran beside other work.

==========================================  ============  ============  ============
Figure                                      Run 017       Run 021       Run 028
==========================================  ============  ============  ============
Wire in the spine                           420.4 mm      420.4 mm      315.5 mm
Framer wire over the whole die              206.1 mm      206.1 mm      251.1 mm
Flow repeaters in the spine                 5,857         5,857         3,891
Flow repeaters on framer nets               3,213         3,213         2,672
Router's violations after iteration 0       8,622         8,622         8,621
Detailed route command                      6,089 s       4,964 s       3,701 s
==========================================  ============  ============  ============

``make power-groups`` on the sign-off run gives the groups below (run 020:
release 1.1's database). The framer group with its gated clock branch fell
from 9.50 to 8.79 mW.

================================================  ===========  ===========
Group                                             Run 020      Run 028
================================================  ===========  ===========
Framer stages and the repeaters on the bus        8.0975 mW    7.4272 mW
Gated clock of the framer pipeline                1.4004 mW    1.3667 mW
Clock tree of the top, other branches             3.0420 mW    3.2709 mW
Feeders                                           0.7119 mW    0.7341 mW
Write-back                                        1.5515 mW    1.4630 mW
The rest of the top's cells                       2.9428 mW    3.0998 mW
Memories, Liberty and stated (estimate)           54.6927 mW   54.6866 mW
Tiles, eight at 5.6496 mW                         45.1966 mW   45.1966 mW
Total                                             117.6353 mW  117.2449 mW
================================================  ===========  ===========

4 Hand-off
==========

``make handoff`` wrote both sets into build/handoff, 11 files each, with
their manifests at commit 20ba599, after its checks passed:

::

  PASS handoff gds: cranefly_fec places 8 check_tile, whose cell and the 94 cells below it match check_tile.gds
  PASS handoff check_tile read-back: netlist, LEF and Liberty read back in openroad and sta at SS, TT, FF, 37 port bits alike, ...
  PASS handoff cranefly_fec read-back: netlist, LEF and Liberty read back in openroad and sta at SS, TT, FF, 1327 port bits alike, ...
  PASS handoff cranefly_fec manifest: 11 files at 20ba599, .../build/handoff/cranefly_fec/manifest.txt

On the top's hand-off LEF all 513 framer pairs stand on M6 at equal
heights on the west and east edges (1,329 pins).
