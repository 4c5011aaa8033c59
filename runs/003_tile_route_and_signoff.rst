.. ============================================================================
.. 003_tile_route_and_signoff.rst : check tile to GDS and first sign-off
.. ============================================================================

=====================================================
Run 003: check_tile Routed, and its First Sign-off
=====================================================

1 Setup
=======

The placed tile of run 002 was taken through the clock tree (wires estimated
on M5), global and detailed routing on M1 to M5, filler and GDS, on 4
threads. The hand-off views (LEF abstract, Liberty at SS, TT and FF written
one corner per session from an SDC without a driving cell, SPEF per corner,
netlist, SDC, GDS) are built by ``make tile-views``. The sign-off command was
then run on every check with 8 cores.

2 Causes and fixes
==================

After the clock tree the flow showed -7 ps on ``scan_en`` into clock-gate test
enables, because the flow SDC timed ``scan_en`` at 1 GHz with the functional
650 ps budget. A flow with separate func and shift modes was tried, and this
OpenROAD stops with signal 6 on ``read_sdc -mode``. The constraints were
therefore split: ``budgets.sdc`` holds the clock, variation and port budgets
for every port but ``scan_en``; ``func.sdc`` holds ``scan_en`` at 0 with the
usual budget; and the flow file gives ``scan_en`` the shift mode's budget
(4 ns outside a 10 ns period, written as -5000 ps at 1 GHz). No exception is
used, and the sign-off ``sdc``, ``constrained`` and ``exceptions`` checks pass.

Filler stopped with "No fillers found for RVTN", because the filler list had
one flavour only. Fillers of all three flavours fixed it. Decap cells are left
out, because they carry M1 shapes and fill goes in after routing.

3 Results
=========

The flow's figures and the sign-off command's agree to the picosecond. They
are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Setup WNS / TNS at SS, func            +113.0 ps / 0 (TT +178, FF +215)
Setup at SS, shift                     +5,236 ps
Hold at FF                             +11.4 ps (TT +20.3, SS +33.6)
Clock latency, skew, slew              210 ps, 43 ps, 23 ps
Port skew                              29.7 ps
Global route overflow                  0 (21.6% of resources)
Detailed route violations              0 after 7 iterations
DRC, LVS                               pass
Cells placed / after synthesis         15,934 / 14,206 (1,983 hold buffers)
Cell area, utilization                 2,297.5 um2, 49.4% of 76.7 x 61.3 um
SLVT cells                             62 of about 15,900
Power (typical workload)               5.64 mW
Static IR drop                         0.21% (1.47 mV), limit 0.4%
=====================================  ==========================================

The verdict was SIGNOFF FAIL on one check, ``record``, because
``runs/signoff.csv`` had no row yet. A second whole run with ``--record``
wrote the 13 figures (setup +0.113 ns, hold +0.0114 ns, 5.644 mW) into
``runs/signoff.csv``. ``mutants`` stays open with 23 of 30 caught, listed in
``signoff/pending``. The whole run has not been repeated since the record
was written.

4 Observations
==============

Detailed routing converged slowly (violations per iteration 5,567, 667, 580,
33, 6, 6, 0) and took 76 minutes, most of it on M2 markers, while the signal
wires barely use M5 (1.4 mm of 69.5 mm). Hold repair added 1,983 buffers, nearly
all on scan-in paths. Chain ordering that allows for hold, or the kit's hold
buffer cells, would remove most of them; neither was tried.

.. image:: images/check_tile_routed.png
   :width: 480
