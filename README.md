# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed check tile, coloured by module](runs/images/check_tile_routed.png)

The design is **not signed off**. The check tile is routed to GDS, and its
whole sign-off run passes 26 checks. That run printed SIGNOFF FAIL only on
`record`, because it wrote the first row of runs/signoff.csv, and `mutants` is
open (23 of 30 caught, bar 26); a whole run has not been repeated since. The top level is
synthesized and placed at full size; its clock tree, routing, GDS and sign-off
run are the next stage of work (see "Closed and open").

## Targets and results

The figures below come from commit 061fd9d and the runs named in the last
column (runs/runs.rst). Slack is at the slow corner with 5% OCV and 30 ps
uncertainty; hold is at the fast corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | routed: WNS +113.0 ps, TNS 0 | run 003, sign-off |
| Hold, tile | met at FF | +11.4 ps | run 003, sign-off |
| Core clock, top | 1.0 GHz at SS | placed, ideal clocks: WNS +98.8 ps, TNS 0 | run 004 |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 29.4% (placed) | run 002, scripts/regfile_report.tcl |
| SLVT share | at most 35% at each level | tile 0.4%, top 0.02% | runs 003 and 004 |
| Tile utilization | 52% | 49.4% routed | run 003 |
| Channels between tiles | at most 12 um | 11.88 um | run 004, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.21%; top not yet run | run 003 |
| DRC, LVS | clean | tile clean; top not yet run | run 003 |
| Tile cells | planned 26,000, corrected to 14,200 | 14,206 | run 001 |

The memories have a typical-only Liberty view, so every figure on a path to or
from a memory is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model and table checks, both benches, mutants, the tile flow to placement with its checks, early sign-off and the project scripts |
| `make vectors` | Regenerates the section table, its ROM and the test vectors from the reference model |
| `make bench` | Runs both testbenches through the sign-off command |
| `make tile-place` | Synthesizes, floorplans and places the tile (build/) |
| `make top-place` | Synthesizes, floorplans and places the top level |
| `make signoff` | Rebuilds every level and runs the sign-off command (not yet complete) |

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

Closed at the commit above: the specification and interface, the reference
model with its tests, the section table and its check, the RTL of both levels,
both testbenches against the model with top-level mutants, the tile from RTL
to GDS with its hand-off views and a first whole sign-off run, the top level
through placement, and CI through the tile's placement and the top's early
sign-off.

Open:

- Tile mutants catch 23 of 30 against a bar of 26 (signoff/pending lists the
  survivors and why no short test reaches them).
- The top's scan stitching (chains 64 to 71), clock tree, routing, GDS, IR drop
  and sign-off run.
- Coverage in CI, scan shift simulation through all 72 chains, flat timing
  across the hierarchy, and RTL freeze.
- Detailed routing of the tile takes 76 minutes on 4 threads, and hold repair
  adds 1,983 buffers on scan-in paths.
