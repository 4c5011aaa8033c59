.. ============================================================================
.. 031_release_1_3_one_pass.rst : release 1.3 rebuilt in one pass
.. ============================================================================

===================================================
Run 031: Release 1.3 from an Empty Build, One Pass
===================================================

1 Run
=====

Run 030 built release 1.3 stage by stage in one clone across commits
c4b0e8b to c9a7ccd, and started its detailed route with the global
route's port-skew gate set on the command line (``TOP_PORT_SKEW=45``),
since the flow's 40 ps stopped the run there. Commit 8a44463 sets the
gate's default to 48 ps from the measured ratio of the global route's
reading to sign-off's (specification, section 6) and changes nothing
else in the flow, the RTL, the floorplans, the tile or the top's clock
tree step. Run 031 builds that commit from an empty build folder in one
pass with no variable set, on the thread counts that the flow pins (6 for
the tile, 8 for the top):

::

  git clone /work/main /work/rel13 && cd /work/rel13      # commit 8a44463
  ln -s /var/cache/cranefly/build_rel13 build              # new, empty folder
  make signoff SIGNOFF_ARGS=--record
  make power-groups
  make handoff

``make signoff`` counted 19 of its 19 targets passed in 4 h 1 min. The
steps and their times are listed below. The tile's detailed route ran
beside run 033's tile route on 6 more threads, and the top's detailed
route beside run 033's top scout on 6 more threads for its first 38 min.

=====================================  ========  ================
Step                                   Start     Time
=====================================  ========  ================
Tile from RTL to its views             22:07     1 h 11 min
Tile detailed route (6 threads)        22:15     56 min
Tile sign-off, beside the top          23:18     14 min
Top from RTL to placement              23:18     14 min
Top clock tree and its report          23:32     12 min
Top global route, repair, report       23:44     16 min
Top detailed route (8 threads)         00:00     1 h 33 min
Top ECO, fill, reports and GDS         01:33     7 min
Top views                              01:40     7 min
Top sign-off and the scripts           01:47     21 min
=====================================  ========  ================

2 The Gate
==========

The global route's clock report passed the new gate at every corner, on
the same register as in run 030:

::

  port_skew  clk   slow       44.9 ps  mean  447.6 ps  1088 registers  latest  +44.9 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  port_skew  clk   typical    39.4 ps  mean  335.6 ps  1088 registers  latest  +39.4 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  port_skew  clk   fast       36.0 ps  mean  274.1 ps  1088 registers  latest  +36.0 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  clock_slew  typical    50.1 ps  u_output_streamer.beat\[0\]$_SDFFE_PN0P_/CLK on clknet_leaf_28_clk_regs, 2435 register clock pins

The worst reading, 44.9 ps at SS, stands 3.1 ps inside the 48 ps gate, and
sign-off read that register at 38.2 ps (section 4), as the gate's
derivation foretells (at most 42.7 ps). The gate's bad case, the tree
stage's report against limits of 1 ps, failed on both items as it must.

3 Comparison with Run 030
=========================

Each stage's result of both levels was compared with run 030's build
(/var/cache/cranefly/build_clean27), whose tile is run 013's byte for
byte. Every final database, netlist, DEF, LEF and Liberty of both levels is
identical, and so is every stage database from the tile's synthesis on and
from the top's resized placement (3_4_place_resized.odb) on, the global
route's guides included. The differences are listed below.

=======================================  ===============================================
Files                                    Difference
=======================================  ===============================================
GDS of both levels, merged and final     Only the BGNLIB and BGNSTR date records (2,711,437 and 11,601,042 records, equal otherwise)
SPEF of both levels, views and final     Only the ``*DATE`` line
SDC written by each top stage            The same lines, four or eight ``set_timing_derate`` lines on the memories in another order
Top floorplan and global placement       The same cells and places; the fences list their members in another
databases (2_2 to 3_3)                   order (DEF compared outside the GROUPS section, and the groups'
                                         members compared as sets)
=======================================  ===============================================

The order of the fence members and of the memories' derates comes from
sets that the tools write unsorted, and it does not reach the placement:
the resizer's database of the global placement and everything after it is
identical. The one-pass run therefore reproduced run 030 byte for byte in
every result that the release hands off, and run 030's figures stand as
release 1.3's.

4 Sign-off
==========

Both sign-offs gave run 030's verdicts and figures:

::

  SIGNOFF OPEN check_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  port_skew/func/SS/clk: 0.038226 ns (at most 0.05), u_output_streamer.upper_half$_SDFFE_PN0P_/CLK at 0.4533, mean 0.4151; 0 of 1115 port registers over
  slew/func/TT: 44.269 ps (at most 60), u_output_streamer.beat[0]$_SDFFE_PN0P_/CLK; 0 of 2435 pins over
  SIGNOFF OPEN cranefly_fec (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=2646.3 wire_length_um=4.8831e+05 power_mw=117.36 period_ns=1 setup_slack_ns=0.022925 hold_slack_ns=0.007311 ...

``--record`` wrote the same 28 figures into runs/signoff.csv as run 030
had, so the clone's tree stayed clean. The project's scripts passed on the
final layouts, each with its bad case where it has one.

5 Hand-off
==========

``make power-groups`` (50 s) wrote tables identical to run 030's, and
``make handoff`` (5 min 47 s) wrote both sets after its checks passed,
with manifests at commit 8a44463 and no change in the clone's tree:

::

  PASS handoff check_tile manifest: 11 files at 8a44463, /work/rel13/build/handoff/check_tile/manifest.txt
  PASS handoff gds: cranefly_fec places 8 check_tile, whose cell and the 94 cells below it match check_tile.gds
  PASS handoff cranefly_fec manifest: 11 files at 8a44463, /work/rel13/build/handoff/cranefly_fec/manifest.txt

Against run 030's sets, 14 of the 22 files are identical, and the GDS and
SPEF files of both levels differ only in their date records. The routed
top is run 030's, pictured in runs/030_release_1_3.rst.

Not checked: the one-pass run was made once, on this machine, at the
pinned thread counts with other work beside it. Run 030's build, the
reference of section 3, was itself built stage by stage, so the
comparison shows that both ways reach the same layout, not that either
repeats on another machine.
