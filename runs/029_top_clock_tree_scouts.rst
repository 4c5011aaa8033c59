.. ============================================================================
.. 029_top_clock_tree_scouts.rst : scouts of the top's clock tree for 1.3
.. ============================================================================

=====================================
Run 029: Scouts of the Top Clock Tree
=====================================

1 Cause
=======

Release 1.2 (run 028) missed two clock items in sign-off. Its scan chains
were cut again by clock leaf after the tree step had balanced the port
leaves, and their new first flip-flops were never balanced: the feeder's
gated read-select flip-flops and a syndrome-check register stood 70, 69 and
59 ps after the mean at SS. The schedule's gated entry clock had a leaf
buffer 16 um west of the column of registers that it fed, which gave
61.1 ps of clock slew at TT.

The new clock report (``flow/cranefly_fec/clock_report.tcl``, one session a
corner) was run on run 027's own databases. It fails there on both items,
which was its first bad input. The tree stage's lines below come from its
placement estimate and the global route's lines from the global route's
wires:

::

  tree  port_skew  clk   slow       61.1 ps  mean  420.6 ps  1089 registers  latest  +61.1 ps u_syndrome_check.request_variable[3]$_DFFE_PP_
  tree  clock_slew  typical    44.5 ps  u_feeder.tile_message\[16\]$_DFF_P_/CLK on clknet_2_0_0_u_feeder.broadcast_clock
  tree    net  clknet_1_1__leaf_u_schedule.entry_clock         31.4 ps  u_schedule.entry\[9\]$_DFF_P_/CLK
  grt   port_skew  clk   slow       78.3 ps  mean  447.7 ps  1089 registers  latest  +78.3 ps u_feeder.read_memory[0]$_DFF_P_
  grt   port_skew  clk   typical    62.0 ps  mean  335.3 ps  1089 registers  latest  +62.0 ps u_feeder.read_memory[0]$_DFF_P_
  grt   clock_slew  typical    75.8 ps  u_schedule.entry\[22\]$_DFF_P_/CLK on clknet_1_1__leaf_u_schedule.entry_clock
  FAIL clock report typical: 3 port registers of clk more than 40 ps from the mean
  FAIL clock report typical: register clock-pin slew over 55 ps on 2 nets

The placement estimate reads the entry leaf at 31.4 ps, the global route at
75.8 ps and sign-off at 61.1 ps. The global route gave that leaf guides on
M1 to M3 only, although the clock layers are M4 to M7 (read from its
database), while the placement estimate takes clock wires on M5. So the
global route's estimate is the one that can gate the detailed route.

2 Scouts
========

Each scout ran the top's tree stage, and most ran its global route, on run
027's placement (copied with the tile's views into a build of its own),
while a clean checkout built the tile beside them. Attempts 6 to 10 ran
in that checkout, with the tile that it had built. They are listed below.

=====  ==========================================  ==========================================================
Scout  Change                                      Result
=====  ==========================================  ==========================================================
1      Chains cut before the port leaves are       Error FLW-0958: chain 64 holds only the framer's gated
       balanced, ends on ungated flip-flops        first-stage data flip-flops
       within 10 ps of the mean
2      Gated ends where no ungated one is near;    Tree: 52.7 ps at SS, 16 port registers over 40 ps. A leaf
       late leaves try four feeds, judged at       was fed over 74 um from a first-level net of the H-tree
       their own register                          and its wire delayed the leaves below it
3      Feeds judged by the sum of port-register    Tree: 39.4 / 34.4 / 31.8 ps (SS / TT / FF), slew 34.7 ps
       offsets beyond 25 ps; every gated leaf      at TT. Global route: hold repair stuck at -27.1 ps on
       grouped, groups fed from the net above the  read_memory[0]/SI, whose group hung 60 um from its feed
       leaf
4      Far groups fed from the net above that      Stopped at the tree stage: the output streamer's beat leaf
       arrives nearest the leaf                    stayed 45.7 ps late, no single feed lowering the sum
5      Far feeds through a buffer at the net's     Tree: 26.8 / 20.3 / 17.1 ps, slew 34.2 ps at TT, but a
       driver                                      group fed from the broadcast gate's own output read 328 ps
                                                   of slew at its buffer. Global route: hold repair stuck at
                                                   -58.4 ps on the decision store's wd_in[39]
6      First clean attempt, commit d9d5f47         Tree: 25.0 / 19.5 / 17.8 ps, slew 34.2 ps at TT. Global
                                                   route: 1,012 hold endpoints, repair stuck at -60.8 ps on
                                                   read_memory[0]/SI; stopped
