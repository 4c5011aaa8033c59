.. ============================================================================
.. 012_top_clock_buffers.rst : own clock buffers for memories and far pins
.. ============================================================================

======================================================
Run 012: cranefly_fec Memory and Far-Pin Clock Buffers
======================================================

1 Cause
=======

Runs 009 and 010 failed clock slew at TT (133.5 ps against 60 ps at 8 pins)
and port skew (98 ps against 50 ps at 4 port registers). Reading the routed
top at TT on the sign-off parasitics showed three causes:

.. code-block:: text

   Net clknet_leaf_0_clk_regs  Pin capacitance: 77.269-77.949  Wire capacitance: 7.217
     u_llr_ram_0.u_macro/clk, u_llr_ram_1.u_macro/clk, u_llr_ram_2.u_macro/clk  25.000 each
     u_llr_writer.beat_valid$_SDFF_PN0_/CLK  slew 119.3 ps, arrival 419.8 ps (port registers' mean 322)
   Net net3252  driver wire3253 (141.7, 118.5) um
     u_framer_pipeline.first_valid$_DFF_P_/CLK at (16.0, 93.4) um, slew 133.5 ps
   Net delaynet_50_clk  driver delaybuf_50_clk (141.7, 115.8) um
     u_llr_writer.u_beat_gate.u_icg/CLK at (73.2, 105.3) um, slew 82.5 ps
     u_status_crossing.u_hold_gate.u_icg/CLK at (205.4, 123.9) um, slew 66.8 ps

The memory hook had put three LLR memories on one register leaf, which then
drove 85 fF. The tree builder had hung the framer's valid flop, a lone
register at the west edge, on a branch net 125 um from its driver, and one
of its delay buffers served two clock gates 130 um apart.

2 Fix
=====

Commit 03fbc8b gives each memory a clock buffer of its own, fed from the net
above its nearest register leaf, and each clock pin of a register or clock
gate more than 60 um from its driver a buffer halfway between the two (five
pins). Commit a8c4620 gives the 80 registers that capture tile outputs 10 ps
more hold margin in the ECO session. The run was made in a separate build
from run 009's placement (the same as commit a8c4620's flow, with the ECO's
incremental-route step off).

3 Results
=========

The figures below are the flow's until the sign-off rows, at SS for setup
and FF for hold.

======================================  ================  ================
Figure                                  Run 010           Run 012
======================================  ================  ================
Hold buffers after the tree             4,884             4,129
Setup WNS after global-route repair     +3.4 ps           -1.1 ps
Hold after global-route repair          +5.0 ps           -3.9 ps
Global route overflow                   0                 0
Detailed-route iterations, time         9, 1 h 43 min     8, 1 h 40 min
Setup WNS on the routed wires (RCX)     -62.0 ps          -42.2 ps
Threshold swaps in the ECO              113               245
Setup WNS after the ECO                 +2.0 ps           +14.6 ps
Pins over the slew limit after the ECO  7                 22
Sign-off setup at SS                    +1.5 ps           +14.7 ps
Sign-off hold at FF                     -3.3 ps (3)       -13.2 ps (40)
Sign-off hold at SS                     met               -15.6 ps (2)
Sign-off clock slew at TT               133.5 ps (8)      met
Sign-off port skew at SS                98 ps (4)         66.5 ps (2)
Sign-off slew at SS                     7 pins            22 pins
======================================  ================  ================

Detailed routing left 9,280, 2,449, 1,998, 87, 10, 6, 6 and 0 violations.
The sign-off figures come from a partial run (``--only
slack,clocks,electrical``) on this run's final database:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 838 s
           fail port_skew/func/SS/clk: 0.066541 ns (at most 0.05), u_framer_pipeline.first_valid$_DFF_P_/CLK at 0.489, mean 0.4225; 2 of 1114 port registers over
   OPEN  slack        30 of 36 items passed, 352 s
           fail hold/func/SS: -0.015622 ns (at least 0), scan_in[66] to u_feeder.tile_message[23]$_DFF_P_/SI; 2 of 5670 endpoints miss
           fail hold/func/FF: -0.013213 ns (at least 0), fbus_in_valid to u_framer_pipeline.first_valid$_DFF_P_/D; 40 of 5670 endpoints miss, by 0.332 ns in all
   OPEN  electrical   7 of 13 items passed, 351 s
           fail slew/func/SS: 22 pins over; worst _21387_/A1 0.3838 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst _17748_/Y 23.13 fF (at most 23.04)

Clock slew now passes, and the LLR writer's registers are back near the
mean. The framer's valid flop, however, now arrives 66.5 ps after the mean
at SS: its halfway buffer adds a stage to a pin that was already late, so
its input path misses hold and it fails port skew. That flop needs a clock
at the level of the framer's first-stage data registers, for example a
branch taken from the net that feeds their clock gate.

4 Incremental-route ECO
=======================

The same routed database was first finished with the ECO's second step on.
After the swaps, the resizer inserted 8 buffers for slew and capacitance
and 42 hold buffers (50 cells new, resized or moved, 97 nets to route
again), and detailed routing walked the whole die in each pass (729, then
126 violations), until:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output_streamer.out_data\[11\]$_DFF_P_/SE does not have access point
   Error: density_fill.tcl, 18 DRT-1231

The step now routes that pin's net again and retries; it has not been run
since, and it stays off in the flow (ECO_REROUTE=0). A second try was
stopped after 54 minutes to free memory and cores for the clean run 011.

5 Not checked
=============

Routing, DRC, LVS, IR drop and the project scripts were not run on this
database, nor were its hand-off views written.
