# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed top of release 1.3 (run 030), each tile's cells drawn in from its own layout](runs/images/030_cranefly_fec_routed.png)

Release 1.3 is the design of commit 8a44463, built by run 031 in one pass
from an empty build folder with no variable set:

```
git clone /work/main /work/rel13 && cd /work/rel13      # commit 8a44463
ln -s /var/cache/cranefly/build_rel13 build              # new, empty folder
make signoff SIGNOFF_ARGS=--record
make power-groups
make handoff
```

Run 031 reproduced run 030's layouts of both levels byte for byte: every
database, netlist and DEF, and the GDS and SPEF but for their date
records. Run 030 (commit c9a7ccd) had built the same layouts stage by
stage in one clone, with the global route's port-skew gate set on the
command line (`TOP_PORT_SKEW=45`); commit 8a44463 sets the gate's default
from measured correlation and changes nothing else in the flow. Release
1.3 keeps release 1.2's RTL, floorplan, placement and tile, and changes
the top's clock tree step only: each scan chain's ends are chosen near
the mean arrival before the port leaves are balanced, gated leaves that
reach too far are split into groups by position, and a clock report at
the tree stage and at the global route stops the run before the detailed
route (specification, section 6; runs/029_top_clock_tree_scouts.rst,
runs/030_release_1_3.rst and runs/031_release_1_3_one_pass.rst).

The design is **not signed off**, because SIGNOFF PASS is the only verdict
that signs a level off. The check tile prints SIGNOFF OPEN with 26 checks
passed and only `mutants` open (23 of 30 against a bar of 26; by reasoning,
the seven survivors change nothing that a legal input reaches, but four
attempts, the last with SBY miters, neither caught nor cleared any of
them). The top prints SIGNOFF OPEN with 28 checks passed, among them the
clock check (port skew 38.2 ps at SS against 50 ps, clock slew 44.3 ps at
TT against 60 ps), setup (+22.9 ps), hold (+7.3 ps), slew, routing, DRC,
LVS, IR drop and the revision's goals, and only `levels` open, which waits
for the tile. `make signoff` counted 19 of its 19 targets passed.

The flow asks the global route to place every port register within 48 ps
of the mean before the detailed route starts. The global route reads the
latest port register 12.5% to 17.5% later than sign-off (runs 027/028 and
030), so 48 ps foretells at most 42.7 ps against sign-off's 50 ps
(specification, section 6). The flow first asked for 40 ps, which release
1.3 missed: its global route read 44.9 ps at SS on one register (39.4 ps at
TT), on a third-level clock net whose 71 um wire read 208 ps of slew, so
run 030's route was started with the gate at 45 ps (`TOP_PORT_SKEW=45`),
and sign-off read 38.2 ps there. Five attempts at that register's feed and
one at the clock nets' layers are recorded in run 029.

Release 1.2 (runs 027 and 028) is built from a checkout of commit 02fc9e6
with `make signoff SIGNOFF_ARGS=--record` and `make handoff`. It missed
port skew (69.6 ps at SS) and clock slew (61.1 ps at TT), which release 1.3
closes (doc/release.rst).

