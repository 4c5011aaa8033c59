# Cranefly-FEC

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 at 1.0 GHz. Eight check tiles decode
shortened (12,8) Hamming constraints max-log-MAP on a 16-state syndrome
trellis, in lockstep, fed by a top level that holds eight SRAMs, the feeders,
the write-back, a syndrome check of the output word, two 32-bit streams, a
512-bit framer pipeline and AHB-Lite registers on a fabric clock. The tile is
hardened once and placed eight times.

![Routed top level with the eight tiles as abstracts, runs 009 to 011](runs/images/cranefly_fec_routed.png)

The design is **not signed off**. `make signoff` has run in one piece from
a clean checkout of commit a97db0f (run 011, 4 h 30 min): it rebuilt both
levels to GDS, repeating the earlier layouts exactly, and ran the sign-off
command and the project's scripts. The check tile prints SIGNOFF OPEN, with
only `mutants` open (23 of 30 caught against a bar of 26, the survivors in
logic that no legal input reaches). The top passes routing, DRC and LVS and
meets setup in both modes, but hold at FF misses by 3.3 ps, and slew at
seven pins, clock slew and port skew are over their limits (see "Closed and
open"). The RTL is frozen.

## Targets and results

The figures below come from commit a97db0f (run 011, `make signoff` from a
clean checkout, whose layouts equal those of runs 006 and 010) unless the
last column names another run (runs/runs.rst) (runs/runs.rst). Slack
is at the slow corner with 5% OCV and 30 ps uncertainty; hold is at the fast
corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS | routed: WNS +113.0 ps, TNS 0 | run 011, sign-off |
| Hold, tile | met at FF | +11.4 ps | run 011, sign-off |
| Core clock, top | 1.0 GHz at SS | routed: WNS +1.5 ps, TNS 0, both modes | run 011, sign-off |
| Hold, top | met at FF | -3.3 ps at 3 endpoints, open | run 011, sign-off |
| Tile latency | at most 20 cycles | 20 | tile bench, FIGURE tile_latency |
| Frame rate, four iterations | at most 3,200 cycles | 3,072 | top bench, FIGURE frame_cycles |
| Framer bus latency | exactly 2 cycles | 2 | top bench, FIGURE framer_latency |
| Register files | at most 40% of tile cell area | 26.1% (routed) | run 011, make check-regfile-final |
| SLVT share | at most 35% at each level | tile 0.4%, top 0.5% (routed) | run 011, scripts/vt_share.tcl |
| Tile utilization | 52% | 49.4% routed | run 011 |
| Channels between tiles | at most 12 um | 11.88 um | run 011, scripts/channels.tcl |
| Static IR drop | 0.4% tile, 1.6% top | tile 0.21%; top 1.45% VDD, 1.07% VSS (estimate) | run 011, sign-off |
| DRC, LVS | clean | tile clean; top clean (DRC on the 156 windows drawn) | runs 010 and 011, sign-off |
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

Closed at commit a97db0f, by run 011 unless another run is named:

- The specification, interface and design review table, the reference model
  with its tests, the section table and its check, and the RTL of both levels,
  frozen since commit 7efbc26.
- Both testbenches against the model, with coverage at 100% of lines and
  branches at both levels in CI, and the top's mutants (28 of 30, 19 of 20).
- `make signoff` in one piece from a clean checkout (4 h 30 min): both
  levels from RTL to GDS and hand-off views, the sign-off command on each,
  and the project's scripts. The tile came out byte for byte as in run 006
  (GDS and SPEF apart from their dates), the top as in run 010.
- The tile's whole sign-off run: SIGNOFF OPEN, only `mutants` open.
- The top from RTL to GDS: scan stitching (chains 64 to 71), clock tree with
  70 register leaves, routing clean after 9 passes, and a threshold-swap ECO
  on the routed database for setup, slew and hold. Routing, DRC and LVS pass
  and setup is met in both modes; IR drop is 1.45% on VDD against 1.6% (an
  estimate, since the memories give their power by Liberty alone).
- The top's hand-off views (LEF, Liberty and SPEF at three corners, SDC,
  netlist, GDS).
- CI in parallel lanes (12 min 32 s on commit 7cda2a3): model, vectors,
  benches with coverage, mutants, the tile flow to placement with its
  floorplan and constraint checks, early sign-off of the placed tile and of
  the top's netlist, and the project scripts with their bad cases.
- The project's scripts on the final layouts of both levels: scan shift
  through all 72 chains (19,598 flip-flops), four-state reset simulation,
  SLVT share (tile 0.4%, top 0.5%), register-file share (26.1%),
  utilization (49.4%) and channels (11.88 um) pass. Each fails on its bad
  case.

Open (each with its figure in signoff/pending):

- The top fails hold at FF by 3.3 ps (3 endpoints), slew at 7 pins (worst
  0.357 ns against 0.32 ns), port skew (98 ps against 50 ps at 4 port
  registers) and clock slew at TT (133.5 ps against 60 ps at 8 pins). Its
  `levels` check stays open while the tile's own verdict is OPEN.
- The flow at the current commit gives each memory and each clock pin far
  from its driver a clock buffer of its own (commit 03fbc8b), and holds the
  registers that capture tile outputs to 10 ps more hold margin in the ECO
  (commit a8c4620). Its run 012 passed clock slew and cut port skew to
  66.5 ps at 2 registers, but the framer's valid flop is now late, and hold
  misses by 13.2 ps at FF (40 endpoints) and by 15.6 ps at SS; slew is over
  at 22 pins. Only slack, clocks and electrical were run on it. Run 011's
  database therefore stays the best one.
- The ECO's incremental-route step (buffers and larger drivers, only the
  touched nets routed again) stopped with DRT-1231 in its one trial; its
  retry on the named net is untried and the step is off.
- Flat timing misses hold at FF by 3.7 ps on a path out of a tile into the
  write-back; setup is met (+2.0 ps).
- Tile mutants catch 23 of 30 against a bar of 26 (signoff/pending gives the
  survivors and why no legal input reaches them).
- Hold repair adds 1,983 buffers on the tile's scan hops and 4,884 at the
  top; ordering the chains by clock branch was not tried.
- Detailed routing takes 82 minutes for the tile on 4 threads and 1 h 33 min
  for the top on 8.
