.. ============================================================================
.. 018_eco_incremental_route.rst : ECO route that keeps every other wire
.. ============================================================================

==============================================
Run 018: ECO Route of Named Nets Only
==============================================

1 Cause
=======

The ECO's second step (buffers and larger drivers from the resizer) needs
the nets that it touches routed again on a routed database. Its trials, on
run 012 and on a copy of run 011, ran the detailed router on the whole
database: the router
ripped up and routed again every net of every worker in its first pass,
which took about 45 minutes a pass at 20 GB on 4 threads at the top, and
stopped with DRT-1231 on a pin beside the edit.

Experiments on the routed tile of run 017 (``5_route.odb``, 4 threads), with
the wires of 34 signal nets removed, show where the time goes:

==========================================================  =====================================================
Other nets                                                  Router's first pass
==========================================================  =====================================================
As routed, guides on every net                              10% in 2 min 30 s; every net routed again
Guides only on the 34 nets                                  same pace
Wire type FIXED, or do-not-touch                            same pace
Special nets                                                1 min 55 s, but their wires vanish from the router's
                                                            view, and writing access points after its own pin
                                                            access stops with a segmentation fault
Special, a copy of each wire as special wiring, access      2 passes (23, then 0 violations), 6 min 52 s, but the
points from the database (``-no_pin_access``)               router writes every net back, so the others lost
                                                            their wires
As above, each wire detached before and attached after      2 passes, 6 min 16 s, no other net changed
As above, 12 nets within one 12 um window                   30 s
==========================================================  =====================================================

The router leaves special nets alone and treats their special wiring as
fixed shapes, so the step makes every other net special for one session:
its wire is detached and kept, and where it runs within 20 um of an edited
net's guides or pins a copy of its shapes (segments and vias from its
paths, and the router's patches, which are stored as offsets from the point
before them) stands in as special wiring. The nets far from the edit have no
shapes in that session, so the router's workers there have nothing to do.

Two more traps were met at the top. With ``pin_access`` in the same session,
the router reused the design that ``pin_access`` had read with every net
ordinary, so it routed the whole die again (20 minutes a pass, 129
violations after the first); a gcell grid cut down to the edit ran out of
memory at 30 GB. Access points are therefore computed in the caller's
session and written with the database, and the route runs in a session of
its own (``flow/common/eco_route.tcl``). The first version of that file also
kept the path iterator's shape objects in a list, but the iterator hands out
one object that each step overwrites, so every copy was the wire's last
shape. On the crossing ECO of run 019 the router then ran wires over its
neighbours': ``check_drc`` found 46 shorts in the edited window, and the
sign-off command's LVS four shorted net groups. The copies are now taken as
coordinates, and the same window then holds exactly the markers of the
frozen database (43, none a short).

2 Trial of the Resizer Round
============================

The resizer round was tried on run 017's routed database in a scratch
folder, with the hold margin raised from 5 to 8 ps so that the swaps fall
short. Its first full trial, with the step of commit 3fa9804:

.. code-block:: text

   [INFO FLW-0941] before  hold WNS     -3.2 ps TNS      -3.2 ps, setup WNS     38.4 ps TNS       0.0 ps
   [INFO FLW-0944] ECO hold: round 4, 26 endpoints below 8 ps, 0 swaps
   [INFO FLW-0941] swapped hold WNS      2.6 ps TNS       0.0 ps, setup WNS     38.4 ps TNS       0.0 ps
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0947] ECO: 26 cells new, resized or moved, 52 nets to route again
   [INFO FLW-0963] ECO route: 52 nets to route, 11811 nets kept as obstacles, 8632 far away
   [INFO DRT-0199]   Number of violations = 21.      (first pass)
   [INFO DRT-0199]   Number of violations = 1.       (passes 4 to 64)
   [INFO FLW-0964] ECO route: detailed_route took 1088 s, 1 violations
   [ERROR FLW-0965] ECO route: 1 routing violations left

