# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed top of run 014, each tile's cells drawn in from its own layout](runs/images/014_cranefly_fec_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The
check tile of run 013 (commit 8c49d43) prints SIGNOFF OPEN with 26 checks
passed and only `mutants` open (23 of 30 against a bar of 26; the seven
survivors change nothing that a legal input reaches, and three further
bench attempts caught none). The top of run 014 (commit 70e2ac7), built on
that tile, passes routing, DRC, LVS, IR drop, slew and capacitance, clock
slew, the benches, coverage, mutants and gate-level simulation; its whole
sign-off run missed setup by 18.8 ps at one endpoint, hold by 3.5 ps at FF,
and port skew (61 ps against 50 ps at 5 port registers). The ECO of commit
c05e769 then met setup and hold at every corner on the same routed database
(run 014b), whose whole sign-off run printed SIGNOFF OPEN with 27 checks passed. Port skew at the
framer's second-stage valid flop stays open, and so does the top's `levels`
check while the tile is OPEN. The RTL is frozen (commit 7efbc26).

## Targets and results

The figures below come from run 013 (tile, commit 8c49d43), run 014 (top,
commit 70e2ac7) and run 014b (top, the ECO of commit c05e769 on run 014's
routed database), from the sign-off command unless another source is named.
Slack is at the slow corner with 5% OCV and 30 ps uncertainty; hold is at
the fast corner. runs/runs.rst lists every run.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | WNS +78.7 ps, TNS 0 | 013 |
| Hold, tile | met at FF | +12.5 ps | 013 |
| Core clock, top | 1.0 GHz at SS | WNS +11.4 ps, both modes (run 014: -18.8 ps at 1 endpoint) | 014b |
| Hold, top | met at FF | +1.0 ps at FF, +6.5 ps at TT, +15.0 ps at SS (run 014: -3.5 ps) | 014b |
| Port skew, top | at most 50 ps | 61.0 ps at 5 of 1,115 port registers, open | 014, 014b |
| Clock slew, top | at most 60 ps at TT | 40.8 ps | 014 |
| Slew and capacitance | within Liberty limits | met at both levels | 013, 014b |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 27.6% (message file 6.0%, metric file 21.6%) | 013, make regfile-report |
| Register-file slack per port | reported at SS | worst +170.0 ps (backward branch read); table in the specification, section 3.4 | 013, make regfile-report |
| SLVT share | at most 35% at each level | tile 0.5%, top 0.5% | 013 and 014, scripts/vt_share.tcl |
| Tile utilization | 52% | 51.8% routed | 013, scripts/utilization.tcl |
| Tile die area | at most 4,800 um2 | 4,516 um2 (75.01 x 60.21 um) | 013 |
| Top die area | at most 71,000 um2 | 67,792 um2 (347.76 x 194.94 um) | 014 |
| Channels between tiles | at most 12 um | 11.874 to 11.922 um | 014, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.31%; top 1.25% VDD, 1.36% VSS (estimate) | 013 and 014 |
| Power at TT | reported | tile 5.65 mW, top 117.7 mW (estimate) | 013 and 014 |
| DRC, LVS | clean | clean at both levels | 013 and 014 |
| Coverage | 90% of lines and branches | tile 100%, top 100% | 013 and 014 |
| Tile cells | planned 26,000, corrected to 14,200 | 14,206 synthesized, 14,185 routed | 001, 013 |

