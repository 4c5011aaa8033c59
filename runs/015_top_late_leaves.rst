.. ============================================================================
.. 015_top_late_leaves.rst : port registers on late leaves, routed trial
.. ============================================================================

================================================
Run 015: cranefly_fec, Port Registers on Leaves
================================================

1 Cause
=======

Run 014b missed only port skew: 61.0 ps at SS against 50 ps, at 5 of 1,115
port registers. A trace of their clock paths on run 014b's extracted wires
put all five on two leaves at the east end of the spine, fed by one branch
buffer (``clkbuf_3_5_0_clk_regs``) over up to 118 um of wire. The same
leaves stood 63 to 74 ps late on the estimate after the tree, so the
builder's tree, not routing, made them late.

.. code-block:: text

   Pin                                          Cell        Location         Arrival at SS
   u_framer_pipeline.fbus_out_valid/CLK         SDFHx1      (330.8,  89.5)   543.4 ps
   clkbuf_leaf_59_clk_regs/A                    BUFx12f     (301.2,  96.3)   491.0 ps
   clkbuf_3_5_0_clk_regs/A                      BUFx12f     (183.5,  94.1)   373.7 ps

2 Fix and Trial
===============

Commit c0a8158 feeds every leaf that clocks a port register more than 30 ps
after the mean at SS from the nearest tree net that is early enough,
through buffers beside the leaf's own until it is within 15 ps. The trial
took run 014's placement, which the flow of that commit rebuilds bit for
bit, through the tree, routing and the ECO in a scratch build, and ran the
sign-off command's clocks, slack and electrical checks on it. The tree step
reported:

.. code-block:: text

   [INFO FLW-0938] clknet_leaf_57_clk_regs, 63.2 ps late at u_output_streamer.beat[1]$_SDFFE_PN0P_, now fed from delaynet_14_clk 0.54 um away through 7 buffers, -4.7 ps
   [INFO FLW-0938] clknet_leaf_59_clk_regs, 73.6 ps late at u_framer_pipeline.fbus_out_valid$_DFF_P_, now fed from delaynet_15_clk 1.35 um away through 5 buffers, -4.4 ps

Global routing had no overflow, and setup stood at +80.2 ps on its
estimate with the 80 ps margin. Detailed routing took 7 passes from 8,391
violations to none, in 1 h 42 min on 8 threads with the tile's routing
beside it.

3 Results
=========

The sign-off figures of run 014b and of this trial are compared below.

======================================  ===========================  ===========================
Check                                   Run 014b                     Run 015
======================================  ===========================  ===========================
Port skew at SS, clk                    61.0 ps, 5 registers         77.6 ps, 1 register
Worst port register                     ``fbus_out_valid``           ``u_syndrome_check.index[7]``
Setup at SS                             +11.4 ps                     +8.9 ps
Hold at FF                              +1.0 ps                      -9.2 ps, 2 endpoints
Slew                                    passes                       9 pins over, 0.333 ns at SS
======================================  ===========================  ===========================

The two leaves now arrive with the mean (``fbus_out_valid`` at 460.2 ps and
``beat[1]`` at 461.7 ps against 543.4 and 534.3 ps), but the trial failed
in three ways, all at the same branch.

* ``index[7]`` heads scan chain 68, so it is a port register in the
  functional mode, which times the scan ports. The rule had left out the
  scan ports, and its leaf (56), on the same branch, was not moved.
* Its leaf arrived 77.6 ps late at SS, and the hold paths from
  ``scan_in[68]`` and ``scan_in[67]`` into it missed by 9.2 ps at FF and
  3.6 ps at TT after the ECO's swaps.
* The branch net ``clknet_3_5_0_clk_regs`` was routed around the twelve
  buffers added beside leaf 57 and 59, with 46% more wire than in run
  014b, and the slew at the inputs of leaves 55 and 56 rose to 0.333 ns.

The cause of all three is where the builder put the branch buffer: 95 um
west of the centroid of the 13 leaf buffers that it drives, the furthest of
any branch of the die (the next lie 38 um off). Commit d899f23 moves a
branch buffer of four or more buffers that lies more than 40 um from their
centroid to it, and counts the scan ports as ports for the late-leaf rule.
On the estimate after the tree, that moved ``clkbuf_3_5_0_clk_regs`` alone,
left every port register within 38 ps of the port registers' mean late
arrival, and no leaf needed the late-leaf rule. Run 016 routes it.

4 Not Run
=========

The trial's database had no whole sign-off run, and its GDS was not
checked. It was a scratch build and is not kept.
