.. ============================================================================
.. release.rst : release notes of the hard macro
.. ============================================================================

==========================
Cranefly-FEC Release Notes
==========================

Release 1.3 is the design of commit 8a44463, built on main. Release 1.2
is rebuilt from a checkout of commit 02fc9e6 with ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff``. Releases 1.0 and 1.1 are
built from commit 362c394, the last commit before revision 1.2 changed the
top's RTL and floorplan and took the crossing ECO's patch, script, make
rules and configuration off main. From a checkout of that commit, ``make
signoff`` rebuilds both levels of release 1.0 and then release 1.1's ECO
with its sign-off, ``make handoff`` writes release 1.0's hand-off sets and
``make eco-crossing-reset-handoff`` release 1.1's. A whole ``make signoff``
of commit ea0029e, whose flow is the same, rebuilt every final database,
netlist and DEF of both releases byte for byte (run 021).

1 Release 1.3
=============

Release 1.3 is release 1.2 with the top's clock tree step changed
(specification, section 6). Each scan chain's first and last flip-flop
are chosen near the mean clock arrival before the port leaves are
balanced, a gated leaf whose registers reach further than 30 um from its
buffer, or span more than 50 um, is split into groups by position with a
buffer each, and a clock report at the tree stage and at the global route
stops the run before the detailed route. The RTL, floorplan, pins,
placement and tile are release 1.2's. It is built from a fresh clone of
commit 8a44463 with build/ linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--record``, then ``make power-groups`` and ``make handoff`` on
that build, with no variable set (run 031). That run reproduced run 030's
layouts of both levels byte for byte, every database, netlist and DEF, and
the GDS and SPEF but for their date records, so run 030's figures are
release 1.3's. Run 030 had built them stage by stage in one clone of
commits c4b0e8b to c9a7ccd, with the global route's port-skew gate set to
45 ps on the command line, because the flow then asked for 40 ps, which
the global route missed at 44.9 ps on one register. Commit 8a44463 sets
the gate to 48 ps from the measured ratio of the global route's reading
to sign-off's (specification, section 6), and changes nothing else. The
verdicts are listed below.

============  ============  =============  ==========================================
Level         Verdict       Checks passed  Not passed
============  ============  =============  ==========================================
check_tile    SIGNOFF OPEN  26             ``mutants``: 23 of 30 caught, bar 26
cranefly_fec  SIGNOFF OPEN  28             ``levels``: waits for the tile's verdict
============  ============  =============  ==========================================

The top's clock check now passes: port skew is 38.2 ps at SS against
50 ps (release 1.2: 69.6 ps) and clock slew 44.3 ps at TT against 60 ps
(release 1.2: 61.1 ps). Every goal of revision 1.2 is still met: die
area, power at TT (117.4 mW against 117.7 mW), the framer group's power
(8.78 mW against 9.50 mW), setup at SS (+22.9 ps against +15 ps), hold
at FF (+7.3 ps against +5 ps), flat timing and the framer pairs (513 of
513). The tile's database, netlist, DEF, LEF and Liberty are run 013's
byte for byte, and its GDS and SPEF differ only in their date records.
``make handoff`` on run 031's build wrote both sets, read back and listed
in manifests that name commit 8a44463 with a clean tree. The slice is not
signed off while the tile is OPEN
on its mutant bar.

2 Release 1.2
=============