The one violation was an M2 short between the new wire of
``tile_extrinsic_a[6]`` and the kept wire of ``_10210_`` near (176.2, 114.4)
um. The resizer had placed a hold buffer (``hold5381``, HB4xp67) whose
input pin lies under that wire, an M2 segment from x = 173.160 to 176.814
um, so no pass could reach the pin without it. Commit ac078e4 lets the
route session name the kept nets beside the violations it leaves, and the
step then routes them again too in a new session from the same database,
at most three times, each attempt stopping after 16 passes. The whole
round run again with it:

.. code-block:: text

   [INFO FLW-0964] ECO route: detailed_route took 266 s, 1 violations
   [INFO FLW-0968] ECO route: attempt 1 left violations beside 1 kept nets, routed again with the others: _10210_
   [INFO FLW-0963] ECO route: 53 nets to route, 12146 nets kept as obstacles, 8296 far away
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0964] ECO route: detailed_route took 182 s, 0 violations
   [INFO FLW-0941] after   hold WNS      2.6 ps TNS       0.0 ps, setup WNS     37.9 ps TNS       0.0 ps

The routed database of that round then went through the flow's report and
GDS steps, and the sign-off command's routing, LVS, slack and electrical
checks ran on it (in a checkout of commit abecf6b, whose stale pending row
for slack is the one item that failed there):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 271 s
   FAIL  slack        36 of 37 items passed, 271 s
           fail pending/*: nothing fails under the pending row cranefly_fec:slack: remove the row
   PASS  lvs          7 of 7 items passed, 416 s
   FAIL  routing      5 of 6 items passed, 766 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _02437_ and net4834 at 230.175 87.691 um, _04420_ and net5403 at 229.059 84.570 um, _04423_ and net5389 at 231.327 84.701 um
   figures: setup_slack_ns=0.007947 hold_slack_ns=0.00785

Sign-off's hold at FF rose from +5.1 to +7.9 ps and setup stayed at +7.9 ps,
with no short or open. Each of the three corner-spacing errors on M3 lies
between a routed-again net and a kept one (``_02437_``, ``net5403`` and
``net5389`` were routed again), so the router does not hold its new wires
to the corner-spacing rule against the kept wires' special copies; the
crossing ECO of run 019 met no such case. In the ECO's own view after the
new extraction the worst hold path stood at +2.6 ps,
on ``u_write_back.return_extrinsic_a[4]``, fed straight from ``u_tile_1``
with no new buffer, while the resizer had reported +8.0 ps at every
endpoint:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   2.615 |   0.000 | u_write_back.return_extrinsic_a[6]$_DFF_P_/D
       final |       0 |      26 |            0 |    +0.0% |   8.017 |   0.000 | u_write_back.return_extrinsic_b[16]$_DFF_P_/SI

The resizer ran with ``EST-0027`` (no estimated parasitics, wire load
models) for the nets that it made. The endpoint's net
(``tile_extrinsic_a[4]``, two pins) was not among the 53 routed again, its
setup slack is +784.6 ps, and it was not among the five worst hold paths
before the swaps (the fifth stood at +4.0 ps). A probe on the final
database with placement parasitics in place of the extracted ones found 395
endpoints below 8 ps, and there the resizer did buffer it. Why the round
left that path at +2.6 ps has not been found.

3 Result
========

The route step works on the routed top: an edit's nets are routed in
minutes, a kept wire over a new pin is routed again with them, and no other
wire changes (run 019). Its open weakness is the corner spacing to kept
wires above, which sign-off's routing check catches. The resizer round
stays off in the top's flow (``ECO_REROUTE=0``) until that and the hold gap
above are understood. With the top's
own settings (5 ps margin, ECO_REROUTE=0), the ECO stage of commit 3fa9804
rebuilt run 017's final database from its routed database byte for byte in
a scratch folder (database, netlist, DEF and SPEF equal, the GDS apart from
its date), so run 017's top stands for this commit.

The route step's cost against the trials before it:

==========================================  ==================  ========================================
Measure                                     Earlier trials      This run and run 019
==========================================  ==================  ========================================
Router's first pass at the top              about 45 min        41 s (6 nets), 84 s (52 nets)
Whole route at the top                      stopped             122 s (6 nets), 266 + 182 s (53 nets)
Peak memory of the route                    20 GB               4.2 GB (6 nets), 5.5 GB (52 nets)
Other nets' wires changed                   all                 none (run 019, compared net by net)
==========================================  ==================  ========================================
