.. ============================================================================
.. 027_clean_make_signoff.rst : revision 1.2 from a clean checkout
.. ============================================================================

===========================================
Run 027: Revision 1.2 from a Clean Checkout
===========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` was started at 06:16 in a fresh clone
of commit 685173f with an empty build folder. While the tile was built, the
clone was brought forward three times, to commit fc072cc at 07:34, before
the top's first stage started at 07:44. The commits between change only the
top's clock tree and hold scripts and documents (run 026), so no stage ran
twice. The scout of run 026 ran beside the tile's flow, and CI beside the
top's detailed route.

=====================================  ========  ================
Step                                   Start     Time
=====================================  ========  ================
Tile from RTL to its views             06:16     1 h 28 min
Tile sign-off, beside the top          07:44     20 min
Top from RTL to placement              07:44     11 min
Top clock tree                         07:55     3 min 21 s
Top global route and repair            07:58     12 min 18 s
Top detailed route (8 threads)         08:11     1 h 2 min
Top ECO, fill, reports and GDS         09:13     8 min
Top sign-off, views and scripts        09:22     28 min
=====================================  ========  ================

The whole run took 3 h 34 min. The tile's final database, netlist and DEF
and its LEF and Liberty views are byte for byte run 021's, which are run
013's, and its GDS differs only in bytes of its date records (compared
after the run). Its sign-off gave SIGNOFF OPEN with 26 checks passed and
only ``mutants`` open, as before. ``make signoff`` counted 17 of its 18 targets
passed; only the top's sign-off failed:

::

  FAIL  clocks       12 of 16 items passed, 485 s
          fail port_skew/func/SS/clk: 0.069585 ns (at most 0.05), u_feeder.read_memory[0]$_DFF_P_/CLK at 0.4848, mean 0.4152; 3 of 1116 port registers over
          fail slew/func/TT: 61.109 ps (at most 60), u_schedule.entry[22]$_DFF_P_/CLK; 5 of 2435 pins over
  FAIL  goals        6 of 8 items passed, 0 s
          fail setup_slack_func_SS_ns: 0.008735 (at least 0.015)
          fail hold_slack_func_FF_ns: 0.003371 (at least 0.005)
  SIGNOFF FAIL cranefly_fec (not signed off): 26 passed; failed: clocks, goals; open: levels

Every other check passed: slack, electrical (no slew pin over the limit),
DRC, LVS, routing, IR, power, gate simulation, equivalence and crossings
among them. The project's scripts on the final layouts passed, flat timing
and the crossing reset sweep included.

2 Flow
======

The clock tree step fed the five late port leaves from the register
tree's first and third levels (-14.0 to +22.1 ps on the estimate) and gave
the feeder's two read-select flip-flops and one write-back register their
own buffers. Hold repair put 211 buffers in at the tree and 211 at the
global route (run 024: 1,365 and 386). The global route needed 13 extra
iterations and ended with no overflow at 440.0 mm; its design repair after
the timing repair mended two slew violations with four buffers. The
detailed router started from 8,621 violations (run 024: 8,723; run 021:
8,622) and reached none after seven iterations in 1 h 2 min (run 024:
1 h 49 min beside other work). The ECO took hold from -2.8 ps to +5.0 ps
by 25 threshold swaps, with setup at +38.7 ps in its own view and no slew
pin over the limit.

3 Results
=========

The top's figures against release 1.1 (run 021), run 024 and the goals:

==============================  ===========  ===========  ===========  ==============
Figure                          Run 021      Run 024      Run 027      Goal or limit
==============================  ===========  ===========  ===========  ==============
Setup at SS, functional mode    +8.4 ps      +25.2 ps     +8.7 ps      +15 ps, missed
Hold at FF                      +5.1 ps      +0.2 ps      +3.4 ps      +5 ps, missed
Port skew at SS                 34.8 ps      150.7 ps     69.6 ps      50 ps, missed
Clock slew at TT                41.8 ps      94.1 ps      61.1 ps      60 ps, missed
Slew pins over 0.32 ns          0            9            0            none
Power at TT (estimate)          117.7 mW     117.4 mW     117.2 mW     117.7 mW
IR drop, worst rail (estimate)  1.36%        1.36%        1.36%        1.6%
Die area                        67,792 um2   63,997 um2   63,997 um2   64,400 um2
Wire length                     436.1 mm     490.7 mm     487.4 mm     --
==============================  ===========  ===========  ===========  ==============

The worst setup path is the schedule's entry decoder again
(``u_schedule.index[3]`` to ``u_schedule.entry[8]``), 30 ps below the ECO's
own reading, whose setup margin was 35 ps. The worst hold paths are the
framer inputs (``fbus_in_data[41]`` to ``u_framer_pipeline.first_data[41]``,
+3.4 ps), which the ECO had held at +5.0 ps. The three late port registers
are the feeder's two read-select flip-flops (+69.6 ps) and
``u_syndrome_check.request_variable[3]`` (+58.6 ps). None of them was a
port register when the clock tree step balanced the port leaves: the scan
chains are cut again by clock leaf after that pass, and their new ends fell
on these registers. The five pins over the clock slew limit are on the
schedule's gated entry clock, at most 61.1 ps.

4 Follow-up
===========

The goals of setup and hold are met by the ECO with wider margins (run
028). The port skew needs the chains cut before the port leaves are
balanced. A trial in the scout's build that did so, and fed a clock gate
earlier where a late port register lies below it, brought every port leaf
within 30 ps on the estimate, but moved the write-back's return gate 36 ps
earlier for one register and put 1,405 hold buffers in at the tree step, so
it was not taken; the trial was not routed.
