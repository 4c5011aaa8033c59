.. ============================================================================
.. 014_top_closure_margins.rst : top rebuilt on the 52% tile with margins
.. ============================================================================

=========================================================
Run 014: cranefly_fec on the 52% Tile, Margins by Class
=========================================================

1 Causes
========

Run 011's routed top missed hold by 3.3 ps, slew at 7 pins, port skew and
clock slew, and run 012 (its clock fixes) missed hold by 13.2 ps. Four
readings of run 011's and run 012's databases gave the causes below.

Setup. On the same netlist, global route said +3.4 ps and the extracted
wires -62.0 ps. The gap sits in the schedule's entry decoder alone: weak
drivers (BUFx2 with 10 loads, x1 gates) on 50 to 190 um nets in the densest
part of the spine see 14 to 29% more wire capacitance than the estimate,
and at slews of 150 to 270 ps each stage loses 10 to 20 ps. Over all signal
wires the two agree within 1%, so no scale of the layer RC closes it. Only
24 endpoints lie within 80 ps of the worst.

.. code-block:: text

   Net       Driver, fanout  Stage change  Wire C (fF)   Slew (ps)   Routed
   _10310_   AO32x1, 1       +20.5 ps      11.6 -> 14.6  155 -> 196  65 um, M6
   _08631_   BUFx2, 10       +19.2 ps      24.2 -> 29.0  205 -> 236  141 um, M2 to M6
   _08842_   BUFx2, 10       +17.5 ps      23.5 -> 27.4  188 -> 216  135 um, M4

Hold. Extraction read register paths up to 12.5 ps worse than the estimate,
and flat timing read paths out of the tiles up to 9 ps worse. The top's
4,129 to 4,884 hold buffers, however, sat mostly on the 513 framer inputs,
not on scan hops: the port budgets count from the clock of a register near
the mean arrival, with the derates on both clock paths, so each input needs
about 40 ps of delay at FF, and a BUFx2 gives 9.5 ps. A flat hold margin of
15 ps, tried first in this run's development, put 5,266 buffers in.

Clocks. The framer's valid flop, 94 um from the tree's nearest driver, was
67 ps late with a buffer halfway on its old net (run 012), and 120 ps late
with one buffer on the net above its nearest leaf, whose long wire it then
loaded.

Slew and routing. The worst slew pin of run 011 (_12467_/A, 357 ps) was a
framer first-stage inverter that global placement had pulled 105 um along
the bus from its flop, which then drove 108.6 um of M2. The framer bus is
205 mm of the 447 mm of wire in the spine, with 1,685 repair buffers, and
takes 14% of the spine's free M2 and M4 tracks and 19% of M6; the
schedule's section-table logic fills 55 to 58% of M2 and M3 at the centre.
Detailed routing started at 9,240 violations, half of them on M2.

2 Fixes
=======

Commits 3153066 and 70e2ac7 change the top's flow as follows.

* Setup is repaired 80 ps past zero (SETUP_SLACK_MARGIN), which upsizes the
  entry decoder alone; a sizing-only trial on run 011's layout gave +21.6 ps
  on the routed wires.
* Hold is repaired 5 ps past zero, and 10 ps more, as 18 ps of hold
  uncertainty at their clock pins, on registers that capture tile outputs
  (in every session) and on every register fed by no port (after the tree
  and at global route only) (hold_margin.tcl).
* After the tree, hold repair may use the platform's HB delay cells.
* Scan chains are cut again by clock leaf after the tree, as in the tile.
* A register further than 60 um from its clock driver hangs on the nearest
  net of its clock's ungated tree through as many buffers beside it as
  bring its arrival within 15 ps of the mean.
* Slew and capacitance are repaired 20% and 10% inside their limits.
* The framer's first-stage inverters join their flops' fence.

The top was rebuilt from synthesis at commit 70e2ac7 on run 013's tile
(flow inputs unchanged through commit 7722bc5).

3 Results
=========

The figures below compare run 011 (the last whole build of the top) with
this run. Flow figures are at SS for setup and FF for hold; the sign-off
rows come from the whole sign-off run of run 014 with ``--record`` and from
a partial run (``--only slack,clocks,electrical``) of run 014b, which is run
014's routed database finished again with the second ECO of section 4.

======================================  ==================  ==================  ==================
Figure                                  Run 011             Run 014             Run 014b
======================================  ==================  ==================  ==================
Die                                     363.10 x 201.42 um  347.76 x 194.94 um  same
Die area (goal at most 71,000 um2)      73,135 um2          67,792 um2          same
Channels between tiles                  11.88 um            11.874 to 11.922    same
Hold cells, routed top                  6,286               1,813               1,813
Leaf changes along the top's chains     1,611               381                 same
Setup after global route (estimate)     +3.4 ps             +80.6 ps            same
Setup on the ECO's extraction           -62.0 ps            +11.2 ps            +11.2 ps
Detailed-route passes, first count      9, 9,240            7, 8,609            same
Detailed-route time, 8 threads          1 h 30 min          1 h 30 min          same
ECO threshold swaps                     113                 44                  62
Sign-off setup at SS                    +1.5 ps             -18.8 ps (1)        +11.4 ps
Sign-off hold at FF                     -3.3 ps (3)         -3.5 ps (4)         +1.0 ps
Sign-off hold at SS, TT                 met                 -0.5, -1.2 ps       +15.0, +6.5 ps
Pins over slew or capacitance limits    7                   0                   0
Port skew at SS (limit 50 ps)           98 ps (4)           61.0 ps (5)         61.0 ps (5)
Clock slew at TT (limit 60 ps)          133.5 ps (8)        40.8 ps             40.8 ps
Static IR drop, VDD and VSS             1.45%, 1.07%        1.25%, 1.36%        not run
Power at TT                             118.3 mW            117.7 mW            not run
Cell area                               2,997 um2           2,832 um2           same
======================================  ==================  ==================  ==================

