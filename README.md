# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed top of run 017, each tile's cells drawn in from its own layout](runs/images/017_cranefly_fec_routed.png)

Release 1.0 is the design of commit 3299663, built by run 017: `make
signoff` from a clean clone with an empty build folder (its record says how
the clone was brought forward to that commit before the stages that the
commit changes), and `make handoff` on the same build (doc/release.rst). The design is **not signed off**,
because SIGNOFF PASS is the only verdict that signs a level off. The check
tile prints SIGNOFF OPEN with 26 checks passed and only `mutants` open (23
of 30 against a bar of 26; the seven survivors change nothing that a legal
input reaches, and three further bench attempts caught none). The top
prints SIGNOFF OPEN with 28 checks passed: setup, hold, port skew, clock
slew, slew and capacitance, routing, DRC, LVS and IR drop pass, and only
its `levels` check is open, since it waits for the tile's verdict. `make
signoff` counted 17 of its 18 targets passed (flow stages, both sign-off
runs, the views and the project's scripts). The one that fails, `make
check-crossing-reset`, shows that both clock crossings of the frozen RTL
break their data-register rule after a receiver reset. The RTL is frozen
(commit 7efbc26).

Release 1.1 mends that defect by an ECO on release 1.0's routed top (run
019): eco/crossing_reset.tcl replaces the D gate of each crossing's
acknowledge register by an inverter in the same place and routes the six
nets on the two gates again, with every other wire kept (run 018). Its own
sign-off configuration, signoff/cranefly_fec_eco.toml, judges it against the
patched RTL with a [frozen] table and prints SIGNOFF OPEN with 29 checks
passed and only `levels` open, as for release 1.0's top. It is not signed
off either. Its hand-off sets were written again at commit 491d2c6, with
VDD and VSS as supply pins in the Liberty views.

Both releases are built from commit 362c394, the last before revision
1.2 changed the top's RTL and floorplan: `git checkout 362c394`, then `make
signoff` (both levels, release 1.1's ECO and its sign-off), `make handoff`
(release 1.0's sets) and `make eco-crossing-reset-handoff` (release 1.1's).
A whole run of commit ea0029e rebuilt every layout of both releases byte for
byte (run 021).

Revision 1.2, on main, is a full-layer revision of the top with the tile
unchanged. The crossing change is in the top's RTL, with the receivers
waiting seven clk or three hclk cycles after their own reset, so `make
check-crossing-reset` and the four-state reset simulation pass, and the
ECO's patch, script and configuration have left main. The framer bus runs
over the tile rows on M6 with each input pin and its output pin at the same
height, the spine is 10.8 um lower and the die 5.6% smaller (specification,
section 7; review findings P12-1 to P12-9 in doc/design_review.rst). Run 023
judged the floorplan and three global routes, and run 024 took the final
RTL to GDS; neither is signed off, and no release 1.2 is made
yet (runs/023 and runs/024). The tile still has 23 of 30 mutants caught
against a bar of 26 after four attempts (run 022), so neither level can be
signed off.

## Targets and results

The figures below come from run 017 (tile and top) unless another run is
named. Its tile is byte for byte run 013's (commit 8c49d43), so tile
figures name run 013 too. Figures are the sign-off command's unless another
source is named. Slack is at the slow corner with 5% OCV and 30 ps
uncertainty, and hold at the fast corner. runs/runs.rst lists every run.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | WNS +78.7 ps, TNS 0 | 013, 017 |
| Hold, tile | met at FF | +12.5 ps | 013, 017 |
| Core clock, top | 1.0 GHz at SS | WNS +8.4 ps in the functional mode, +834.1 ps in the shift mode | 017 |
| Hold, top | met at FF | +5.1 ps at FF, +14.2 ps at TT, +24.0 ps at SS (run 016: -3.4 ps at FF) | 017 |
| Port skew, top | at most 50 ps | 34.8 ps at SS, 31.9 ps at TT, 30.3 ps at FF | 017 |
| Clock slew, top | at most 60 ps at TT | 41.8 ps | 017 |
| Slew and capacitance | within Liberty limits | met at both levels (worst 0.291 ns against 0.32 ns at the top) | 013, 017 |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 27.6% (message file 6.0%, metric file 21.6%) | 013, make regfile-report |
| Register-file slack per port | reported at SS | worst +170.0 ps (backward branch read); table in the specification, section 3.4 | 013, make regfile-report |
| SLVT share | at most 35% at each level | tile 0.5%, top 0.5% | 017, scripts/vt_share.tcl |
| Tile utilization | 52% | 51.8% routed | 017, scripts/utilization.tcl |
| Tile die area | at most 4,800 um2 | 4,516 um2 (75.01 x 60.21 um) | 013, 017 |
| Top die area | at most 71,000 um2 | 67,792 um2 (347.76 x 194.94 um) | 017 |
| Channels between tiles | at most 12 um | 11.874 to 11.922 um | 017, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.31%; top 1.25% VDD, 1.36% VSS (estimate) | 017 |
| Power at TT | reported | tile 5.65 mW, top 117.6 mW (estimate); run 021 gives 117.7 mW on the same layout, since the tile's view now names its supplies | 017, 021 |
| DRC, LVS | clean | clean at both levels | 017 |
| Coverage | 90% of lines and branches | tile 100%, top 100% | 017 |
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
| `make top-picture` | Draws the routed top with each tile's cells (build/cranefly_fec/cranefly_fec_routed.png) |
| `make check-crossing-reset` | Sweeps each receiver reset of both clock crossings over their traffic in a unit bench at three hclk periods and ten phases |
| `make spine-report` | Measures a routed top's framer wire length and repair buffers in the spine and the detailed router's first-iteration violations and time (outside CI) |
| `make top-check-floorplan` | Holds the top's floorplan to the framer pin, slot, repeater, spine, outline and fence rules (in CI on the floorplan built from CI's synthesis, with a damaged copy as its bad case) |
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

Closed, by run 017 unless another run is named:

- The specification, interface and design review table, the reference model
  with its tests, the section table and its check, and the RTL of both levels,
  frozen for releases 1.0 and 1.1 at commit 7efbc26. Revision 1.2 changes
  only the top's crossings (section 4.5 of the specification).
- Both testbenches against the model, with coverage at 100% of lines and
  branches at both levels. The tile bench checks its pins in every cycle that
  the interface fixes, through resets of 1 to 5 cycles at every offset of a
  constraint, and adds 256 model vectors chosen for trellis corner coverage.
  The top bench covers each reset alone and both together at minimum length,
  from a random start and in mid-traffic, an access on every port in the
  first cycle after each reset, and each reset swept over the ITERATIONS and
  status transfers at hclk periods of 4.0, 4.3 and 3.7 ns.
- The outline at the specification's 52%: the routed tile stands at 51.8%,
  and both dies meet their area goals. scripts/utilization.tcl holds the
  routed tile to 51% to 53% and fails on a sparse case.
- Timing at the top: setup +8.4 ps at SS and hold +5.1 ps at FF in both
  modes. Hold is repaired before routing with margins by class of path,
  and a port path through a net longer than 50 um now keeps the route margin
  (run 016's one miss, -3.4 ps on `scan_in[67]`, came through a 179 um net).
- Port skew (runs 015 to 017): a branch buffer of the register tree that
  lies more than 40 um from its leaves is moved to their centroid, and a leaf
  with a port register more than 30 ps late is fed from an earlier net. All
  1,116 port registers lie within 34.8 ps of the mean at SS (run 014: 61 ps).
- Scan chains cut again by clock leaf after the tree at both levels (tile
  hold buffers 1,983 to 247), the framer's first-stage inverters fenced with
  their flops, and the ECO's threshold swaps with the constraints read again
  on the extracted wires.
- `make signoff` from a clean clone (run 017, 4 h 29 min) and `make handoff`
  on its build: both hand-off sets built, read back and listed in their
  manifests at commit a1d66a5.
- `make signoff` from a clean clone of commit ea0029e with the crossing
  reset ECO inside (run 021, 4 h 54 min beside the miters of run 022): every layout the same byte for
  byte as run 017's, the same verdicts, 19 of its 20 targets passed (only
  `check-crossing-reset` fails, as listed).
- The project's scripts on run 017's layouts: scan shift through all 72
  chains (19,598 flip-flops), four-state reset simulation, SLVT share,
  register files, utilization, channels and flat timing (setup +7.3 ps,
  hold +5.1 ps, tile boundary +11.8 ps) pass, each failing on its bad case.
- The ECO route step (runs 018 and 019): the nets of an edit are routed in
  a session of their own in which every other net is special, its wire
  kept and, near the edit, copied as special wiring; a kept wire over a new
  pin is routed again with them on a second attempt. The router's first
  pass at the top fell from about 45 minutes to 41 s for the crossing ECO,
  and no other net's wire changes.
- The crossing reset ECO (run 019): equivalence with the patched RTL's own
  synthesis, bench, gate simulation, mutants, timing, routing, DRC, LVS and
  the frozen check pass, with 2 cells exchanged and 6 nets routed again, and
  the project's top-level scripts pass on its layout (`make
  eco-crossing-reset-scripts`); its hand-off sets are built and checked
  (manifests at commit 212329a, written again at commit 491d2c6 with the
  Liberty supply pins). This sequence is the last part of `make signoff`,
  and run 021 ran it inside a whole clean run.
- Supply pins in the Liberty views of both levels: VDD and VSS are pg_pin
  groups with a voltage_map at each corner, every signal pin names them as
  related pins, and the hand-off read-back checks them against the LEF and
  fails on a view that declares a supply as a signal pin.
- The message file's two read ports in place of the requirements' four
  (specification, section 3.3) reviewed as an architecture change, with
  findings R3-1 to R3-5 in doc/design_review.rst. The register-file report
  now counts the file's one write and two read ports.
- The top's power by unit at TT with the workload's activity (run 020, on
  release 1.1's database): the framer bus and its gated clock take
  9.50 mW of the 17.75 mW that the top's own cells draw, and the tiles and
  memories 85% of the 117.6 mW total (estimate).
- Revision 1.2's plan in the specification (section 7) with its review
  (findings P12-1 to P12-9, each with its fix and covering test or run), the
  framer pins, repeaters and fences placed by query (flow/cranefly_fec/
  framer.tcl), and the top's floorplan check in CI, which fails on a
  damaged floorplan in every item.
- The crossing change in the top's RTL (revision 1.2): the crossing reset
  sweep passes all 8,760 cases, the four-state reset simulation passes with
  both resets together at minimum length, and the top bench passes.
- CI in lanes sized from the machine's cores: 25 passed, 18 min 9 s on a
  clean clone of commit 13aab49 (the later commits change documents and
  run records only).

Open (the first stands in signoff/pending with its figure):

- Tile mutants: 23 of 30 against a bar of 26 after four attempts, three
  with the bench and one with SBY miters (run 022). Under the interface's
  input rules no survivor gave a trace, mutant 13 has none within 99
  cycles, the other six none within the 26 cycles before the first output
  pair, and no proof closed within 3,600 s, so all seven are undecided.
  With free inputs four of them give traces (scan_en at 1, messages of
  -8, in_first in consecutive cycles). The top's `levels` check stays open
  while the tile is OPEN.
- The clock crossings after a receiver reset: the sweep fails on the RTL
  of releases 1.0 and 1.1 (497 of 8,760 cases), and release 1.1 carries
  the fix as an ECO. Revision 1.2's RTL passes every case (`make
  check-crossing-reset`, in CI), and its row has left signoff/pending.
- The ECO's resizer round stays off in the top's flow: in its trial (run
  018) its 26 hold buffers were placed and routed and sign-off's hold at
  FF rose to +7.9 ps, but its routing check found three M3 corner-spacing
  errors between new and kept wires, which the route step does not see,
  and in the ECO's own view one tile-capture hold path stood at +2.6 ps
  with no buffer on it, where the resizer had reported +8.0 ps.
- Revision 1.2 (framer bus over the tile rows, lower spine, chained framer
  pins): planned, reviewed and its floorplan built and checked. The global
  router models M6 over a tile at about four tracks a gcell row, so the
  framer runs are routed on guides that the flow writes (run 023). Run 024
  took the final RTL to GDS, routed with no violation, on a die of 63,997 um2 (goal at
  most 64,400 um2): the spine carries 315 mm of wire against 420 mm and
  4,113 repair buffers against 5,857, while the bus is 252 mm against 206
  mm. Sign-off's slack check passes, with setup +25.2 ps at SS (goal +15
  ps, release 1.1 +8.4 ps) and hold +0.2 ps at FF on `scan_in[66]` (goal
  +5 ps, missed); its electrical check finds nine pins over the 0.32 ns
  slew limit (worst 0.364 ns), and the flow's own grid analysis
  reads a worst VDD drop of 1.94% where run 021's read 0.53%, on the top
  row of the spine's margin over the fourth LLR memory (runs/024). Sign-off, the other goals of
  signoff/cranefly_fec.toml (power, the framer group's power, setup and
  hold), `make power-groups`, the hand-off sets and the clean `make signoff`
  of release 1.2 are still to run. In release 1.1 the
  framer bus is 206 mm of the 420 mm of wire in the spine, with 3,208 of
  the 5,857 repair buffers there on framer nets (`make spine-report` on run
  021).

The figures above come from run 017: the tile of commit 141c289, whose
inputs equal those of commit 8c49d43 (run 013), and the top of commits
abecf6b and 3299663. Release 1.1's figures come from run 019 (commit
656b893 on run 017's build). Commit 3fa9804 changed the top's ECO script
only in the resizer round, which is off, and its ECO stage rebuilt run 017's
final database byte for byte (run 018). Run 021 (commit ea0029e) rebuilt
every layout of both releases byte for byte, and its figures are the same
except the top's power (runs/signoff.csv holds them).
