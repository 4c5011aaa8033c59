# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed top level with the eight tiles as abstracts, run 009](runs/images/cranefly_fec_routed.png)

The design is **not signed off**. The check tile is routed to GDS and its
whole sign-off run prints SIGNOFF OPEN: 27 checks pass and `mutants` is open
(23 of 30 caught against a bar of 26, with the survivors in logic that no
legal input reaches). The top level is routed to GDS with a threshold-swap
ECO. Its whole sign-off run (run 010) passes routing, DRC and LVS and meets
setup in both modes, but hold at FF misses by 3.3 ps, and slew at seven
pins, clock slew and port skew are over their limits (see "Closed and
open"). The RTL is frozen.

## Targets and results

The figures below come from commits 868bc68 (tile, run 006), 374c65b (top,
run 009) and a97db0f (top, run 010) and the runs named in the last column (runs/runs.rst). Slack
is at the slow corner with 5% OCV and 30 ps uncertainty; hold is at the fast
corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | routed: WNS +113.0 ps, TNS 0 | runs 003 and 006, sign-off |
| Hold, tile | met at FF | +11.4 ps | runs 003 and 006, sign-off |
| Core clock, top | 1.0 GHz at SS | routed: WNS +1.5 ps, TNS 0, both modes | run 009, sign-off |
| Hold, top | met at FF | -3.3 ps at 3 endpoints, open | run 009, sign-off |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 26.1% (routed) | run 006, make check-regfile-final |
| SLVT share | at most 35% at each level | tile 0.4%, top 0.5% (routed) | runs 006 and 009, scripts/vt_share.tcl |
| Tile utilization | 52% | 49.4% routed | run 006 |
| Channels between tiles | at most 12 um | 11.88 um | run 009, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.21%; top 1.45% VDD, 1.07% VSS (estimate) | runs 006 and 009, sign-off |
| DRC, LVS | clean | tile clean; top clean (DRC on the 156 windows drawn) | runs 006 and 010, sign-off |
| Coverage | 90% of lines and branches | tile 100%, top 100% | CI, make tile-bench and top-bench |
| Tile cells | planned 26,000, corrected to 14,200 | 14,206 | run 001 |

The memories have a typical-only Liberty view, so every figure on a path to or
from a memory is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model and table checks, both benches with coverage, mutants, the tile flow to placement with its checks, early sign-off and the project scripts, in parallel lanes (12 to 20 minutes) |
| `make vectors` | Regenerates the section table, its ROM and the test vectors from the reference model |
| `make bench` | Runs both testbenches through the sign-off command |
| `make tile-views` | Builds the tile to GDS and writes its hand-off views (build/check_tile/views) |
| `make top-views` | Builds the top to GDS against the tile's views and writes its hand-off views |
| `make signoff` | Rebuilds every level from its sources, runs the sign-off command on the tile (beside the top's flow) and then on the top (beside the top's views and the project's scripts on the final layouts), and counts the verdicts |

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `.ci/run` checks for them and installs the few Debian packages it uses.
Stages rerun when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, design review table |
| rtl/ | SystemVerilog: tile, top, wrappers, memory models |
| model/ | Reference model, section table generator and check, vector writer |
| tb/ | Tile and top testbenches |
| tests/cases/ | Vectors and bad inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | Tcl and make rules for each level |
| scripts/ | The project's own checks of what the sign-off command does not measure |
| signoff/ | Sign-off configurations, locked limits, open items |
| runs/ | Run table and records |

## Closed and open

Closed at the commit above:

- The specification, interface and design review table, the reference model
  with its tests, the section table and its check, and the RTL of both levels,
  frozen since commit 7efbc26.
- Both testbenches against the model, with coverage at 100% of lines and
  branches at both levels in CI, and the top's mutants (28 of 30, 19 of 20).
- The tile from RTL to GDS with its hand-off views, rebuilt byte for byte
  from placement in run 006, and its whole sign-off run (SIGNOFF OPEN, only
  `mutants` open).
- The top from RTL to GDS (run 009): scan stitching (chains 64 to 71), clock
  tree with 70 register leaves, routing clean after 9 iterations, and a
  threshold-swap ECO on the routed database for setup, slew and hold. Setup
  is met in both modes; IR drop is 1.45% on VDD against 1.6% (an estimate,
  since the memories and the tile give their power by Liberty alone).
- The top's hand-off views (LEF, Liberty and SPEF at three corners, SDC,
  netlist, GDS) for run 009's database.
- CI in parallel lanes (11 min 30 s on commit c077518): model, vectors, benches with coverage, mutants, the tile flow to
  placement with its floorplan and constraint checks, early sign-off of the
  placed tile and of the top's netlist, and the project scripts with their
  bad cases.
- The project's scripts on the final layouts of both levels: scan shift
  through all 72 chains (19,598 flip-flops), four-state reset simulation,
  SLVT share (tile 0.4%, top 0.5%), register-file share (26.1%),
  utilization (49.4%) and channels (11.88 um) pass. Each fails on its bad
  case.

Open (each with its figure in signoff/pending):

- The top's sign-off run of run 010 (run 009's routed database, finished
  with the ECO of commit 4bc5655) fails hold at FF by 3.3 ps (3 endpoints),
  slew at 7 pins (worst 0.357 ns against 0.32 ns), port skew (98 ps against
  50 ps at 4 port registers) and clock slew at TT (133.5 ps against 60 ps at
  8 pins). Routing, DRC and LVS pass; run 009 had failed them because its
  ECO extracted parasitics in the finishing session and so dropped the
  router's patches.
- Flat timing misses hold at FF by 3.7 ps on a path out of a tile into the
  write-back; setup is met (+2.0 ps).
- Tile mutants catch 23 of 30 against a bar of 26 (signoff/pending gives the
  survivors and why no legal input reaches them).
- Hold repair adds 1,983 buffers on the tile's scan hops and 4,884 at the
  top; ordering the chains by clock branch was not tried.
- Detailed routing takes 86 minutes for the tile on 4 threads and 1 h 43 min
  for the top on 8.
- `make signoff` has run stage by stage, not yet in one piece from a clean
  checkout.