7      Commit 3b5f094: groups fed from their own   Tree: 42.2 ps at SS on the output streamer's upper_half,
       leaf and only where a register lies beyond  whose leaf the first feed left 37.9 ps late; the tree
       30 um; release 1.2's feed choice            stage's limit stopped the run
8      Commit 840d598: three feeds judged by the   Tree: 28.1 / 22.2 / 19.6 ps, slew 34.8 ps at TT. Global
       sum of offsets beyond 30 ps; memory clock   route: 43.4 / 38.4 / 35.5 ps on upper_half, slew 74.2 ps
       pins 60 ps of hold margin until routing     at TT on the entry leaf that no register beyond 30 um had
                                                   put in a group; the gate stopped the run. Hold repair
                                                   reached -28.9 ps against the memories' 68 ps of
                                                   uncertainty, +31 ps against the clocks' own 8 ps
9      Commit f94d936: gated leaves spanning more  Tree: 29.3 / 23.0 / 20.3 ps, slew 34.9 ps at TT. Global
       than 50 um grouped too; far feeds must      route: 952 hold endpoints, repair stuck at -71.4 ps on a
       leave the leaf 0.3 ps a um early            scan hop into read_half after 1,103 buffers; stopped. The
                                                   allowance had put the upper-half leaf on a first-level net
                                                   over 74 um, the third long wire there
10     Commit d9e96b7: the span rule without the   Tree: 28.0 / 22.1 / 19.5 ps, slew 34.8 ps at TT. Global
       allowance                                   route: 44.9 / 39.4 / 36.0 ps, slew 50.1 ps at TT, hold
                                                   closed; the gate stopped the run on one register (section
                                                   4). Routed with the gate at 45 ps in run 030
11     Far feeds through a tap buffer beside the   Tree: 24.6 / 19.8 / 18.0 ps, slew 34.2 ps at TT. Global
       feed net's driver, one tap a leaf           route: 28 congestion iterations (attempt 10: 12), setup
                                                   -822 ps and 1,198 hold endpoints before repair, framer
                                                   first stage +117 ps at SS; stopped (section 5)
12     One tap a feed net, shared by the leaves    Tree: 24.2 / 18.7 / 16.3 ps, slew 34.8 ps at TT. Global
       moved to it                                 route: setup repaired to +80.9 ps, 181 hold endpoints,
                                                   then the router stopped with GRT-0183 (section 5)
13     Attempt 10's tree, clock nets given M5 to   Tree as attempt 10. Global route: 23 congestion iterations,
       M7 at the global route                      469.2 mm of wire (attempt 10: 441.1 mm), setup -204.8 ps
                                                   before repair, 940 hold endpoints, worst -146.5 ps on an
                                                   LLR memory's write data; stopped (section 5)
=====  ==========================================  ==========================================================

Scout 6's global route, read again without its repairs, showed how far the
two estimates part on long clock wires. Its port registers stood up to
71.5 ps from the mean at SS (the framer's first stage late, its second
early), where the tree stage had read 25.0 ps, and 772 hold endpoints were
negative, against 89 on run 027's tree read the same way. On the decision
store's clock, the buffer at the end of a 50 um branch wire read 110.5 ps
at FF on the global route against 57 ps on the placement. The global
route's design and setup repairs then resized the weak delay cells on the
store's write-data paths: one path read +0.7 ps on the global route's wires
and -78 ps when its hold repair began, and that repair inserted buffers for
hundreds of iterations without moving it. Run 027 passed only because its
tree stage had left that path with four delay cells, not three.

3 Fixes
=======

Attempt 8's global route reports, which the gate refused:

::

  port_skew  clk   slow       43.4 ps  mean  452.7 ps  1088 registers  latest  +43.4 ps u_output_streamer.upper_half$_SDFFE_PN0P_  earliest  -39.3 ps u_framer_pipeline.fbus_out_data[157]$_DFF_P_
  clock_slew  typical    74.2 ps  u_schedule.entry\[22\]$_DFF_P_/CLK on clknet_1_1__leaf_u_schedule.entry_clock, 2435 register clock pins
  FAIL clock report slow: 1 port registers of clk more than 40 ps from the mean
  FAIL clock report typical: register clock-pin slew over 55 ps on 1 nets

The flow at attempt 10 holds these fixes:

