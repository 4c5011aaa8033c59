.. ============================================================================
.. 007_top_route.rst : top with the memories on the register tree
.. ============================================================================

==============================================
Run 007: cranefly_fec Clock Tree and Routing
==============================================

1 Setup
=======

The top was rebuilt from synthesis with every fix of run 005 in, the
memories' clock pins on register leaves only, on 8 threads, against the tile
views of run 006. The die is 363.10 x 201.42 um, with 10.8 um margins above
and below the memories in the spine.

2 Results
=========

Every memory's clock pin joined a leaf of the register tree, 7 to 30 um from
its driver. The hold repair after the tree then had the memories' inputs to
fix as well, since each needs about 50 ps of hold, and inserted 4,458
buffers. The figures of the flow are
listed below, at SS for setup and FF for hold, on its own parasitic
estimates.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Setup WNS after the tree               +26.8 ps
Hold after the tree                    +3.5 ps (margin 5 ps)
Global route overflow                  0, 14.2% of resources (M2 27.0%, M4 22.2%, M6 16.6%)
Setup WNS after global route repair    +2.4 ps
Hold after global route repair         -27.4 ps, TNS -56.8 ps, at scan hops
Instances after global route           32,583, of which 23,473 standard cells
SLVT cells                             73 (0.3%)
Channels between tiles                 11.88 um
Hold buffers                           4,458 after the tree, 12 after global route
=====================================  ==========================================

The hold repair after global routing stopped with RSZ-0064 on a few scan
hops, the worst at ``u_syndrome_check.read_rotation[2]$_DFFE_PP_/SI``. The
path report shows why: on the global-route estimate two leaf buffers of the
register tree take 108 ps and 157 ps at FF (``clkbuf_leaf_17_clk_regs`` and
``clkbuf_leaf_18_clk_regs``, 20 and 24 fF of load), against 41 to 58 ps for
the same paths' leaves after the tree, and the failing hops run from the
first leaf's flip-flops to the second's. The cause was not found. The misses go to an ECO stage on the
routed database once sign-off's own extraction has confirmed them.

The scan shift simulation passed on a netlist written from the globally
routed database, with the tile's final netlist for the eight copies, in 4
minutes:

.. code-block:: text

   71     hclk       82         82  PASS
   PASS scan_shift cranefly_fec: 72 chains, 19598 flip-flops

Detailed routing converged slowly on 8 threads. Its violations per
iteration are listed below; the later iterations took 5 to 12 minutes each.

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6    7    8    9
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
Left       10,526  3,056  2,734  529  335  215  180  142  141  86
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

Iterations 10 to 15 left 68, 59, 25, 12, 12 and 12. The markers after
iteration 10 were spread over spacing, short and end-of-line rules on M2 to
M5 (14 of the 68 were M3 spacing). The guide iterations ran on one thread
for up to 13 minutes each. The run was in its sixteenth iteration when this
record was written.

3 Not checked
=============

At the end of this session the detailed route had not finished, so the GDS,
views, sign-off run, flat timing and the top's scan shift on its final
netlist were not run on this layout.
