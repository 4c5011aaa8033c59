# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed check tile, coloured by module](runs/images/check_tile_routed.png)

The design is **not signed off**. The check tile is routed to GDS and its
whole sign-off run prints SIGNOFF OPEN: 27 checks pass and `mutants` is open
(23 of 30 caught against a bar of 26, with the survivors in logic that no
legal input reaches). The top level is stitched, clock-tree built and
globally routed at full size with timing met; its detailed routing, GDS and
sign-off run are open (see "Closed and open"). The RTL is frozen.

## Targets and results

The figures below come from commits 868bc68 (tile, run 006) and 12ed97c
(top, run 007) and the runs named in the last column (runs/runs.rst). Slack
is at the slow corner with 5% OCV and 30 ps uncertainty; hold is at the fast
corner. Top figures before detailed routing are the flow's estimates, not
sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | routed: WNS +113.0 ps, TNS 0 | runs 003 and 006, sign-off |
| Hold, tile | met at FF | +11.4 ps | runs 003 and 006, sign-off |
| Core clock, top | 1.0 GHz at SS | global route: WNS +2.4 ps, TNS 0 | run 007, flow estimate |
| Hold, top | met at FF | global route: -27.4 ps on scan hops, open | run 007, flow estimate |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 26.1% (routed) | run 006, make check-regfile-final |
| SLVT share | at most 35% at each level | tile 0.4% (routed), top 0.3% (global route) | runs 006 and 007, scripts/vt_share.tcl |
| Tile utilization | 52% | 49.4% routed | run 006 |
| Channels between tiles | at most 12 um | 11.88 um | run 007, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.21%; top not yet run | run 006 |
| DRC, LVS | clean | tile clean; top not yet run | run 006 |
| Coverage | 90% of lines and branches | tile 100%, top 100% | CI, make tile-bench and top-bench |
| Tile cells | planned 26,000, corrected to 14,200 | 14,206 | run 001 |

The memories have a typical-only Liberty view, so every figure on a path to or
from a memory is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model and table checks, both benches with coverage, mutants, the tile flow to placement with its checks, early sign-off and the project scripts, in parallel lanes (12 min 49 s on commit a7bcadd) |
| `make vectors` | Regenerates the section table, its ROM and the test vectors from the reference model |
| `make bench` | Runs both testbenches through the sign-off command |
| `make tile-views` | Builds the tile to GDS and writes its hand-off views (build/check_tile/views) |
| `make top-views` | Builds the top to GDS against the tile's views and writes its hand-off views |
| `make signoff` | Rebuilds every level from its sources, runs the sign-off command on the tile and then the top, and runs the project's scripts on the final layouts |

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
- The top through scan stitching (chains 64 to 71), clock tree and global
  routing with no overflow, in run 007.
- CI in parallel lanes (12 min 49 s on commit a7bcadd): model, vectors,
  benches with coverage, mutants, the tile flow to placement with its
  floorplan and constraint checks, early sign-off of the placed tile and of
  the top's netlist, and the project scripts with their bad cases.
- The project's scripts for the final layouts: scan shift simulation through
  all 72 chains, flat timing across the hierarchy, four-state reset simulation,
  SLVT share, register-file share and slack per port, utilization and channels.
  Each fails on its bad case; on the final layouts they have run for the tile
  only.

Open:

- The top's detailed routing (12 violations left after 16 iterations of run
  007 when this commit was made), GDS, hand-off views and whole sign-off run,
  and with them the top's IR drop, DRC and LVS, flat timing and the top's
  scan shift on its final netlist. The flow's hold estimate after global routing
  leaves -27.4 ps on scan hops, which an ECO stage on the routed database
  must take.
- Tile mutants catch 23 of 30 against a bar of 26 (signoff/pending gives the
  survivors and why no legal input reaches them).
- Hold repair adds 1,983 buffers on the tile's scan hops and 4,458 at the top,
  1,500 of them on the framer inputs; ordering the chains by clock branch was
  not tried.
- Detailed routing takes 86 minutes for the tile on 4 threads and over three
  hours for the top on 8.
- `make signoff` has run stage by stage, not yet in one piece from a clean
  checkout.
