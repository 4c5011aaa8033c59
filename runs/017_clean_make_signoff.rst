.. ============================================================================
.. 017_clean_make_signoff.rst : hold fix and release 1.0 build
.. ============================================================================

==============================================
Run 017: Hold Fix and make signoff for 1.0
==============================================

1 Cause and Fix
===============

Run 016's only miss was hold at FF on ``scan_in[67]`` (-3.4 ps). Its
path runs from the port's buffer through a 179 um net to the first
flip-flop of chain 67, and the repair before routing held port paths to
5 ps, on the assumption that port wires are short. The 740 port-fed
endpoints of run 016 were listed with the longest net on each path
(half-perimeter of its pins, final database, FF extraction):

.. code-block:: text

   -3.4 ps  178.7 um  scan_in[67] -> u_write_back.lower_fields[3][7]/SI
   +2.2 ps   12.2 um  dec_ready   -> u_output_streamer.out_last/D
  +10.4 ps   82.0 um  scan_in[66] -> u_write_back.line_valid[1]/SI
  +10.5 ps    2.6 um  fbus_in_data[404] -> u_framer_pipeline.first_data[404]/D
   ...
   565 endpoints with no net over 50 um (worst +2.2 ps), 175 with one: 92 from hresetn, 64 scan inputs
   into the tiles, 8 scan inputs of the top, 11 other AHB-Lite and LLR inputs

Commit abecf6b gives a register fed by a port through a net longer than
50 um the same 10 ps of route margin as the registers fed by no port,
before routing only. The framer inputs, whose nets are a few um long, keep
5 ps, so the rule does not bring back the 4,324 buffers of a flat margin.

2 Trial on Run 016's Placement
==============================

The fix was first tried from run 016's placement in a scratch folder (tree,
global route, detailed route on 8 threads, ECO and GDS), followed by a
partial sign-off run of ``slack``, ``clocks`` and ``electrical``.

.. code-block:: text

   [INFO FLW-0950] 1821 registers get 18 ps of hold uncertainty until routing: 119 of 650 fed by ports over a net longer than 50 um, and all fed by no port; the other port-fed registers keep 8 ps
   [INFO RSZ-0032] Inserted 1451 hold buffers.        (after the tree; 1,448 in run 016)
   [INFO RSZ-0032] Inserted 79 hold buffers.          (global route; 1 in run 016)
   [INFO FLW-0941] before  hold WNS     -3.2 ps TNS      -3.2 ps, setup WNS     38.4 ps TNS       0.0 ps
   [INFO FLW-0941] after   hold WNS      2.6 ps TNS       0.0 ps, setup WNS     38.4 ps TNS       0.0 ps
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cranefly_fec:slack: remove the row
   PASS  clocks       16 of 16 items passed

``scan_in[67]`` now passes through two hold buffers. The slack check failed
only on its stale pending row, which commit 3299663 removed before the
clean run's sign-off began.

3 Clean Run
===========

``make signoff SIGNOFF_ARGS=--record`` was started at 05:36 in a fresh clone
of commit 141c289 with an empty build folder. While the tile was in
detailed routing, the clone was brought forward to commit abecf6b (the fix),
and before the top's sign-off began to commit 3299663 (the pending row). Both
commits change only top-level files and documents, so every stage ran once,
at the commit whose inputs it reads: the tile's stages and views have the
same inputs at all three commits, and the top was built from synthesis on
with the fix in place. No stage was stopped or run twice. The tile came out
byte for byte as in runs 013 and 016 (final database, LEF, netlist, SDC and
Liberty at every corner), and the top's global route, detailed route and ECO
repeated the trial of section 2 line for line.

=========================================  ===========  ==============
Step                                       Start        Time
=========================================  ===========  ==============
Tile from RTL to its views                 05:36        1 h 31 min
Tile sign-off, beside the top              07:07        15 min
Top from RTL to placement                  07:07        18 min
Top clock tree and global route            07:25        12 min
Top detailed route (8 threads)             07:37        1 h 42 min
Top ECO, fill and GDS                      09:19        10 min
Top sign-off (12 jobs)                     09:29        34 min
Top views and the project's scripts        09:29        beside it
=========================================  ===========  ==============