The memories have a typical-only Liberty view, so every figure on a path to or
from a memory, and the IR and power figures, are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model and table checks, both benches with coverage, mutants, the tile flow to placement with its checks, early sign-off and the project scripts, in parallel lanes sized from the machine's cores (13 to 16 minutes on 15 cores) |
| `make vectors` | Regenerates the section table, its ROM and the test vectors from the reference model |
| `make bench` | Runs both testbenches through the sign-off command |
| `make tile-views` | Builds the tile to GDS and writes its views (build/check_tile/views) |
| `make top-views` | Builds the top to GDS against the tile's views and writes its views |
| `make handoff` | Builds both levels' views and writes the checked hand-off sets with their manifests (build/handoff) |
| `make regfile-report` | Writes the register files' area share and slack per port of a final tile (build/reports/regfile.rst) |
| `make top-picture` | Draws the routed top with each tile's cells (build/cranefly_fec/cranefly_fec_routed.png) |
| `make check-crossing-reset` | Sweeps each receiver reset of both clock crossings over their traffic in a unit bench at three hclk periods and ten phases; it fails on the frozen RTL (listed in signoff/pending) |
| `make check-crossing-reset-eco` | Applies eco/crossing_reset.patch to a copy of the RTL and runs the same sweep on it |
| `make signoff` | Rebuilds every level from its sources, runs the sign-off command on the tile (beside the top's flow) and then on the top (beside the top's views and the project's scripts on the final layouts), and counts the verdicts |

`make handoff` writes into build/handoff/check_tile/ and
build/handoff/cranefly_fec/ the final GDS (the top's with the tile's layout
merged in), the abstract LEF, Liberty and SPEF at SS, TT and FF, the final
netlist and the SDC of the functional and shift modes. Beside them,
manifest.txt gives each file's kind, corner or mode, size and SHA-256
checksum and the commit. Before the manifest is written, the netlist, LEF and
Liberty of each level are read back in OpenSTA and OpenROAD at every corner
and their ports compared, and the top's GDS is checked to contain the
tile's, so a set without a manifest has failed. `make handoff-steps` does the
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
| doc/ | Specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog: tile, top, wrappers, memory models |
| model/ | Reference model, section table generator and check, vector writer |
| tb/ | Tile and top testbenches, and the crossing reset bench |
| tests/cases/ | Vectors and bad inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | Tcl and make rules for each level |
| scripts/ | The project's own checks of what the sign-off command does not measure |
| eco/ | RTL changes proposed as ECOs, with the make rules that try them on a copy |
| signoff/ | Sign-off configurations, locked limits, open items |
| runs/ | Run table and records |

## Closed and open

Closed, by runs 013 and 014 unless another run is named:

- The specification, interface and design review table, the reference model
  with its tests, the section table and its check, and the RTL of both levels,
  frozen since commit 7efbc26.
- Both testbenches against the model, with coverage at 100% of lines and
  branches at both levels. The tile bench checks its pins in every cycle that
  the interface fixes, through resets of 1 to 5 cycles at every offset of a
  constraint, and adds 256 model vectors chosen for trellis corner coverage.
  The top bench covers each reset alone and both together at minimum length,
  from a random start and in mid-traffic, an access on every port in the
  first cycle after each reset, and each reset swept over the ITERATIONS and
  status transfers at hclk periods of 4.0, 4.3 and 3.7 ns.
- The outline at the specification's 52%: the tile's core is sized from the
  measured growth to routing (3.5%), the routed tile stands at 51.8%, and
  both dies meet their area goals. scripts/utilization.tcl holds the routed
  tile to 51% to 53% and fails on a sparse case.
- Scan chains cut again by clock leaf after the tree at both levels: hold
  buffers fell from 1,983 to 247 in the tile; at the top, where they sat
  mostly on the framer inputs, hold cells fell from 6,286 to 1,813 with
  the platform's delay cells freed for that repair.
- The top's margins by class of path, sized from a correlation of the global
  route's estimate with the extracted wires (the gap sat in the schedule's
  entry decoder alone), slew and capacitance margins, the framer's first-stage
  inverters fenced with their flops, and its valid flop hung at the leaves'
  arrival: slew, capacitance and clock slew now pass at the top, and with
  the ECO's setup margin and constraints read again on the extracted wires,
  setup and hold pass too (run 014b).
- The tile's whole sign-off run (SIGNOFF OPEN, only `mutants` open) and the
  top's whole sign-off run, which passes routing, DRC, LVS, IR drop, bench,
  coverage, mutants and gate-level simulation.
- The project's scripts on the final layouts of both levels: scan shift
  through all 72 chains (19,598 flip-flops), four-state reset simulation,
  SLVT share, register files, utilization and channels pass, each failing on
  its bad case.
- The hand-off target with its read-back check (tried on run 011's build),
  the integration notes and the register-file report per port.
- CI in lanes sized from the machine's cores: 22 passed, 15 min 56 s on a
  clean clone of commit 906c4b2, with a sign-off run beside it.

Open (each with its figure in signoff/pending):

- Port skew at the top: 61.0 ps against 50 ps at 5 port registers, worst
  the framer's second-stage valid flop. It needs the treatment that its
  first-stage twin got, and so a new clock tree and route.
- The top's `levels` check, while the tile is OPEN on its mutants.
- Tile mutants: 23 of 30 against a bar of 26 after three further bench
  attempts; the survivors change logic that no legal input reaches.
- Flat timing: setup -19.8 ps on the decoder path that run 014b then met,
  hold -20.5 ps on a port path whose budget the script counts from a mean
  over the tiles' registers too, and -6.8 ps into a tile.
- `make signoff` has not run from a clean checkout of the current commit;
  its layouts would be run 014b's. Release 1.0 waits for that run.
- `make handoff` has run only as `handoff-steps` on run 011's build.
- The ECO's incremental-route step stays off: in each trial the router
  walked the whole die in every pass (about 45 minutes on 4 threads,
  20 GB) and stopped on a pin beside the edit; the retry on that pin's net
  fired once and was stopped for memory.
- Found by reasoning and a scratch probe, not by a failing run: a receiver
  reset of either clock crossing can take a request that its sender counts
  as answered while the sender reloads its data, so a copy may mix two
  snapshots, and the specification's reliance on the 4:1 clock ratio there
  contradicts hclk being asynchronous; after a core reset longer than 18 to
  25 cycles the status registers stay older than the 64 cycles that the
  interface gives. Both need an RTL change, made as an ECO.
- The framer bus is 205 mm of the 447 mm of wire in the spine (run 011), with
  about 1,700 repair buffers; running it over the tile rows on M6 with
  repeaters in the channels is proposed and not tried.

The figures above come from commits 8c49d43, 70e2ac7 and c05e769. The later
commits change records and documents, and commit 6ee56fd moves the scan
scripts' shared rules into one file; in scratch sessions on runs 013 and 014
it gives the same chains, but no flow has run through it.