Releases 1.0 and 1.1 (runs 017 and 019) are built from commit 362c394, the
last before revision 1.2 changed the top's RTL and floorplan: `git checkout
362c394`, then `make signoff` (both levels, release 1.1's ECO and its
sign-off), `make handoff` (release 1.0's sets) and `make
eco-crossing-reset-handoff` (release 1.1's). A whole run of commit ea0029e
rebuilt every layout of both releases byte for byte (run 021).

## Targets and results

The figures below come from run 030 (commit c9a7ccd), which run 031
(release 1.3, commit 8a44463) reproduced byte for byte, unless
another run is named. Its tile is run 013's (commit 8c49d43): database,
netlist, DEF, LEF and Liberty byte for byte, GDS and SPEF but for their
date records, so tile figures name run 013 too. Figures are the sign-off command's unless another source
is named. Slack is at the slow corner with 5% OCV and 30 ps uncertainty,
and hold at the fast corner. runs/runs.rst lists every run.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | WNS +78.7 ps, TNS 0 | 013, 030 |
| Hold, tile | met at FF | +12.5 ps | 013, 030 |
| Core clock, top | 1.0 GHz at SS | WNS +22.9 ps in the functional mode (goal +15 ps), +810.2 ps in the shift mode | 030 |
| Hold, top | met at FF | +7.3 ps at FF (goal +5 ps) | 030 |
| Port skew, top | at most 50 ps | 38.2 ps at SS, 33.3 ps at TT, 30.4 ps at FF (release 1.2: 69.6 ps at SS); on the global route 44.9 ps at SS against the flow's 48 ps (its first 40 ps missed) | 030, 031 |
| Clock slew, top | at most 60 ps at TT | 44.3 ps (release 1.2: 61.1 ps) | 030 |
| Slew and capacitance | within Liberty limits | met at both levels | 013, 030 |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 27.6% (message file 6.0%, metric file 21.6%) | 013, make regfile-report |
| Register-file slack per port | reported at SS | worst +170.0 ps (backward branch read); table in the specification, section 3.4 | 013, make regfile-report |
| SLVT share | at most 35% at each level | tile 0.5%, top 0.9% | 030, scripts/vt_share.tcl |
| Tile utilization | 52% | 51.8% routed | 030, scripts/utilization.tcl |
| Tile die area | at most 4,800 um2 | 4,516 um2 (75.01 x 60.21 um) | 013, 030 |
| Top die area | at most 71,000 um2; revision goal 64,400 um2 | 63,997 um2 (347.54 x 184.14 um) | 030 |
| Channels between tiles | at most 12 um | 11.874 to 11.922 um | 030, scripts/channels.tcl |
| Framer pins, revision goal | every bit in and out at equal layer and height | 513 of 513 pairs on M6 (release 1.1: 15 of 512) | 030 views (pins as run 028's), top floorplan check |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.31%; top 1.21% VDD, 1.36% VSS (estimate) | 013, 030 |
| Power at TT | reported; revision goal below 117.7 mW | tile 5.65 mW, top 117.4 mW (estimate); framer group with its gated clock 8.78 mW (goal below 9.50 mW) | 030, make power-groups |
| DRC, LVS | clean | clean at both levels | 030 |
| Coverage | 90% of lines and branches | tile 100%, top 100% | 030 |
| Tile cells | planned 26,000, corrected to 14,200 | 14,206 synthesized, 14,185 routed | 001, 013 |

The memories have a typical-only Liberty view, so every figure on a path to or
from a memory, and the IR and power figures, are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model and table checks, both benches with coverage, the crossing reset sweep, mutants, the tile flow to placement with its checks, the top's floorplan with its check, early sign-off and the project scripts, in parallel lanes sized from the machine's cores (14 to 19 minutes on 15 cores) |
| `make vectors` | Regenerates the section table, its ROM and the test vectors from the reference model |
| `make bench` | Runs both testbenches through the sign-off command |
| `make tile-views` | Builds the tile to GDS and writes its views (build/check_tile/views) |
| `make top-views` | Builds the top to GDS against the tile's views and writes its views |
| `make handoff` | Builds both levels' views and writes the checked hand-off sets with their manifests (build/handoff) |
| `make regfile-report` | Writes the register files' area share and slack per port of a final tile (build/reports/regfile.rst) |
| `make mutant-miters` | Runs each surviving tile mutant beside the frozen tile in SBY, with free inputs and with the interface's input rules, and a caught mutant as its bad case (outside CI, about four hours on eight cores) |
| `make power-groups` | Sums the sign-off run's power table of the top by unit and group on its own database (outside CI) |
| `make tile-power` | Splits the tile's sign-off power by unit, kind and clock part, with each clock gate's registers and enable duty (outside CI) |
| `make tile-power-scout` | Reads the tile's power at TT on a sign-off run's activity and its clock arrival at SS on a tree-stage or global-route database (outside CI) |
| `make top-picture` | Draws the routed top with each tile's cells (build/cranefly_fec/cranefly_fec_routed.png) |
| `make check-crossing-reset` | Sweeps each receiver reset of both clock crossings over their traffic in a unit bench at three hclk periods and ten phases |
| `make check-crossing-reset-slow` | The same sweep on a copy of the bench at hclk periods of 4.6, 5.0 and 5.3 ns, against the snapshot bounds of the hclk range's slow end |
| `make spine-report` | Measures a routed top's framer wire length and repair buffers in the spine and the detailed router's first-iteration violations and time (outside CI) |
| `make top-check-floorplan` | Holds the top's floorplan to the framer pin, slot, repeater, spine, outline, fence and supply-rail rules (in CI on the floorplan built from CI's synthesis, with a damaged copy as its bad case) |
| `make signoff` | Rebuilds every level from its sources, runs the sign-off command on the tile (beside the top's flow) and then on the top (beside the top's views and the project's scripts on the final layouts), and counts the verdicts |

`make handoff` writes into build/handoff/check_tile/ and
build/handoff/cranefly_fec/ the final GDS (the top's with the tile's layout
merged in), the abstract LEF, Liberty and SPEF at SS, TT and FF, the final
netlist and the SDC of the functional and shift modes. Beside them,
manifest.txt gives each file's kind, corner or mode, size and SHA-256
checksum and the commit. Before the manifest is written, the netlist, LEF and
Liberty of each level are read back in OpenSTA and OpenROAD at every corner
and their ports compared, and the top's GDS is checked to contain the
tile's, so a set without a manifest has failed. The read-back also checks each Liberty's
VDD and VSS pg_pins, voltage_map and related pins against the LEF's supply
pins. `make handoff-steps` does the
same from an existing build, and `make handoff-check-bad` shows the checks
failing on the bad cases in tests/cases. The memories have no layout and a
typical-only Liberty in the kit, so an integration takes them from the kit.
doc/integration.rst gives the integrator's datasheet.

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `.ci/run` checks for them and installs the few Debian packages it uses.
Stages rerun when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, design review table, integration notes, release notes |
| rtl/ | SystemVerilog: tile, top, wrappers, memory models |
| model/ | Reference model, section table generator and check, vector writer |
| tb/ | Tile and top testbenches, and the crossing reset bench |
| tests/cases/ | Vectors and bad inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | Tcl and make rules for each level |
| scripts/ | The project's own checks of what the sign-off command does not measure |
| signoff/ | Sign-off configurations, locked limits, open items |
| runs/ | Run table and records |

## Closed and open

Closed, by runs 027 and 028 (release 1.2) and 030 (release 1.3) unless
another run is named:

- The specification, interface and design review table, the reference model
  with its tests, the section table and its check, and the RTL of both levels.
  The tile's RTL is frozen since commit 7efbc26; revision 1.2 changes only
  the top's crossings (section 4.5 of the specification).
- Both testbenches against the model, with coverage at 100% of lines and
  branches at both levels. The tile bench checks its pins in every cycle that
  the interface fixes, through resets of 1 to 5 cycles at every offset of a
  constraint, and adds 256 model vectors chosen for trellis corner coverage.
  The top bench covers each reset alone and both together at minimum length,
  from a random start and in mid-traffic, an access on every port in the
  first cycle after each reset, and each reset swept over the ITERATIONS and
  status transfers at hclk periods of 4.0, 4.3 and 3.7 ns.
- The crossing change in the top's RTL: the crossing reset sweep passes all
  8,760 cases at hclk periods of 3.7, 4.0 and 4.3 ns, and all 8,760 at 4.6,
  5.0 and 5.3 ns (run 034), the four-state reset simulation passes with both resets together at minimum length, and
  the top bench, gate simulations, coverage, mutants and crossings pass.
- Revision 1.2's plan in the specification (section 7) with its review
  (findings P12-1 to P12-9, each with its fix and covering test or run), the
  framer pins, repeaters and fences placed by query
  (flow/cranefly_fec/framer.tcl), the framer runs routed on straight M6
  guides, and the top's floorplan check in CI, which fails on a damaged
  floorplan in every item, the supply rails' feed among them.
- The revision's goals: die 63,997 um2 (goal 64,400), power 117.4 mW (goal
  below 117.7), framer group 8.78 mW (goal below 9.50), setup +22.9 ps
  (goal +15), hold +7.3 ps (goal +5), all 513 framer pairs at equal layer
  and height, flat timing passing (run 030; run 028: 117.2 mW, 8.79 mW,
  +21.4 ps, +6.4 ps). The spine carries 315.5 mm of wire
  against 420.4 mm and 3,891 flow repeaters against 5,857, the framer bus
  251.1 mm against 206.1 mm, and the detailed router took 3,701 s against
  4,964 s from 8,621 violations (run 028 against run 021).
- Run 024's five faults, each with a fix in the flow (run 026): the spine's
  outer VDD rails had no via to the M5 straps, two scan-input hold paths,
  nine slew pins after the global route's timing repair, a port leaf fed
  from the H-tree's first level (150.7 ps of port skew) and 94.1 ps of clock
  slew on two lone gated registers.
- The outline at the specification's 52%: the routed tile stands at 51.8%.
- `make signoff` from a clean clone (run 027, 3 h 34 min), again for the
  ECO margins (run 028, 38 min), for release 1.3 on stages that its clone
  had built (run 030, 41 min), and for release 1.3 in one pass from an empty
  build with no variable set (run 031, 4 h 1 min), with `make handoff` on
  each build: both hand-off sets built, read back and listed in their
  manifests. Run 031 reproduced run 030's layouts byte for byte (GDS and
  SPEF but for their date records).
- The project's scripts on run 030's layouts: scan shift through all 72
  chains, four-state reset simulation, SLVT share, register files,
  utilization, channels, flat timing and the crossing reset sweep pass,
  each failing on its bad case.
- The ECO route step (runs 018 and 019) and the threshold-swap ECO, which
  took the top's hold from -2.8 to +6.2 ps in its own view by 131 swaps in
  run 028 and from +0.9 to +4.0 ps by 132 swaps, 99 of them for hold, in
  run 030.
- Supply pins in the Liberty views of both levels, checked by the hand-off
  read-back.
- The top's port skew and clock slew (runs 029 and 030): scan chain ends
  chosen near the mean arrival before the port leaves are balanced, gated
  leaves split by position, late port leaves fed where the port registers'
  offsets fall, 60 ps of hold margin on the memories until routing, and a
  clock report at the tree stage and at the global route that stops the
  run before the detailed route (`make top-clock-tree`, `make
  top-clock-grt`; `make top-clock-report-bad` shows it failing on limits of
  1 ps). Sign-off reads 38.2 ps of port skew at SS and 44.3 ps of clock
  slew at TT (release 1.2: 69.6 and 61.1 ps).
- CI in lanes sized from the machine's cores: 29 passed, 10 min 45 s on a
  clean clone of commit b7a3c52 (the later commits change the README
  only).

Open (the tile's mutants stand in signoff/pending with their figure, and
the other items are the flow's own figures and weaknesses):

- Tile mutants: 23 of 30 against a bar of 26 after four attempts, three
  with the bench and one with SBY miters (run 022). Under the interface's
  input rules no survivor gave a trace, mutant 13 has none within 99
  cycles, the other six none within the 26 cycles before the first output
  pair, and no proof closed within 3,600 s, so all seven are undecided.
  With free inputs four of them give traces (scan_en at 1, messages of
  -8, in_first in consecutive cycles). The top's `levels` check stays open
  while the tile is OPEN.
- The flow's first port-skew gate on the global route, 40 ps: release
  1.3's global route read 44.9 ps at SS on `u_output_streamer.upper_half`
  (sign-off: 38.2 ps against 50 ps). Five attempts at that register's feed
  are in run 029. The last two fed far leaves through a tap buffer at the
  feed net's driver, which met the tree stage with room, but the extra
  wires through the schedule's entry decoder, where every global route of
  this top overflows first, sent the router into detours there (setup
  -822 ps before repair) or stopped it with GRT-0183, and clock nets held
  to M5 to M7 at the global route gave 940 hold endpoints (attempt 13). The
  gate now stands at 48 ps, derived from the measured ratio of the global
  route's reading to sign-off's (specification, section 6), which
  foretells at most 42.7 ps at sign-off. A tree that passed 40 ps would
  need fixed guides for the clock nets before the signal route, or logic
  moved out of the entry decoder's area.
- Tile power (release 1.4's goal of at most 5.08 mW at TT, 10% below
  release 1.3's 5.6496 mW): the power table by unit and clock part is in
  run 032 (`make tile-power`). The first attempt, a tree of BUFx4 in
  clusters of 16 in place of BUFx12f, read 5.0946 mW at sign-off and
  missed the tile's port skew (54.4 ps against 50 ps) and its hold margin
  (+9.9 ps against +10 ps). Its insertion delay rose by 80 ps, which moved
  the top's tree 114 ps later with 58 more delay buffers (run 033). A BUFx6f
  tree in clusters of 30 keeps the latency within 8 ps and reads 5.19 mW at
  the tree stage and 5.38 mW against 5.82 mW at the global route (`make
  tile-power-scout`), about 5.22 mW at sign-off by that ratio. With its
  LVT logic of more than 200 ps of setup slack swapped to RVT, a scout read
  5.2061 mW at the global route (about 5.05 mW at sign-off by that ratio)
  with setup at +25.1 ps there. The flow keeps the BUFx12f tree, and
  release 1.4 is not built.
- The global route's design repair resizes the weak delay cells that hold
  repair put on the memories' input paths, and its hold repair then cannot
  close them (the decision store's write data, run 029). The memories'
  clock pins get 60 ps of hold margin until routing, and the global routes
  of runs 029 and 030 closed their hold.
- The ECO's resizer round stays off in the top's flow: in its trial (run
  018) sign-off found three M3 corner-spacing errors between new and kept
  wires, which the route step does not see, and one tile-capture hold path
  stood at +2.6 ps with no buffer on it, where the resizer had reported
  +8.0 ps.

The figures above come from run 030 (commit c9a7ccd, routed at commit
95bf2b1), which run 031 (commit 8a44463) reproduced byte for byte, and, for
the tile, from run 013 (commit 8c49d43), whose tile every later run rebuilt
byte for byte (GDS and SPEF but for their date records). Runs 032 and 033
(tile power) come from commits 288f9b7 and da10de2.