- Chain ends. After ``scan_order.tcl`` has cut the chains by leaf, and
  before the port leaves are balanced, ``scan_ends.tcl`` takes each chain's
  first and last flip-flop from the chain's own flip-flops within 10 ps of
  the mean at SS and FF. It prefers an ungated one, then the one nearest
  the chain's port, and falls back to a gated one where the chain has no
  other (chain 64, the framer's first stage). The tile's chains are
  untouched.
- Gated leaves. Where a register of a gated leaf lies more than 30 um from
  the leaf's buffer, the leaf's registers are grouped within 15 um of each
  group's centroid. The buffer moves to its largest group, and each other
  group gets its own buffer, fed from the leaf. A leaf whose buffer and
  registers span more than 50 um is grouped too, which takes the entry
  leaf (58 um, no register beyond 30 um). This replaces the lone-register
  rule, which took at most two.
- Late port leaves. Three feeds are tried. A move is kept only if it
  brings the register nearer the mean and lowers the sum of the port
  registers' offsets beyond 30 ps at SS and FF. A feed further than 30 um
  must leave the leaf 0.3 ps a um early, for the global route's slower
  reading of the wire (attempt 8: +21.7 ps on the placement, +43.4 ps on
  the global route over 71 um). A gated leaf is never re-fed. (Commit 791570a refused any move that left one port register
  further from the mean, which kept the output streamer's beat leaf 47.9 ps
  and the framer's output-valid leaf 45.9 ps late for 2 ps on another late
  leaf; that attempt was stopped after its tree stage.)
- Memory hold. The memories' clock pins get 60 ps more hold margin until
  routing. Their inputs keep more than 480 ps of setup slack.
- Clock report. The report runs at the tree stage (read only) and at the
  global route, where port registers beyond 40 ps of the mean at any corner,
  or register clock pins beyond 55 ps of slew at TT, stop the run before
  the detailed route. ``top-clock-report-bad`` runs it against limits of
  1 ps and must see both fail.

4 Result
========

Attempt 10 (commit d9e96b7) is the flow as it stands. Its tree stage and
global route reported:

::

  tree  port_skew  clk   slow       28.0 ps  mean  421.1 ps  1088 registers  latest  +28.0 ps u_frame_control.stream_finished[1]$_SDFFE_PP0P_
  tree  clock_slew  typical    34.8 ps  u_output_streamer.beat\[0\]$_SDFFE_PN0P_/CLK on clknet_leaf_28_clk_regs
  grt   port_skew  clk   slow       44.9 ps  mean  447.6 ps  1088 registers  latest  +44.9 ps u_output_streamer.upper_half$_SDFFE_PN0P_  earliest  -31.7 ps u_framer_pipeline.fbus_out_data[157]$_DFF_P_
  grt   port_skew  clk   typical    39.4 ps  mean  335.6 ps  1088 registers  latest  +39.4 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  grt   port_skew  clk   fast       36.0 ps  mean  274.1 ps  1088 registers  latest  +36.0 ps u_output_streamer.upper_half$_SDFFE_PN0P_
  grt   clock_slew  typical    50.1 ps  u_output_streamer.beat\[0\]$_SDFFE_PN0P_/CLK on clknet_leaf_28_clk_regs
  grt     net  clknet_1_1__leaf_u_schedule.entry_clock         26.8 ps  u_schedule.entry\[17\]$_DFF_P_/CLK
  FAIL clock report slow: 1 port registers of clk more than 40 ps from the mean

The figures against release 1.2 are listed below (ps). Attempt 10 was
routed afterwards in run 030, whose sign-off figures are in its record.

=====================================  ========================  ========================  ==========
Figure                                 Run 027/028               Attempt 10                Limit
=====================================  ========================  ========================  ==========
Port skew, tree stage, SS / TT / FF    61.1 / 51.3 / 46.3        28.0 / 22.1 / 19.5        --
Port skew, global route, SS / TT / FF  78.3 / 62.0 / 52.2        44.9 / 39.4 / 36.0        40
Port skew, sign-off, SS / TT           69.6 / 54.5               not routed                50
Clock slew at TT, tree stage           44.5                      34.8                      --
Clock slew at TT, global route         75.8 (entry leaf)         50.1 (entry leaf 26.8)    55
Clock slew at TT, sign-off             61.1                      not routed                60
Hold endpoints at the global route     205, worst -37.9          202, worst -42.5          --
Setup at the global route (estimate)   --                        +68.5                     --
=====================================  ========================  ========================  ==========

The clock slew now meets the flow's 55 ps at the global route, with the
entry leaf split into groups of 11, 3 and 1 registers and its buffer moved
to the largest. The port skew misses the flow's 40 ps at SS on one
register. The output streamer's upper-half leaf was 43.7 ps late on the
tree, is fed from a branch net 71 um away, and stands +21.6 ps from the
mean on the placement and +44.9 ps on the global route. Run 027's global
route read its port registers 8.7 ps later than sign-off did, so the leaf
would likely stand near 36 ps in sign-off, inside the limit of 50 ps but
not inside the flow's 40 ps. Neither the clock-tree figures nor the hold
repair's share against the ECO's swaps could be judged on a routed layout
in this run.

5 Taps at the Feed Net's Driver and Clock Layers
================================================

Attempts 11 and 12 came after attempt 10's global route and aim at the
upper-half leaf's cause. On attempt 10's global route the third-level net
that feeds that leaf carries 14 leaf buffers and the new 71 um wire, and its
far sinks read 208 ps of slew at SS against 108 ps on the placement, so the
leaf arrives 41 ps later at its buffer's input. A tap buffer beside the feed
net's driver gives the long wire a driver of its own and keeps its load off
the branch net. Both attempts met the tree stage's figures with room:

::

  tree  port_skew  clk   slow       24.2 ps  mean  419.5 ps  1088 registers  latest  +20.9 ps u_frame_control.stream_finished[1]$_SDFFE_PP0P_
  tree  clock_slew  typical    34.8 ps  u_output_streamer.beat\[0\]$_SDFFE_PN0P_/CLK on clknet_leaf_28_clk_regs
  [INFO FLW-0938] clknet_leaf_44_clk_regs, 43.7 ps late at u_output_streamer.upper_half$_SDFFE_PN0P_, now fed from clknet_1_1_0_clk_regs 74.25 um away through a tap and 0 buffers, +2.9 ps

Attempt 11 gave each moved leaf a tap of its own, so two leaves of one
first-level net had two wires west through the schedule's entry decoder,
where every global route of this top overflows first (about 250 gcells
after five iterations in attempts 10 and 11 alike). The router needed 28
congestion iterations in place of 12, with 7% more wire, and its detours
broke both timing and the tree. The same nets, from the same placement,
compare as follows (length of the global route's guides, um):

=====================================  ==========  ==========  ==========
Net                                    Pins        Attempt 10  Attempt 11
=====================================  ==========  ==========  ==========
delaynet_72_clk (framer first stage)   3           154.5       330.6
_07857_ (entry decoder)                11          114.6       369.9
_08447_ (entry decoder)                11          156.7       385.9
_10925_ (entry decoder)                2           55.3        287.3
=====================================  ==========  ==========  ==========

Before its repairs that global route read setup at -821.9 ps on
``u_schedule.entry[1]`` and hold at -103.4 ps on the framer outputs, and
the clock report put the framer's first stage +117.0 ps from the mean at
SS, all on the long wires above. The hold repair moved 1,198 endpoints by
a few ps an iteration, so the run was stopped. Attempt 12 shares one tap
among the leaves of a feed net, which gives back attempt 10's wires. Its
global route converged after 12 congestion iterations in 5 min 18 s, with
setup repaired to +80.9 ps and
181 hold endpoints (worst -39.5 ps on ``u_output_streamer.beat[0]``'s scan
input), and then the router stopped:

::

  [ERROR GRT-0183] Net _06899_: heap underflow during 3D maze routing.

The net is a four-pin net of the entry decoder (x = 106 to 135 um, y = 81
um), rerouted during the hold repair's first iteration in the same
congested area. The router is deterministic at a fixed thread count, so a
rerun would stop the same way, and the flow was left at attempt 10, whose
route followed in run 030. Both attempts point at the same cause: the
entry decoder's area is at the edge of the router's capacity, and any wire
added through it can turn into detours on the clock and decoder nets.

Attempt 13 kept attempt 10's tree and gave the clock nets M5 to M7 at the
global route (``set_routing_layers -clock M5-M7`` before it), so that no
clock wire would read slower than the tree stage's M5 estimate. The router
then needed 23 congestion iterations and 469.2 mm of wire, setup began its
repair at -204.8 ps on the entry decoder (repaired to +80.0 ps), and 940
hold endpoints were negative, the worst at -146.5 ps on
``u_llr_ram_2.u_macro/wd_in[8]``, so the run was stopped in its hold
repair. A likely cause, not isolated, is that each of the 2,451 clock
pins then needs a via stack from M5 through the same crowded rows. A next
attempt would give the clock
nets fixed guides of their own before the signal route, or move logic out
of the entry decoder's area at placement.

Not checked: scouts 3 and 5 were stopped before their global routes wrote a
database, so their global-route clock reports were not read. The cause of
attempt 9's hold endpoints was not isolated beyond the leaf moves that it
made. Attempt 11's clock report was read on its global route without the
repairs, and attempt 12's global route wrote no database. Attempts 11 to 13
are not on main: the flow stays at attempt 10.