The closing lines were:

.. code-block:: text

   SIGNOFF OPEN check_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cranefly_fec (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   failed: check-crossing-reset
   17 passed, 1 failed

4 Top
=====

Detailed routing took 7 passes, from 8,622 violations to none
(8,622, 2,151, 1,549, 42, 9, 8, 8, 0), against 8,592 in run 016. The ECO,
on its own extraction, took hold from -3.2 to +2.6 ps with 8 swaps. The
sign-off figures of runs 016 and 017 are compared below.

======================================  ==========================  ==========================
Check                                   Run 016                     Run 017
======================================  ==========================  ==========================
Setup at SS                             +19.1 ps                    +8.4 ps
Hold at FF                              -3.4 ps at 1 endpoint       +5.1 ps
Hold at TT and SS                       +0.3 and +9.0 ps            +14.2 and +24.0 ps
Port skew at SS, TT, FF (clk)           31.2, 30.0, 30.1 ps         34.8, 31.9, 30.3 ps
Clock slew at TT                        42.8 ps                     41.8 ps
Slew, worst at SS                       0.300 ns                    0.291 ns
IR drop, VDD and VSS (estimate)         1.25% and 1.36%             1.25% and 1.36%
Power at TT (estimate)                  117.7 mW                    117.6 mW
Standard-cell area                      2,838.7 um2                 2,825.6 um2
Cells at the top                        19,533                      19,367
Routing, DRC, LVS                       pass                        pass
======================================  ==========================  ==========================

The worst setup path is inside the schedule's entry decoder
(``u_schedule.index[5]`` to ``u_schedule.entry[3]``, +8.4 ps at SS), the
path that the 80 ps setup margin before routing was set for. The worst hold
path is ``u_write_back.lower_fields[3][13]``, +5.1 ps at FF. The only check
left open is ``levels``, which waits for the tile's own verdict.

5 Project Scripts
=================

Scan shift (72 chains, 19,598 flip-flops, and its bad case), four-state
reset on RTL and final netlists, SLVT share, register files, utilization,
channels and flat timing pass, and the bad cases of flat timing and of the
crossing reset bench fail as they must. Flat timing, with each tile's own
netlist and wires, gives setup +7.3 ps at SS and hold +5.1 ps at FF, with
paths across the tile boundary at +166.7 ps of setup and +11.8 ps of hold,
so its pending row goes. ``check-crossing-reset`` fails on the frozen RTL,
497 of 8,760 cases, as listed. The layout picture is
runs/images/017_cranefly_fec_routed.png.

6 Not Run
=========

DRC ran on the sign-off command's sample of 140 of the top's 700 windows.
The tile's GDS was not checked again, since it is run 013's. The hold-margin
rule's comment in flow/cranefly_fec/hold_margin.tcl counts 174 port-fed
endpoints with a long net, where section 1 counts 175; it was left as built,
since any edit of that file redoes the top from its clock tree.

7 Hand-off
==========

``make handoff`` then ran in the same clone, brought to commit a1d66a5 (the
run's records), in 4 min 51 s. Every stage and view was kept by its stamp,
and both sets were collected, read back and listed:

.. code-block:: text

   PASS handoff check_tile manifest: 11 files at a1d66a5, build/handoff/check_tile/manifest.txt
   PASS handoff cranefly_fec read-back: netlist, LEF and Liberty read back in openroad and sta at SS, TT, FF, 1327 port bits alike
   PASS handoff cranefly_fec manifest: 11 files at a1d66a5, build/handoff/cranefly_fec/manifest.txt

A first ``make handoff`` before that commit wrote manifests marked
``3299663-dirty``, because the sign-off command's ``--record`` had rewritten
runs/signoff.csv in the clone. These sets are release 1.0's hand-off views
(doc/release.rst).