Release 1.2 is a full-layer revision of the top with the tile unchanged
(specification, section 7). The framer bus runs over the tile rows on M6,
and each of its 513 bits enters and leaves at the same layer and height, so
slices chain with straight wires. The spine is 10.8 um lower, the die is
63,997 um2 (release 1.1: 67,792 um2), and the crossing change of release
1.1 is in the top's RTL, with each receiver waiting seven clk or three hclk
cycles after its own reset. It was built by ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder (run
027, brought forward to commit fc072cc before the top's first stage), then
again in the same clone at commit 02fc9e6, which widens the top ECO's
margins, so that the ECO and the steps after it ran again (run 028), and by
``make handoff`` on that build. The verdicts are listed below.

============  ============  =============  ==========================================
Level         Verdict       Checks passed  Not passed
============  ============  =============  ==========================================
check_tile    SIGNOFF OPEN  26             ``mutants``: 23 of 30 caught, bar 26
cranefly_fec  SIGNOFF OPEN  27             ``clocks``: port skew 69.6 ps and clock slew 61.1 ps, listed; ``levels``: waits for the tile's verdict
============  ============  =============  ==========================================

Every goal of the revision is met: die area, power at TT (117.2 mW against
117.7 mW), the framer group's power (8.79 mW against 9.50 mW), setup at SS
(+21.4 ps against +15 ps), hold at FF (+6.4 ps against +5 ps), flat timing
and the framer pairs (513 of 513). Port skew and clock slew, which the
limits bound, are missed and stand in ``signoff/pending`` with their cause.
The tile's database, netlist, LEF and Liberty are run 013's byte for byte.

3 Release 1.1
=============

Release 1.1 is release 1.0's top with the crossing reset ECO made in its
final database (runs/019_crossing_reset_eco.rst). ``eco/crossing_reset.patch``
lets each crossing receiver's acknowledge follow its synchronized request
in reset, and ``eco/crossing_reset.tcl`` makes that change in the routed
database: the NOR2 gate in front of each acknowledge register is replaced
by an inverter in the same place, and the six nets on the two gates are
routed again while every other wire stays as it was. The tile is release
1.0's. The ECO database is judged by ``signoff/cranefly_fec_eco.toml``
against the patched RTL and its own synthesis, with a [frozen] table that
keeps ports, pins, pin order, outline, clock tree and placement.

================  ============  =============  ==========================================
Level             Verdict       Checks passed  Not passed
================  ============  =============  ==========================================
check_tile        SIGNOFF OPEN  26             ``mutants``: 23 of 30 caught, bar 26
cranefly_fec_eco  SIGNOFF OPEN  29             ``levels``: waits for the tile's verdict
================  ============  =============  ==========================================

Setup, hold, port skew, clock slew, slew, IR drop, power and area equal
release 1.0's within 0.1 ps, 0.1 um2 and 0.1 mW, except hold at SS on
``scan_in[66]`` (+25.4 ps against +24.0 ps). ``make eco-crossing-reset-handoff``
wrote both hand-off sets into ``build/eco/crossing_reset/handoff/``, with the
checks of section 3 passed. The sets were written again at commit 491d2c6
with the supply pins of section 3 in their Liberty views; their GDS, LEF and
netlists are the same byte for byte as those of the first sets (commit
212329a), their SPEF differ only in the date line, and their Liberty views
only in the supply lines (and, in the top's SS view, in the order of two
timing groups of ``scan_en``). The frozen
RTL keeps the defect, so ``make check-crossing-reset`` still fails on it and
its pending row stays; ``make check-crossing-reset-eco`` passes on the
patched RTL.

Run 021, a whole ``make signoff`` of commit ea0029e from a clean clone,
rebuilt the tile's, the top's and the ECO's final databases byte for byte,
with the verdicts above and 19 of its 20 targets passed (only
``check-crossing-reset`` fails, as listed). The top's power reads 117.7 mW
there, because the tile's Liberty view now names its supplies and the
switching of the nets that the tiles drive is counted
(runs/021_clean_make_signoff.rst).

4 Release 1.0
=============

Release 1.0 is the design of commit 3299663, built from its sources by run
017 (runs/017_clean_make_signoff.rst): ``make signoff SIGNOFF_ARGS=--record``
in a clean clone with an empty build folder, started at commit 141c289 and
brought forward to commit 3299663 before the stages that the two commits
between them change (the tile's inputs are the same at all three), followed
by ``make handoff`` on
the same build, whose manifests name commit a1d66a5 (records only after
3299663). The RTL is frozen since commit 7efbc26. The sign-off command's
verdicts are listed below.

============  ============  =============  ==========================================
Level         Verdict       Checks passed  Not passed
============  ============  =============  ==========================================
check_tile    SIGNOFF OPEN  26             ``mutants``: 23 of 30 caught, bar 26
cranefly_fec  SIGNOFF OPEN  28             ``levels``: waits for the tile's verdict
============  ============  =============  ==========================================

Neither level is signed off, because SIGNOFF PASS is the only verdict that
signs a level off. ``signoff run --release`` was not run, since it requires
a level with nothing open.

5 Hand-off Views
================

``make handoff`` writes one set a level into ``build/handoff/check_tile/``
and ``build/handoff/cranefly_fec/``. Each set holds the files below and a
manifest with each file's corner or mode, size, SHA-256 checksum and
commit. Before the manifest is written, the netlist, LEF and Liberty are
read back in OpenSTA and OpenROAD at every corner with their ports
compared, and the top's GDS is checked to hold the tile's layout.

===================  ==================================  =======================================
File                 Corners or modes                    Notes
===================  ==================================  =======================================
GDS                  one                                 Final layout, the top's with the tile's merged in, memory cells empty
LEF abstract         one                                 Signal pins on the die edge, VDD and VSS on M9
Liberty              SS, TT, FF                          One corner a session, from an SDC without a driving cell
Netlist              one                                 Final netlist with scan chains
SPEF                 SS, TT, FF                          OpenRCX on the final database
SDC                  func, shift                         The modes as sign-off applies them
===================  ==================================  =======================================

Each Liberty view declares VDD and VSS as pg_pin groups (primary power and
primary ground) with a voltage_map at the corner's voltage (0.63, 0.7 and
0.77 V), and every signal pin names both as its related power and ground
pins. The read-back checks them against the LEF's supply pins and fails on
a view that declares a supply as a signal pin (``make handoff-check-bad``).
Views before commit ea0029e declared VDD and VSS as plain input pins. The
memories have no layout and a typical-only Liberty view in the
kit, so every figure on a memory path is an estimate, and an integration
takes the memories' own views from the kit. doc/integration.rst is the
integrator's datasheet.

6 Measured Results
==================

The main figures of runs 017 (release 1.0), 028 (release 1.2) and 030
(release 1.3, reproduced byte for byte by run 031) are listed below, from
the sign-off command. The tile's are the same in all three.

======================================  ===================  ===================  ===================  ===================
Figure                                  check_tile           cranefly_fec 1.0     cranefly_fec 1.2     cranefly_fec 1.3
======================================  ===================  ===================  ===================  ===================
Setup at SS (1.0 GHz)                   +78.7 ps             +8.4 ps              +21.4 ps             +22.9 ps
Hold at FF                              +12.5 ps             +5.1 ps              +6.4 ps              +7.3 ps
Port skew at SS, limit 50 ps            --                   34.8 ps              69.6 ps              38.2 ps
Clock slew at TT, limit 60 ps           --                   41.8 ps              61.1 ps              44.3 ps
Static IR drop, VDD and VSS             0.28% and 0.31%      1.25% and 1.36%      1.20% and 1.36%      1.21% and 1.36%
Power at TT                             5.65 mW              117.6 mW             117.2 mW             117.4 mW
Standard-cell area                      2,170.9 um2          2,825.6 um2          2,596.6 um2          2,646.3 um2
Die                                     75.01 x 60.21 um     347.76 x 194.94 um   347.54 x 184.14 um   347.54 x 184.14 um
Routing, DRC, LVS                       clean                clean                clean                clean
======================================  ===================  ===================  ===================  ===================

IR drop and power rest on the memories' typical-only views and are
estimates. The tile's figures equal run 013's, whose tile is the same byte
for byte.

7 Open Items
============

The tile's mutants stand in ``signoff/pending`` with their figure. The
other items below are not sign-off checks.

* Tile mutants: 23 of 30 caught against a bar of 26. Three bench attempts
  caught none of the seven survivors, and a fourth attempt with SBY miters
  (runs/022_mutant_miters.rst) found no trace and no proof under the
  interface's input rules, so all seven are undecided. The top's
  ``levels`` check waits for the tile, so no release is signed off while
  the tile is short of its bar.
* The flow's first port-skew gate at the global route, 40 ps: release
  1.3's global route read 44.9 ps at SS on one port register, and six
  attempts gave no tree that passed it (runs/029_top_clock_tree_scouts.rst).
  The gate now stands at 48 ps, derived from the measured ratio of the
  global route's reading to sign-off's, which foretells at most 42.7 ps
  against sign-off's 50 ps (sign-off read 38.2 ps), so run 031 passed it
  with no variable set.
* Tile power: the first attempt at 5.08 mW at TT, a tree of BUFx4 in
  place of BUFx12f, read 5.0946 mW (release 1.3: 5.6496 mW) and missed the
  tile's port skew (54.4 ps) and its hold margin (+9.9 ps), and its
  insertion delay moved the top's tree 114 ps later
  (runs/033_tile_tree_for_power.rst). Release 1.3 keeps the BUFx12f tree.
* Clock crossings after a receiver reset: ``make check-crossing-reset``
  fails in 497 of 8,760 cases on the frozen RTL of release 1.0. Release 1.1
  carries the fix (eco/crossing_reset.patch passes every case on the
  patched RTL).
* The memories have no layout and a typical-only view, so a chip
  integration must check the slice again with real memory macros.
