.. ============================================================================
.. 016_clean_make_signoff.rst : make signoff of commit d899f23 in a clean clone
.. ============================================================================

==========================================
Run 016: make signoff from a Clean Clone
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` started at 00:16 in a fresh clone of
commit c0a8158 with an empty build folder. Its tile came out byte for byte
as run 013's (final database, LEF, netlist and Liberty at every corner) and
signed off OPEN with only ``mutants`` open. The top's placement and clock
tree were bit for bit those of run 015, whose routed trial had shown that
tree to miss, so the run was stopped in the top's detailed routing at 02:27.
The clone was brought to commit d899f23, which moves the branch buffer, and
``make signoff SIGNOFF_ARGS=--record`` was started again in it at 02:28.
Its stamps kept every stage whose inputs had not changed (the whole tile
and the top through placement) and rebuilt the top from the clock tree on.
Before the top's sign-off began, ``signoff/pending`` was taken from commit
3bcd79c, which only removes the port-skew row. The steps are listed below.

=========================================  ===========  ==============
Step                                       Start        Time
=========================================  ===========  ==============
Tile from RTL to its views (c0a8158)       00:16        1 h 26 min
Top from RTL to placement (c0a8158)        01:42        14 min
Tile sign-off, again beside the top        02:28        13 min
Top clock tree and global route            02:28        13 min
Top detailed route (8 threads)             02:41        1 h 30 min
Top ECO, fill and GDS                      04:11        14 min
Top sign-off (12 jobs)                     04:25        36 min
Top views and the project's scripts        04:25        beside it
=========================================  ===========  ==============

The closing lines were:

.. code-block:: text

   SIGNOFF OPEN check_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cranefly_fec (not signed off): 27 passed; failed: slack; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   failed: top-signoff check-flat-timing check-crossing-reset
   15 passed, 3 failed

2 Top
=====

The tree step moved the one branch buffer and hung no leaf again:

.. code-block:: text

   [INFO FLW-0939] clkbuf_3_5_0_clk_regs moves 94.678 um to the centroid of the 13 buffers on clknet_3_5_0_clk_regs

Global routing had no overflow, with setup at +82.1 ps on its estimate
and one hold buffer added. Detailed routing took 7 passes, from 8,592
violations to none. The ECO, on its own extraction, took hold from -7.9 to
-2.1 ps and setup from +28.7 to +49.1 ps. The sign-off figures of runs 014,
014b and 016 are compared below.

======================================  ===========================  ===========================
Check                                   Run 014 / 014b               Run 016
======================================  ===========================  ===========================
Setup at SS                             -18.8 / +11.4 ps             +19.1 ps
Hold at FF                              -3.5 / +1.0 ps               -3.4 ps at 1 endpoint
Hold at TT and SS                       +6.5 and +15.0 ps (014b)     +0.3 and +9.0 ps
Port skew at SS, clk                    61.0 ps at 5 registers       31.2 ps, none over
Clock slew at TT                        40.8 ps                      42.8 ps
Slew, worst at SS                       0.299 ns                     0.300 ns
IR drop, VDD and VSS (estimate)         1.25% and 1.36%              1.25% and 1.36%
Power at TT (estimate)                  117.7 mW                     117.7 mW
Standard-cell area                      2,831.6 um2                  2,838.7 um2
Routing, DRC, LVS                       pass                         pass
======================================  ===========================  ===========================

The one miss is a scan input, timed in both modes:

.. code-block:: text

   Startpoint: scan_in[67] (input port clocked by clk)
   Endpoint: u_write_back.lower_fields[3][7]$_DFFE_PP_
        1   20.2780    0.0620    0.0204    0.2712 v scan_in_buffer_67/Y (BUFx2_ASAP7_75t_R)
                       0.1170    0.0327    0.3039 v u_write_back.lower_fields[3][7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 -3.38   slack (VIOLATED)

The port's buffer drives 20 fF of wire to the first flip-flop of chain 67,
with no hold cell between. The repair before routing holds port paths to
5 ps, since most are short, and the estimate read this one about 8 ps
shorter than the extracted wires do. The ECO had already swapped the buffer
to RVT and found no slower cell on the path. Holding port paths to the same
route margin as register paths, or adding delay cells in the ECO, is the
next fix. The row ``cranefly_fec:slack`` in ``signoff/pending`` gives it.

3 Project Scripts
=================

Scan shift (both levels and its bad case), four-state reset, SLVT share,
register files, utilization, channels and the bad cases of flat timing and
of the crossing reset bench pass. Flat timing fails on the same hold path
(-3.4 ps at FF), with setup at +18.1 ps and paths across the tile boundary
at +7.2 ps of hold. ``check-crossing-reset`` fails on the frozen RTL, 497 of
8,760 cases, as listed. The layout picture is
runs/images/016_cranefly_fec_routed.png.

4 Not Run
=========

DRC ran on the sign-off command's sample of windows. The tile's GDS was
not checked again, since it is run 013's. ``make handoff`` ran after the
sign-off on the same build (section 5).

5 Hand-off
==========

``make handoff`` then ran in the same clone, brought to commit e9a17e8 (a
change of records alone), in 5 min 29 s. Every stage and view was kept by
its stamp, and both sets were collected and checked:

.. code-block:: text

   PASS handoff check_tile: 11 files in build/handoff/check_tile
   PASS handoff cranefly_fec: 11 files in build/handoff/cranefly_fec
   checked    cranefly_fec places 8 check_tile, whose cell and the 94 cells below it match check_tile.gds (cranefly_fec.gds)
   checked    netlist, LEF and Liberty read back in openroad and sta at SS, TT, FF, 1327 port bits alike

The manifests note that the Liberty views declare VDD and VSS as plain
input pins, not as supply pins, and that the memories are empty cells.
