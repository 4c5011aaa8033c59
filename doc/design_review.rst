.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

=====================
Design Review Results
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding that held is listed below with its
failing case, its severity, the fix that the specification now carries and
the test or run that covers it. Findings DR-1 to DR-8 come from the first
review and R2-1 to R2-3 from a second reading of the plan. R3-1 to R3-5 come
from a review of the one architecture change made since, the message file's
two read ports in place of four (specification, section 3.3), by a reviewer
who had only the requirements, the specification and the tile's RTL and who
worked cycle-by-cycle cases through them. P12-1 to P12-9 come from a review
of top revision 1.2 (framer bus over the tile rows, lower spine, chained
framer pins; specification, section 7), by a reviewer who had only the
requirements and the changed sections, with the kit's technology data and
the tile's abstract, and who worked track, slew, delay and IR cases through
them before the first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A syndrome check on the tiles' own decisions can never fail, because
       each tile's decisions form its best local codeword. The output bit of
       a variable comes from its decision edge only, and its other
       constraint may have decided the opposite, so a broken output word
       would be reported as a codeword.
     - high
     - The syndrome check reads the decision store in section order after
       the final iteration and counts the constraints that the output word
       breaks (specification, section 4.3).
     - Top testbench run ``status``: frame 4 (21 failing constraints) and
       frame 5 (clean), output and status registers checked against the
       model.
   * - DR-2
     - Counting the input register, the tile's latency was 21 to 22 cycles
       against the limit of 20.
     - high
     - The timeline is counted at the pins, section 11 bypasses the message
       file into the backward branch-metric register, and the extrinsic
       pipeline has at most 7 stages (specification, section 3.2).
     - Tile testbench, every run: FIGURE tile_latency, measured as 20 and
       held to at most 20 by the sign-off goal bench_tile_latency.
   * - DR-3
     - With the framer's valid behind its own clock gate, a single beat
       leaves valid high in stage 1 and stage 2 repeats the beat every
       cycle.
     - high
     - Valid flip-flops are clocked every cycle and only the 512 data bits
       of each stage are gated, by the valid that the stage captures.
     - Top testbench run ``framer``: single, spaced and back-to-back beats,
       each out exactly once two cycles later, also while ``rst_n`` is
       pulsed; FIGURE framer_latency 2, held to exactly 2 by a sign-off goal.
   * - DR-4
     - A two-flop synchronizer on ``hresetn`` lets an AHB write in the first
       cycle after reset be lost with an OKAY response, and ``llr_ready``
       stays high for two cycles after the core entered reset.
     - high
     - ``hresetn`` is the fabric domain's synchronous reset, deasserted on
       hclk. ``llr_ready`` and ``dec_valid`` are gated by the synchronized
       core reset, and a clock gate in front of flops that must reset has
       the reset in its enable (interface, section 2.3).
     - Top testbench runs ``core_reset+first_access``,
       ``random_start+fabric_reset+crossing_resets`` (seeds 1 and 2) and
       ``both_resets+crossing_resets``. An LLR beat, a decision transfer
       and a CONTROL write come in the first cycle after each of five core
       resets, an LLR beat, a decision beat and an AHB transfer in the first
       cycle after fabric resets in mid-traffic, and an AHB transfer in the
       first cycle after every fabric reset of the sweeps. Each reset is
       applied alone and both together at their minimum lengths from a
       random start. The four-state reset simulation (make check-reset-x)
       covers this finding too.
   * - DR-5
     - Alternating VDD and VSS on one 50 um bump grid gives each rail half
       the feed density, and the drop at the top exceeds its share next to
       the LLR memories (12 mW in about 50 x 42 um).
     - high
     - Each rail has its own 50 um grid of sites fed over a 16 um pad area,
       M8 and M9 are widened over the memory columns, and the limit is
       shared as 0.4% in the tile and 1.6% at the top.
     - Sign-off ir check at both levels with the bump sources, which
       scripts/bump_sources.tcl writes from the floorplan's M9 straps: tile
       0.21% in run 006; the top's run is open.
   * - DR-6
     - A tile outline sized at exactly 52% for the estimated cells leaves no
       room for the 8 to 24% growth from scan netlist to routing, and one
       message-file slot (about 250 cells) cannot correct it.
     - medium
     - The tile core is derived from the first scan netlist's area plus 15%
       growth, and the specification corrects the planned size if the tile
       stays far from its estimate.
     - Run 001 (14,206 cells) and run 002 (43.9% placed); the utilization
       script on the routed tile, 49.4% in run 006.
   * - DR-7
     - A constraint group yields six decision bytes, which do not fill a
       64-bit word, and the decision memory has no write mask.
     - low
     - The packer collects eight bytes and writes whole words, 48 a frame.
     - Top testbench, every run: every decision beat compared with the
       model.
   * - DR-8
     - Section 11 of group g and section 0 of group g + 5 are 49 cycles
       apart; the question was whether a partner read can meet a pending
       write.
     - none
     - No fault: a group's writes end at most 11 + FEED_CYCLES + 20 +
       WRITE_CYCLES cycles after its first schedule cycle, and rule 1
       starts the partner's group at least 60 cycles earlier.
     - Table check (span 37 cycles against 60, from FEED_CYCLES 4 and
       WRITE_CYCLES 2); RTL assertion that no half-word is read while its
       write is pending, live in every top testbench run.
   * - R2-1
     - With a plain beat count, a core reset after 200 beats of a frame
       makes the writer take the remaining 184 beats and 200 of the next
       frame as one frame, and every later frame stays misaligned.
     - high
     - Every ``llr_last`` returns the count to 0, a buffer is handed over
       only when ``llr_last`` comes with the 384th beat, and short and
       overlong frames are discarded and counted (interface, section 3.1).
     - Top testbench run ``core_reset+first_access`` (a sender that
       finishes the frame alone, LLR_ERRORS 1, later frames correct) and
       run ``framing`` (short and overlong frames).
   * - R2-2
     - A fabric reset that returns the crossing's data register to its
       reset value while the core samples it can give the core an
       iteration count outside 1 to 8.
     - high
     - The crossing's data registers have no reset and change only while no
       request is outstanding; the request and acknowledge recover on
       their own, and the count is sent again after either reset
       (specification, section 4.5).
     - Top testbench runs ``random_start+fabric_reset+crossing_resets``
       (seeds 1 and 2): the fabric reset swept over 1 to 14 hclk cycles
       after a CONTROL write, the frame's count checked from its decisions
       against the model at every count. The same runs and
       ``both_resets+crossing_resets`` repeat this sweep over 1 to 4 hclk
       cycles with hclk at 4.0, 4.3 and 3.7 ns, moving hclk 0.3 ns against
       clk at each point. They also sweep the core reset over every other
       clk cycle of an ITERATIONS transfer (odd cycles at 4.0 and 3.7 ns,
       even ones at 4.3 ns), and either reset over a status transfer, where
       each read must hold a value of the core's counters from the last 64
       clk cycles.
   * - R2-3
     - An illegal-state boundary metric of -24 lets a forward and a backward
       metric sum span 48, which wraps the 6-bit modulo compare; twelve
       messages of +7 then give an extrinsic of -7 in place of +7 for
       section 0.
     - high
     - The boundary is 0 for state 0 and -15 for the others, so every
       compared sum lies within a window of 30 (specification, section
       3.1).
     - Model tests (make model-check) against exhaustive decoding over the
       256 codewords and on the -24 counterexample, where section 0 gives
       E = -17 in place of +14; the tile testbench's corner vectors.
   * - R3-1
     - Looked for: a decision or an extrinsic that takes the wrong a priori
       message now that the extrinsic units read the branch registers,
       for each pair j = 0 to 5 of both units, with back-to-back
       constraints, gaps of 1 to 8 cycles, a reset in every cycle of a
       constraint and a restart in the cycle after reset. None found: in
       cycle 19 + j the forward register holds section 6 + j and the
       backward register section 5 - j, and the units capture them before
       the next constraint's recursion starts in cycle 24.
     - none
     - No fault. The departure from the requirements' four read ports is
       stated in the specification with its reason.
     - Tile testbench runs ``workload``, ``gaps``, ``reset``, ``restart``
       and ``release``: every extrinsic and decision of every pair
       compared with the model.
   * - R3-2
     - MESSAGE_DEPTH is 4, set to bring the tile nearest the cell estimate,
       while depth 2 already works: a slot is read until cycle 23 of its
       constraint and written again from cycle 12D + 1, which is 25 at
       depth 2. Depth 1 fails, because backward section 0 is read in
       cycle 23 and overwritten at the end of cycle 13.
     - medium
     - None in the frozen RTL. The plan sets the depth within the accepted
       2 to 4 at the first synthesis, by size. The specification now gives
       the functional minimum and the file's share at depth 4 (6.0%).
     - Tile testbench run ``workload`` (back-to-back constraints reuse
       every slot) at depth 4; depths 2 and 3 are not built.
   * - R3-3
     - The register-file report listed two decision reads of the message
       file, whose paths run from the branch registers to the extrinsic
       units and pass through no message-file cell, so the report showed
       four read ports that the file does not have.
     - low
     - The report counts one write and two read ports of the message
       file; the two rows are gone from it and from section 3.4.
     - ``make regfile-report`` on run 013's final tile, and
       ``check-regfile`` in make signoff.
   * - R3-4
     - Section 3.3 called the four-port file the plan and did not say that
       the change departs from the requirements' wording.
     - low
     - Section 3.3 states the departure, what it leaves unchanged and the
       depth's functional minimum.
     - Review of the specification text only.
   * - R3-5
     - Section 3.2 said that constraint k is written into slot k mod D,
       while after a reset the first constraint takes slot 1, the slot
       after the reset value of the load pointer.
     - none
     - Wording changed to the next slot in turn. Nothing outside the tile
       sees the slot number.
     - Review of the specification text only.
   * - P12-1
     - With the first-stage inverter and the port buffers in 4.4 um margins
       beside the outer tile columns, each tile row needs 514 vertical jogs
       at each end, while only 208 to 226 free M7 tracks lie over a 16.2 um
       fence and 90 to 95 west of the tile's obstruction. At least 576 wires
       an end would run west to east in the spine, or about 420 M6 legs per
       row would crowd the band over the outer tile (86% of its free tracks).
     - high
     - No cells in the margins. The port buffers and the inverters stand in
       the fences, now 21.6 um wide (some 290 M7 tracks for a row's 257
       input jogs). The two repeaters of each bit stand in the channels
       beside the outer tile columns at the pin's height, so each end run's
       jog can take any M7 track over the outer column (about 1,000).
     - Run 023's global route: overflow, congestion map and the spine
       report's framer wire in the spine.
   * - P12-2
     - The output port's slack cannot exceed 300 ps as stated: the output
       jog is up to 66 um, not 1.5 um, and the slack is 470 - 1.05 (L + 190)
       ps at SS, with L the clock insertion delay at the east fence.
     - medium
     - Section 7.3 gives the jog lengths, the output path's 190 ps and the
       limit on L (about 250 ps), and takes the port slack from the routed
       layout's timing.
     - Sign-off port budgets at SS on the routed revision.
   * - P12-3
     - The spine keeps its logic and memories in 17% less height, so the
       bump sites over it serve 11 to 18% more current; scaled from
       release 1.1's estimate, VSS may reach 1.51 to 1.60% against its
       1.6% share.
     - medium
     - Section 7.5 states the risk and the remedy (a VSS strap pair over
       the spine's centre) if the sign-off drop is over the share.
     - Sign-off ir check on run 024 (an estimate, from the memories'
       typical view): VDD 1.21%, VSS 1.36%, within the share, so no strap
       pair was added. The flow's own grid analysis of run 024 read 1.94%
       on VDD where the spine's outer rails met no M5 strap and were fed
       from the channels, 39 um away. The tile grid's halo above and below
       the tiles is now 0.81 um, and the floorplan check's rails item holds
       every rail within 2.7 um of a via to the straps (run 026).
   * - P12-4
     - An M6 strap takes seven tracks, not five (a track within 0.232 um of
       its centre breaks the 0.072 um wide-wire spacing), so a tile row has
       about 785 free M6 tracks and the busiest spine cut is at 44%.
     - low
     - Figures corrected in sections 7.2 and 7.3. The slot count (18 of 21)
       was right.
     - Floorplan check: no framer pin within a strap's three slots.
   * - P12-5
     - The stage-to-stage path at SS is about 560 ps, not 300 ps (clock to
       QN of SDFHx1 is 175 ps, not 60 ps), and the second stage's clock-gate
       enable is its tightest endpoint.
     - low
     - Section 7.3 gives the path step by step, about 580 ps with the
       repeaters in the outer channels, and names the enable.
     - Sign-off setup at SS on the routed revision.
   * - P12-6
     - Section 7.3 put the first-stage inverter both beside its flip-flop
       and in the margin. In the margin, the flip-flop's QN would drive an
       88 um jog at 263 ps of slew, over the 256 ps to which repair works.
     - low
     - The inverter stands beside its flip-flop in the fence and is an INVx8.
     - Sign-off slew check on the routed revision.
   * - P12-7
     - With 6.05 um from the die edge to the tiles, the tiles of two
       abutted slices stand 12.10 um apart, over the 12 um channel limit.
     - low
     - 5.94 um west and east, so abutted slices' tiles are 11.88 um apart.
     - Floorplan check of the tile-to-edge distance.
   * - P12-8
     - "The channel between columns 1 and 2" could be read with columns
       numbered from 1, which puts the repeater 255 um from the east margin
       at 280 ps of slew.
     - low
     - Section 7.3 numbers the columns from 0 and gives each repeater
       channel's x range.
     - Floorplan check: each bit's repeaters in their channels at their
       pin's height.
   * - P12-9
     - Figures: the banks have 210 signal pins and the decision memory 138,
       so the busiest cut carries 665 wires; the spine's margins are 5.46
       um in whole rows; a band is about 38.5 um high.
     - none
     - Figures corrected in section 7.
     - None needed.
