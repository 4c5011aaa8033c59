.. ============================================================================
.. 019_crossing_reset_eco.rst : crossing reset ECO on the routed top
.. ============================================================================

==============================================
Run 019: cranefly_fec, Crossing Reset ECO
==============================================

1 Change
========

``make check-crossing-reset`` fails on the frozen RTL in 497 of 8,760
cases, because a receiver's acknowledge resets to zero and can then take a
request that its sender already counts as answered.
``eco/crossing_reset.patch`` lets the acknowledge follow the synchronized
request in reset. Out of reset it already does, since it toggles exactly
when the two differ, so the patched register takes the synchronized request
in every cycle. In the frozen netlist the D input of each acknowledge
register is a NOR2 of the request synchronizer's QN and a reset term.
``eco/crossing_reset.tcl`` finds both gates from the registers, checks that
each drives its register alone and takes that QN, replaces it by an
inverter of QN in the same place, fills the two gaps and routes the six nets
on the two gates' pins again with the ECO route step of run 018. The patched
RTL is synthesized as the top's own for the equivalence check.

The ECO ran on run 017's build (top final database of commit 3299663), in
that run's checkout (commit a1d66a5) with the ECO's files of commits
3fa9804 and 656b893 copied in, through a wrapper of the stage stamps that
let only the ECO's own stages run and would have stopped on any other
stage whose inputs had changed. The sign-off run below used the same
checkout.
Its report and the router's lines:

.. code-block:: text

   u_control_crossing   NOR2x1_ASAP7_75t_L _20641_ removed, u_control_crossing_acknowledge_next added at (193.968, 113.400) um, A _02366_, Y _02875_, reset term _05344_ loses a load
   u_status_crossing    NOR2x1_ASAP7_75t_L _21020_ removed, u_status_crossing_acknowledge_next added at (194.940, 115.830) um, A _02415_, Y _02902_, reset term _08286_ loses a load
   [INFO DPL-0001] Placed 4 filler instances.
   [INFO FLW-0963] ECO route: 6 nets to route, 8143 nets kept as obstacles, 12320 far away
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0964] ECO route: detailed_route took 122 s, 0 violations
   [INFO ANT-0002] Found 0 net violations.

The final database differs from the frozen one in the six nets' wires only
(every net's wire compared), and the netlists differ in the two gates only.
The picture shows the routed window around both edits, with the two
inverters in black and the six nets in a colour for each layer
(``make eco-crossing-reset-picture``).

.. image:: images/019_cranefly_fec_eco_window.png
   :width: 60%

2 First Attempt
===============

The first database of this run was routed by the first version of the route
step, whose copies of the neighbours' wires were all the last shape of each
wire (run 018). Its sign-off run failed ``lvs``:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 956 s
           fail shorts: 4 shorts: _00145_ to _01460_ to _02497_ to _03338_, _02366_ to clknet_1_0__leaf_hclk_regs, _02415_ to net3364, _00357_ to _00423_ to _00427_ to _00431_

``check_drc`` on the window 185 to 260 by 105 to 130 um found 46 shorts of
the six nets' new wires with their neighbours. The run was stopped, the copy
was mended, and the ECO was made again from the frozen database. The same
window then holds the frozen database's 43 markers (8 corner spacing, 25
end-of-line keep-out, 3 end-of-line spacing, 7 metal spacing) and no more.

3 Sign-off
==========

``signoff run signoff/cranefly_fec_eco.toml -j 8 --record`` took 46
minutes. Its configuration shares every setting of the top's own but names
the patched RTL, its synthesis and the ECO's layout, and adds a [frozen]
table (ports, pins, pin order, outline, clock tree and placement kept, the
two NOR2 gates excepted) and goals on the ECO's size.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed, 985 s
   PASS  routing      6 of 6 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 2776 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN cranefly_fec_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The figures against the frozen top's of run 017 are listed below.

======================================  ==========================  ==========================
Check                                   Run 017 (frozen)            Run 019 (ECO)
======================================  ==========================  ==========================
Verdict                                 OPEN, 28 passed             OPEN, 29 passed (frozen too)
Setup at SS                             +8.4 ps                     +8.4 ps
Hold at FF, TT, SS                      +5.1, +14.2, +24.0 ps       +5.1, +14.3, +25.4 ps
Port skew at SS, TT, FF (clk)           34.8, 31.9, 30.3 ps         34.8, 31.9, 30.3 ps
Clock slew at TT                        41.8 ps                     41.8 ps
Slew, worst at SS                       0.291 ns                    0.291 ns
IR drop, VDD and VSS (estimate)         1.25% and 1.36%             1.25% and 1.36%
Power at TT (estimate)                  117.6 mW                    117.6 mW
Standard-cell area                      2,825.6 um2                 2,825.5 um2
Cells added, removed, moved             --                          2, 2, 0
Nets routed again                       --                          6
Routing, DRC, LVS                       pass                        pass
======================================  ==========================  ==========================

``levels`` stays open because the tile's own verdict is OPEN (mutants). The
tile's hand-off set is the same as in release 1.0. ``make
eco-crossing-reset-handoff`` built the top's views from the ECO database and
both hand-off sets (build/eco/crossing_reset/handoff), with every read-back
and the GDS containment check passed and the manifests at commit 212329a.
``make check-crossing-reset-eco`` passes all 8,760 cases on the patched RTL
and ``make eco-crossing-reset-bench`` the top bench; ``make
check-crossing-reset`` still fails on the frozen RTL, as it must.

4 Project Scripts
=================

``make eco-crossing-reset-scripts`` ran the project's top-level scripts on
the ECO database, each in a folder of its own beside the frozen top's. All
passed, with the figures of run 017:

.. code-block:: text

   CROSSING SUMMARY core_reset: 7680 cases, control failed in 0, status failed in 0   (patched RTL)
   PASS reset_x: cranefly_fec netlist, scenarios core, fabric, both
   PASS vt_share cranefly_fec: SLVT 102 (0.5%), LVT 19236 (99.3%), RVT 29 (0.1%), other 0 (0.0%) of 19367 cells
   PASS channels cranefly_fec: 11.874 um between u_tile_1 and u_tile_2, limit 12 um
   PASS scan_shift cranefly_fec: 72 chains, 19598 flip-flops
   flat_timing func slow: worst setup 7.3 ps, boundary 168.7 ps
   flat_timing func fast: worst hold 5.1 ps, boundary 11.8 ps
   PASS flat_timing

5 Not Checked
=============

``make signoff`` now ends with the ECO's database, sign-off and scripts, but
that sequence has not yet run inside a whole ``make signoff`` from a clean
clone; each of its targets ran once on run 017's build as described above.
