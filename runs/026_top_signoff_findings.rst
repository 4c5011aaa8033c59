.. ============================================================================
.. 026_top_signoff_findings.rst : run 024's sign-off and the fixes that followed
.. ============================================================================

=================================================================
Run 026: Run 024's Remaining Sign-off and the Fixes that Followed
=================================================================

1 Run
=====

The sign-off command ran the checks that run 024 had left out on that
run's final database (commit bce31eb's clone, build of run 024), with ``-j
4``: parasitics, power, IR, gate simulation, size, equivalence, RTL,
structure, crossings, placement, macros, routing, antenna, DRC, LVS,
corners, clocks, SDC, constrained paths, exceptions, levels and goals. A
first run of power and IR alone read 72.2 mW, because the build held no
tile sign-off, so the tiles' 45.2 mW were missing. The tile's sign-off of
run 021 (the same tile) was then copied in, and the figures below are
from the second run.

::

  PASS  drc          3 of 3 items passed, 4204 s
  PASS  lvs          7 of 7 items passed, 813 s
  PASS  routing      6 of 6 items passed, 1190 s
  PASS  ir           2 of 2 items passed, 1635 s
  FAIL  clocks       11 of 16 items passed, 818 s
          fail port_skew/func/SS/clk: 0.1507 ns (at most 0.05), u_llr_writer.ready$_SDFF_PN0_/CLK at 0.2588, mean 0.4095; 3 of 1116 port registers over
          fail slew/func/TT: 94.102 ps (at most 60), u_feeder.read_memory[1]$_DFF_P_/CLK; 2 of 2435 pins over
  figures: ... power_mw=117.43 ...

Every other check passed. DRC ran on 133 of the die's 665 windows. The
goals check could not judge the slack and bench figures, since the run had
neither. ``make power-groups`` on the run gave the figures below.

==========================================  ============  ============  ==========
Figure                                      Run 020       Run 024       Goal
==========================================  ============  ============  ==========
Power at TT on the workload (estimate)      117.64 mW     117.43 mW     117.7 mW
Framer stages with their gated clock        9.50 mW       8.80 mW       9.50 mW
IR drop, VDD and VSS (estimate)             1.25, 1.36%   1.21, 1.36%   1.6%
==========================================  ============  ============  ==========

2 Findings
==========

Run 024 and this run left five faults, and each got a fix in the flow.

==========================================  ==========================================================
Fault in run 024                            Fix
==========================================  ==========================================================
Spine's outer VDD rails fed only in the     The tile grid keeps 0.81 um above and below the tiles, so
channels, 39 um away (flow's grid           the core M5 straps reach the rail at the row's edge; the
analysis 1.94%)                             floorplan check holds every rail within 2.7 um of a via
Hold +0.2 and +1.0 ps at FF on scan_in[66]  Registers fed by the top's scan inputs are repaired with
and scan_in[69]                             20 ps of margin until routing, in place of 10 ps
Nine slew pins over 0.32 ns on two nets of  Design repair runs again after the global route's timing
the schedule                                repair (route_repair.tcl)
Port skew 150.7 ps at SS on the LLR         A late port leaf is fed from the latest early net within
writer's ready register                     30 um, never from a net that leads to a clock gate or a
                                            tile, and a move that makes it worse is taken back
Clock slew 94.1 ps at TT on the feeder's    One or two gated registers more than 30 um from their
read select                                 leaf's buffer get their own buffer
==========================================  ==========================================================

The rails: pdngen trims the core grid's M5 straps at the tiles' halo of
1.08 um, and the rows end at that same line, so the strap stopped 72 nm
short of the outermost rail and no via reached it. A scan of run 024's
floorplan found the VDD rails at y = 117.45 and 66.69 um with 21 vias each,
all in the channels, and every other rail within 2.1 um of a via. The
sign-off IR check, fed from the bump sites, read only 1.21% on VDD there.

The scan inputs: scan_in[66] was already in the route-margin class (its
net from the port buffer is longer than 50 um). At the global route its
path read 69 ps, 35 ps of them on the 27 fF wire into the first stage's SI
pin at 129 ps of slew. Sign-off read 55 ps (16 fF, 81 ps of slew), so the
estimate was 14 ps slow, more than the 10 ps margin.

The slew pins: the global route's design repair left none, and the setup
repair that follows upsized loads of two ten-load nets in the schedule.
After the new step the global route of the scout below reported 7 slew
violations mended by 14 buffers at commit f5473b7, and 2 by 4 buffers at
commit fc072cc.

The port skew: the LLR writer's ready leaf was 33.0 ps late at SS on the
tree's estimate, and the script fed it from the nearest early net, the
register tree's first level 13 um away. Eight buffers, the most it adds,
left it 149.8 ps early on the estimate and 150.7 ps at sign-off.

The clock slew: the tree builder left the feeder's two read-select
flip-flops 35 and 46 um from their leaf's buffer, in the channel between
two LLR memories, on a gated leaf whose other three sinks lie beside the
buffer.

3 Scout Runs
============

The fixes were tried in a clone (build ``build_26``) with the tile of run
021, ahead of the clean run of the same commit (run 027). Its floorplan
passed the extended floorplan check, rails included (3,655 of 3,655 rails,
farthest 2.082 um from a via), and the check's bad case failed on every
item, rails among them.

The first choice of feed for late leaves (commit 2c1fbea) brought all five
late leaves within 15 ps of the mean on the tree's estimate, but four of
them were fed from the delay chains of clock gates, 19 to 27 um away. At the
global route 926 endpoints missed hold by up to 56.5 ps (TNS -19.7 ns),
most of them registers behind those gates (``u_status_crossing.hold``),
and the repair was still at -6.2 ps after 1,090 iterations when the run
was stopped. With nets that lead to a gate or a tile left out (commit
fc072cc), the leaves are fed from the register tree's first level and its
third (48 to 83 um away, -14.0 to +22.1 ps), and the estimates read:

====================================  ==============  ==============
Figure at the global route            Run 024         Commit fc072cc
====================================  ==============  ==============
Hold buffers, clock tree step         1,365           211
Hold buffers, global route            386             211
Setup worst slack (estimate)          +54.1 ps        +81.7 ps
Hold worst slack (estimate)           +5.0 ps         +4.5 ps
Slew violations                       7               0
Overflow                              0               0
Wire length without the framer runs   442.6 mm        440.0 mm
====================================  ==============  ==============

The scout's detailed route was stopped at its start, since run 027 routes
the same commit from a clean checkout and its stages are deterministic (its
clock tree step printed the same lines and counts as the scout's).

4 Not Run
=========

The fixes are judged at sign-off in run 027 only. The scout routed nothing
in detail, and no sign-off ran on its layouts.