The IR and power figures are estimates, since the memories have a
typical-only view. Run 014's sign-off printed SIGNOFF FAIL with 25 checks
passed: ``electrical`` failed only because its pending row had nothing left
to cover, and ``slack``, ``clocks`` and ``levels`` (the tile is OPEN) were
open. Routing, DRC (258 rules), LVS, IR, power, bench, coverage, mutants
and gatesim passed.

.. code-block:: text

   fail setup/func/SS: -0.018773 ns (at least 0), u_schedule.index[1]$_SDFFE_PP0P_/QN to u_schedule.entry[3]$_DFF_P_/D; 1 of 5675 endpoints miss
   fail hold/func/FF: -0.003485 ns (at least 0), dec_ready to u_output_streamer.out_last$_SDFFE_PN0P_/D; 4 of 5670 endpoints miss
   fail port_skew/func/SS/clk: 0.061036 ns (at most 0.05), u_framer_pipeline.fbus_out_valid$_DFF_P_/CLK at 0.5036, mean 0.4426; 5 of 1115 port registers over
   SIGNOFF FAIL cranefly_fec (not signed off): 25 passed; failed: electrical; open: slack, clocks, levels

The entry decoder still missed at sign-off by 18.8 ps, 30 ps worse than the
ECO's own extraction read it: its index register drives five BUFx2 in
series, which the 80 ps margin had left alone, and its launch clock comes
through 13 delay buffers. Commit c05e769 therefore gives the ECO a setup
margin of 35 ps, and reads the constraints again on the extracted wires, so
that the port budgets count from the extracted clocks as sign-off's do. On
run 014's routed database (run 014b) that took 11 setup swaps on the decoder
and 51 hold swaps, and slack passed in both modes at all three corners:

.. code-block:: text

   [INFO FLW-0941] before  hold WNS     -1.1 ps TNS      -2.0 ps, setup WNS     11.2 ps TNS       0.0 ps
   [INFO FLW-0943] ECO setup: round 1, 1 endpoints below 35 ps, 11 swaps
   [INFO FLW-0941] after   hold WNS      4.2 ps TNS       0.0 ps, setup WNS     41.4 ps TNS       0.0 ps
   pass setup/func/SS 0.011418 ns (at least 0), u_schedule.index[2]$_SDFFE_PP0P_/QN to u_schedule.entry[2]$_DFF_P_/D
   pass hold/func/FF 0.00098 ns (at least 0), scan_in[67] to u_write_back.lower_fields[3][7]$_DFFE_PP_/SI

A whole sign-off run of run 014b with ``--record`` at commit 906c4b2 then
gave the verdict below; runs/signoff.csv holds its figures.

.. code-block:: text

   SIGNOFF OPEN cranefly_fec (not signed off): 27 passed; open: clocks, levels

Port skew is the top's last physical miss: the framer's second-stage valid
flop, which is never gated, arrives 61 ps after the mean at SS. The fix
that served the first stage's valid flop (hung at the leaves' arrival) needs
a new clock tree and route for the second stage's.

The project's scripts on run 014's layouts: scan shift through all 72
chains (19,598 flip-flops) and the tile's 8, four-state reset, SLVT share
(tile 0.5%, top 0.5%), register files (27.6%), utilization (51.8%) and
channels pass, each bad case fails as it must; flat timing fails (setup
-19.8 ps on the same decoder path, hold -20.5 ps at FF on a port path whose
budget the script counts from a mean over the tiles' registers too, and
-6.8 ps into u_tile_4).

.. image:: images/014_cranefly_fec_routed.png
   :width: 700

4 Incremental-route ECO
=======================

The ECO's second step (resizer buffers and sizing on the extracted wires,
only the touched nets routed again) was tried on a copy of run 011's routed
database with 4 threads, beside this run. The swaps took setup from -32.0 to
+16.1 ps and hold from -10.8 ps (TNS -98.7) to -10.8 ps (TNS -42.4); the
resizer then changed 35 cells and 70 nets. The router's first pass walked
the whole die in 45 minutes at about 20 GB and stood at 334 violations at
90%, when it stopped on a pin beside the edit. The retry took that pin's net
as the step intends and started the pass again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_write_back.lower_write_data\[4\]$_DFF_P_/SE does not have access point
   [INFO FLW-0949] Router stopped at u_write_back.lower_write_data\[4\]$_DFF_P_/SE without access point, so net3212 is routed again too

It was stopped at 10% of the second pass, when free memory fell to 4 GB
beside this run's detailed routing. The step stays off (ECO_REROUTE=0): each
pass of the router over the whole die costs about 45 minutes on 4 threads.

5 Not checked
=============

Run 014b was signed off only for slack, clocks and electrical; its swaps
change no wire and no footprint, but routing, DRC, LVS, IR drop and the
project's scripts were not run on it, and its views were not written. The
hold-cell counts are taken by the instance name that repair gives. The
detailed router's time was measured with other runs beside it.
