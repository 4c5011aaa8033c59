.. ============================================================================
.. specification.rst : Cranefly-FEC decoder slice specification
.. ============================================================================

===============================
Cranefly-FEC Specification
===============================

1 Design
========

Cranefly-FEC is one slice of a soft-decision GLDPC decoder for optical
transport, built as a hard macro on ASAP7 and closed at 1.0 GHz. The chip
carries 64 slices. A slice decodes frames of 3,072 code bits. Each bit takes
part in exactly two constraints, and each of the 512 constraints is a
shortened (12,8) Hamming code, decoded max-log-MAP on its 16-state syndrome
trellis. Eight check tiles decode eight constraints side by side in lockstep.
The top level holds the frame memories, the feeders that send a priori
messages to the tiles, the write-back of extrinsic messages, the syndrome
check of the output word, the LLR and decision streams and the AHB-Lite
registers. A 512-bit framer bus crosses the slice on the core clock and is not
part of the decoder.

The ports, registers and reset behaviour are given in the interface document.
The limits of section 8 are the specification's and are not relaxed.

2 Code structure and schedule
=============================

2.1 Frame and constraints
-------------------------

The 3,072 bits form 384 variable groups of 8 lanes. The 512 constraints form
64 constraint groups of 8, and tile t decodes constraint 8g + t of group g.
Group g has 12 sections. Section (g, s) joins group g to variable group
v(g, s) with cyclic shift r(g, s), so that constraint 8g + t takes lane
(t + r) mod 8 of v as its bit s. Every variable group appears in exactly two
of the 768 sections.

The constraint code has the parity-check column h_s = s + 1 (4 bits) for
section s. A 12-bit word b is a codeword when the XOR of h_s over all s with
b_s = 1 is 0. The code has 256 codewords and minimum distance 3.

2.2 Section table
-----------------

The section table is a constant of the RTL (``section_rom``), generated with
a fixed seed by the model's section generator. Write pair j (0 to 5) of a
group is the pair of sections 6 + j and 5 - j, which a tile finishes in the
same cycle. The generator enforces the rules below, and the table check
verifies them.

======  ==========================================================================================
Rule    Statement
======  ==========================================================================================
1       The two groups of a variable group lie at a cyclic distance of at least 5 (either way round the 64 groups)
2       Variable group v has its decision edge in group v div 6, in write pair j = v mod 6, and the other section of that pair is not a decision edge
3       The two sections of each write pair map to different extrinsic banks (bank v mod 3)
4       No two constraints share two code bits (no 4-cycles), where the seed allows
======  ==========================================================================================

Each entry holds the fields below.

===========  ======  ====================================================================
Field        Bits    Meaning
===========  ======  ====================================================================
variable     8:0     Variable group v
rotation     11:9    Cyclic shift r
half         12      Half of the extrinsic word that the section writes (0 on the decision edge)
zero_first   13      The partner section lies in a later group
decision     14      The section is the decision edge of v
bank         16:15   v mod 3
word         23:17   v div 3
===========  ======  ====================================================================

2.3 Messages
------------

Messages and LLRs are 4-bit two's complement, where positive means that a 0 is
more likely. They are saturated to the range -7 to +7 wherever they are
formed, so that an input of -8 becomes -7. State metrics are 6-bit modulo
values.

2.4 Schedule
------------

An iteration visits constraint groups 0 to 63 in order, one section per
cycle, so it takes 768 cycles. The a priori message of section (g, s) for
tile t is

    a = sat7(LLR[v][l] + P[v][1 - half][l]),  with l = (t + r) mod 8,

where P is the extrinsic store and the partner term is 0 in the first
iteration of a frame when zero_first is set. The tile's extrinsic for the
section is written to P[v][half][l]. In the final iteration the tile's
decision on the decision edge of v becomes bit l of the output word's
variable group v.

Every read of the extrinsic store returns the latest value written before
it. Rule 1 and the margin of section 5.1 make this equal to processing the
groups strictly one after another, which is what the reference model does.
Iterations and frames follow each other with no drain, and the zero_first
flag keeps the values of the previous frame from being read.

The iteration count N (1 to 8, default 4) is taken when a frame starts. A
frame of four iterations takes 3,072 cycles of decoding, which is the
sustained rate with both streams running. The specification's limit is 3,200.

3 Check tile
============

3.1 Function
------------

Let L_s be the a priori message of section s, sign-extended to 6 bits. All
metric arithmetic is modulo 64. The modulo compare takes a to be at least b
when bit 5 of (a - b) is 0, and max(a, b) is a in that case and b otherwise.

* The boundary metric is 0 for state 0 and -15 for the other 15 states, at
  both ends of the trellis.
* Forward: alpha_0 is the boundary, and alpha_{s+1}(S) =
  max(alpha_s(S), alpha_s(S xor h_s) - L_s) for s = 0 to 11.
* Backward: beta_12 is the boundary, and beta_s(S) =
  max(beta_{s+1}(S), beta_{s+1}(S xor h_s) - L_s) for s = 11 to 0.
* For section s, m0 is the modulo maximum over S of
  alpha_s(S) + beta_{s+1}(S), and m1 that of alpha_s(S) + beta_{s+1}(S xor h_s).
  The unscaled extrinsic E is m0 - m1, read as a signed 6-bit value.
* The decision is d_s = 1 when L_s + E is negative, and 0 otherwise. It is the
  sign of the a posteriori value before scaling.
* The extrinsic output is X_s = sign(E) floor(3 abs(E) / 4), saturated to -7 to +7.

The boundary value -15 is chosen for the modulo arithmetic. From any start
state, the best path to a state S differs from the unconstrained best path by
at most 15, so every metric vector spans at most 15, every sum of a forward
and a backward metric lies within a window of 30, and the modulo maximum is
exact and independent of the order of the tree. A path from an illegal start
state loses at least 15, while the best codeword with a given bit needs at
most two flips against the hard decision (at most 14, because every nonzero
syndrome is a column or a sum of two other columns). Illegal paths therefore
never win, and the result equals exact max-log-MAP over the 256 codewords,
with abs(E) at most 14. A boundary of -24 would let sums span 48 and wrap: with
twelve messages of +7 it turns an extrinsic of +7 into -7. The reference
model tests both facts.

3.2 Timeline
------------

A tile takes one a priori message per cycle and finishes one constraint every
12 cycles. The timing of one constraint is given below, counted at the tile
pins, with cycle 0 as section 0 at the input pins.

=============  ==========================================================================================
Cycles         Activity
=============  ==========================================================================================
0 to 11        Sections 0 to 11 at the input pins
1 to 12        Sections in the input register, written into the next message-file slot in turn
13 to 18       Forward recursion over sections 0 to 5 and backward over 11 to 6, metrics stored
19 to 24       Recursions go on; unit A takes sections 6 to 11 (running alpha, stored beta), unit B sections 5 to 0 (stored alpha, running beta), one pair a cycle
25 to 31       Extrinsic pipeline, 7 stages including the output register; pair j at the output pins in cycle 26 + j
=============  ==========================================================================================

Section 11 reaches the backward branch-metric register straight from the input
register, because it is written into the message file only in cycle 12. The
last extrinsic is at the output pins 20 cycles after section 11 arrives, which
is the specification's limit, so the extrinsic pipeline has no stage to
spare. The next constraint loads during cycles 12 to 23, so the recursions
never wait.

3.3 Units
---------

The units of the tile are listed below in the order in which data passes
through them.

======================  ==================================================================================
Unit                    Function
======================  ==================================================================================
Input stage             Registers message, valid and first flag at the boundary
Message file            A priori messages of D constraints (MESSAGE_DEPTH), 1 write and 2 read ports
Recursions              16 add-compare-select loops forward and 16 backward, one section per cycle
Metric file             Stored half-trellis, 2 write and 2 read ports of 96 bits
Extrinsic units A, B    Sums, two 16-input modulo max trees, difference, decision, 3/4 scaling, saturation
Output stage            Registers both extrinsics, both decisions, valid and first at the boundary
Control                 Slot and section counters and phases
======================  ==================================================================================

The state-metric update is one cycle: add, modulo compare and select back into
the state register. Branch metrics are read from the message file one cycle
ahead into a register, so the loop holds no read multiplexer. Metric-file
reads are registered before the max trees. The message file and the metric
file are flip-flops and multiplexers, written row by row through clock gates.
Together they must take at most 40% of the tile's cell area, which a project
script reports with their worst slack per read and write port at the slow
corner.

The message file has two read ports, which serve the forward and the backward
branch metric. The requirements name four read ports, two more for the a
priori inputs of the two decisions, but in cycle 19 + j the two branch
registers hold exactly the messages of sections 6 + j and 5 - j, so the
extrinsic units take them from there. This departs from the requirements'
wording. It leaves the decisions bit-exact and the latency at 20 cycles, and
each message flip-flop drives two read multiplexers in place of four. The
metric file holds rows 1 to 5 of each half, because row 0 is the boundary
constant.

MESSAGE_DEPTH is 4, within the 2 to 4 that the requirements accept, set at
the first synthesis to bring the tile nearest the first estimate of 26,000
cells. The first synthesis gave 14,206 cells at depth 4, and the planned size
of section 8 is corrected to the measured one. Depth 2 is the least that
works: a slot is read until cycle 23 of its constraint and written again from
the end of cycle 12D + 1, which is cycle 25 at depth 2. The depth stays at 4
in the frozen RTL, where the message file takes 6.0% of the tile's cell area
(section 3.4).

3.4 Register files
------------------

The tables of this section are the output of ``make regfile-report``
(``scripts/regfile_report.tcl``) on the final tile of run 013. A port is
judged where its data are captured. A write port ends at the row flip-flops
and at the enables of the row clock gates, and a read port at the register
that takes the word. The message file has one write port and two read
ports (section 3.3).

The cells of the register files and their share of the tile's cell area
(2,170.9 um2, taps and fill left out) are listed below, from run 013's
6_final.odb.

============  ======  ========  ========================
File          Cells   Area um2  Share of cell area
============  ======  ========  ========================
Message file  737     129.9     6.0%
Metric file   2,509   469.7     21.6%
Both          3,246   599.6     27.6% (PASS, limit 40%)
============  ======  ========  ========================

The worst setup slack of each port is listed below, from run 013's
6_final.odb, in the functional mode at SS (0.63 V, 100 C, 5% OCV, 30 ps
uncertainty) on the extracted parasitics of check_tile_slow.spef.

.. list-table::
   :header-rows: 1

   * - File
     - Port
     - Captured at
     - Pins
     - Slack ps
     - Worst path from
     - Worst path to
   * - Message file
     - Write
     - Row flip-flops, row clock-gate enables
     - 240
     - +340.2
     - ``input_first$_DFF_P_/QN``
     - ``u_message_file/g_slot[2].g_section[1].u_row_gate/u_icg/ENA``
   * - Message file
     - Forward branch read
     - Forward branch register
     - 4
     - +212.6
     - ``input_first$_DFF_P_/QN``
     - ``u_forward/message[3]$_DFF_P_/D``
   * - Message file
     - Backward branch read
     - Backward branch register
     - 4
     - +170.0
     - ``input_first$_DFF_P_/QN``
     - ``u_backward/message[0]$_DFF_P_/D``
   * - Metric file
     - Forward write
     - Forward row flip-flops, forward row clock-gate enables
     - 485
     - +521.9
     - ``u_control/recursion_step[3]$_SDFF_PP0_/QN``
     - ``u_metric_file/g_row[3].u_forward_gate/u_icg/ENA``
   * - Metric file
     - Backward write
     - Backward row flip-flops, backward row clock-gate enables
     - 485
     - +533.4
     - ``u_control/recursion_step[1]$_SDFF_PP0_/QN``
     - ``u_metric_file/g_row[1].u_backward_gate/u_icg/ENA``
   * - Metric file
     - Forward read (stored alpha)
     - Unit B stored operand
     - 96
     - +398.9
     - ``u_control/first_pair[1]$_SDFF_PP0_/QN``
     - ``u_extrinsic_b/stored_operand[84]$_DFF_P_/D``
   * - Metric file
     - Backward read (stored beta)
     - Unit A stored operand
     - 96
     - +425.9
     - ``u_control/first_pair[4]$_SDFF_PP0_/QN``
     - ``u_extrinsic_a/stored_operand[67]$_DFF_P_/D``

4 Top level
===========

4.1 Units
---------

The units of the top level are listed below.

=====================  =========================================================================================
Unit                   Function
=====================  =========================================================================================
Reset synchronizer     Two flops on ``rst_n``, the synchronous reset of the core domain
LLR writer             Takes the input stream into the free frame buffer and finds frame boundaries
Frame control          Buffer and decision-slot ownership, iteration count, frame start
Schedule               Iteration, group and section counters and the section table
Feeders                Read LLR[v] and the extrinsic word of v, add the partner half lane by lane, saturate, rotate once by r and broadcast lane t to tile t
Write-back             Rotates each tile output pair back by r and writes both halves with masks, taking each section's table fields from a delay line
Decision packer        Collects eight decision bytes and writes whole words in the final iteration
Syndrome check         Reads the decision store in section order with its own copy of the section table and counts the constraints that the output word breaks
Output streamer        Reads the decision store and sends 96 beats a frame
AHB-Lite registers     Control and status on hclk, crossings by handshake
Framer pipeline        Two register stages of 513 bits, the data bits of each stage gated by the valid that it captures
=====================  =========================================================================================

4.2 Memories
------------

The memories and their word layouts are listed below. Every memory is behind
a wrapper, and the project has its own simulation model of each macro.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - LLR frame buffers
     - fakeram7_256x32
     - 4
     - 8 LLRs of variable group v, lane l in bits 4l+3 to 4l
     - v below 256 in the first of a pair, v - 256 in the second
   * - Extrinsic store
     - fakeregfile_128x64
     - 3
     - Half 0 in bits 31:0, half 1 in bits 63:32, 4 bits a lane
     - Bank v mod 3, word v div 3
   * - Decision store
     - fakeram7_128x64
     - 1
     - Variable groups 8w to 8w+7, group 8w+i in bits 8i+7 to 8i
     - Word w in slot 0, 64 + w in slot 1

The feeder reads one LLR word and one extrinsic word per cycle. The write-back
writes two half-words per cycle, in bursts of six cycles out of twelve, to
two different banks (rule 3). The decision store has no write mask, so the
packer writes whole words, 48 per frame. Its single port serves the packer
first, then the syndrome check, then the output streamer: 48 + 768 + 48 = 864
accesses in a frame time of 3,072 cycles.

4.3 Syndrome check
------------------

A tile's own decisions form a codeword of its constraint except where a tie
(L + E = 0) sets a decision to 0, because the max-log-MAP decisions of one
constraint are the bits of its best local codeword. The output bit of a
variable comes from its decision edge only, and its other constraint may have
decided the opposite, so the check works on the output word and not on the
tiles' decisions. After the final iteration it reads the frame's decision store in
section order (768 reads of one byte), rotates each byte by r and accumulates
eight 4-bit syndromes per constraint group. The number of nonzero syndromes
goes to the status registers when the check ends.

4.4 Frame control
-----------------

A frame starts when its LLR buffer is full, the decoder has issued the last
section of the previous frame (or is idle) and a decision slot is free. It
then takes ITERATIONS from the core copy of CONTROL. A buffer is freed after
the last LLR read of the frame's final iteration, and a decision slot after
the frame's last output beat and the end of its syndrome check.

4.5 Crossings
-------------

ITERATIONS crosses from hclk to clk, and the status snapshot (LAST_FAILS,
VALID, CLEAN, FRAME_COUNT, FAIL_COUNT and LLR_ERRORS) from clk to hclk. Both
use a continuous toggle handshake with two-flop synchronizers, whose data
register has no reset and changes only while no request is outstanding
(interface document, section 5.3). A request and its acknowledge are each
reset by their own domain, and neither synchronizer stage is reset. A
fabric reset in the middle of a transfer then leaves the core to take the
stable old data, and the fabric side waits for the acknowledge before it
loads new data. A core reset restarts the transfers from the fabric side's
value, so the core never keeps a stale count. After its own reset a sender
waits before its first load (3 hclk cycles on the fabric side, 31 clk cycles
on the core side), so that a request cut short by the reset has been seen or
dropped by the receiver before the data register changes.

A reset of the receiving side alone is not covered by that wait. Each
receiver's acknowledge therefore follows its synchronized request while it
is in reset and for a few cycles after it (7 clk cycles on the core side, 3
hclk cycles on the fabric side), and it takes nothing meanwhile, so that it
never takes a request that its sender has already counted as answered. The
cycles after the reset cover a reset of both sides at once at their minimum
lengths: the sender's request is unknown until the sender's own reset edge,
and the four-state reset simulation of the top showed an acknowledge left
unknown, and ITERATIONS never taken, when the receiver copied it only in
reset. A round answered without a take is not lost, because the sender sends
again in every round. With an acknowledge that returned to zero in reset (releases 1.0 and
1.1 before their ECO), a core reset of 3 to 10 cycles let the core take
ITERATIONS 0.05 to 1.95 ns after the fabric reloaded it, and a fabric reset
of one hclk cycle just after an acknowledge left the core reloading its
snapshot in every hclk cycle just before the fabric copied it
(``make check-crossing-reset``, 497 of 8,760 cases at hclk periods of 3.7,
4.0 and 4.3 ns). The sweep passes in all 8,760 cases on the RTL of
revision 1.2, and so does its copy at 4.6, 5.0 and 5.3 ns, which holds the
interface's bounds for the slow end of the hclk range
(``make check-crossing-reset-slow``). Release 1.1 carries the same change as an ECO on release 1.0's
routed database (run 019).

4.6 Framer pipeline
-------------------

Each stage has a valid flip-flop that is clocked every cycle, and 512 data
flip-flops behind a clock gate whose enable is the valid that the stage
captures. The valid flops have no reset, because the bus has no ready with
which to refuse beats during a reset, and they flush within two cycles.

5 Hazards
=========

5.1 Partner read against a pending write
----------------------------------------

A partner read and the write of the same half-word can meet only if the
partner's group lies within the feed-to-write span of the reading group. The
span from a group's first schedule cycle to its last write is
11 + FEED_CYCLES + 20 + WRITE_CYCLES, where FEED_CYCLES and WRITE_CYCLES are
the top level's pipeline depths (package ``cranefly_pkg``). Rule 1 starts the
partner's group at least 60 cycles earlier, across iterations and frames
too. The table check compares the two figures from the RTL's constants. An
assertion in the RTL checks in simulation that no half-word is read while a
write to it is pending.

5.2 Extrinsic word read and written in one cycle
------------------------------------------------

The feeder reads the word of group g's section while the write-back writes
words of groups g - 1 to g - 3. A word read and written in one cycle would
need its variable group in two groups less than 5 apart, which rule 1
excludes. An assertion in the extrinsic store wrapper checks it in
simulation.

5.3 Decision store port
-----------------------

The store's single port serves, in this order, a packer write, a check read
and a streamer read. Each requester waits while a higher one is served, and
none can starve, because the packer writes at most one word in 12 cycles.

A check reads in every cycle that the packer leaves free. It starts no later
than its frame's streamer, so the streamer reads at most one word of a frame
before that frame's check and the rest after it. A slot is freed only when
its check and its last beat are both done, so no frame after the next one
can start meanwhile. Between a frame's first and last streamer read, the port
therefore serves at most two checks of 768 reads and the next frame's 48
writes. With ``dec_ready`` high the streamer reads a word every 4 cycles at
most, and sends its two beats in the third and fourth. The timing that
follows is listed below in clk cycles, for both streams held open.

==================================================  ======  ====================================================================
Interval                                            Cycles  Made of
==================================================  ======  ====================================================================
Frame start to its last decision word               795     start cycle 1, 767 sections, then FEED_CYCLES 4, tile 20, WRITE_CYCLES 2, packer 1
First beat offered to the frame's count taken       819     768 reads and 48 writes from 2 cycles before the beat, then check pipeline 5
First beat to last beat, at most                    1,773   47 words 4 cycles apart, 2 checks of 768 reads and 48 writes, plus 1
Frame k start to frame k + 2 start, one iteration   2,571   795, 818 to check k's last read, 775 to check k + 1's, 181 for frame k's last 45 words, 2 to free the slot
==================================================  ======  ====================================================================

At two or more iterations the slot is free before the next frame but one
needs it, so frames start every 768 N cycles.

6 Clocks, resets, modes and test
================================

The clocks and modes are listed below.

=====  ======================================================================================
Name   Function
=====  ======================================================================================
clk    Core clock, 1.0 GHz at SS 0.63 V 100 C, uncertainty 30 ps setup and 8 ps hold
hclk   Fabric clock, 250 MHz, asynchronous to clk, uncertainty 120 ps setup and 8 ps hold
func   Functional mode, scan_en held at 0
shift  Scan mode, clk and hclk at 100 MHz, scan_en free so that shift and capture are both timed
=====  ======================================================================================

Every flip-flop uses a synchronous reset where it has one, because no ASAP7
scan flip-flop has an asynchronous one. The core reset and the fabric reset,
their minimum lengths and what they clear are given in the interface
document, section 2. Clock gates are ICG cells behind a wrapper with their
test enable on ``scan_en``, and a gate in front of flops that must reset
includes the reset in its enable.

Scan is full, with 8 chains per tile and 8 at the top: 72 chains in all, as the
interface document numbers them. No chain mixes clocks or ends on a
synchronizer's first stage.

Chains are stitched by placed location after global placement. In the tile,
each of the 8 chains takes a vertical stripe of the core, up its west half
and back down its east half, so that both ends lie near the pins on the south
edge. At the top, chains 64 to 70 take stripes of the clk flip-flops along
the spine in the same way, and chain 71 takes the hclk flip-flops. Where the
last flip-flop of a chain would be a synchronizer's first stage, that stage
moves one place up the chain. Every stage inverts, because the kit's scan
flip-flop has only an inverting output.

Once the clock tree is built, and before hold repair, the chains are cut
again along it. Each domain's flip-flops are taken leaf by leaf from west to
east and cut into chains of the same lengths, and each chain runs from its
latest clock arrival at FF to its earliest, so that no hop captures later
than it launches. Scan hops between leaves had carried 1,838 of the tile's
1,983 hold buffers. The routed tile of run 013 has 247, and its chains change
leaf 257 times in place of 1,561.

At the top, the first and last flip-flop of each chain are port registers,
because the functional mode times ``scan_in`` like the streams and the shift
mode times ``scan_out``, so they are chosen before the port registers are
balanced (below). Each end is
taken from the chain's own flip-flops within 10 ps of the clock's mean
arrival at SS and FF, an ungated one first and the one nearest the chain's
port among those, and moved to its end of the chain. Only the two hops at
the ends then capture later than they launch. In run 027 the chains were
cut after the balancing, from their latest flip-flop, and started on the
feeder's two read-select flip-flops and on a syndrome-check register that
no balancing had seen: on the routed top they stood 70, 69 and 59 ps after
the mean at SS against 50 ps. The read-select flip-flops are gated, and no
leaf move can bring a gated register forward without moving its gate.

The core clock enters on the south edge below the channel between the two
middle tiles of the south row. The tree builder puts the tiles and the clock
gates on one tree, which it balances with each tile's own insertion delay
(163 to 251 ps at SS, from the timing view of run 013's tile), and the
ungated registers on another. The memories' clock pins leave the clock net before
the tree is built. Each then gets a buffer of its own, fed from the net
above the nearest leaf of the register tree, so that each memory is clocked
with the registers around it and no leaf carries a memory's 25 fF. A clock
gate that lies more than 60 um from its driver gets a buffer halfway
between them. An ungated register that far away is hung on the nearest net
of its clock's ungated tree through as many buffers beside it as bring its
arrival at SS within 15 ps of the mean of the clock's registers. A gated
register cannot move to that tree.

The builder splits a gate's registers into leaves by count and puts each
leaf's buffer on its H-tree's grid, not among the registers. A gate's
registers can lie far apart, because they feed logic in different places.
The schedule's entry register feeds the LLR address at the west end of the
centre and the rotation and half flag at its east end, so its 25 registers
stand in three places up to 67 um apart, and one leaf buffer stood 16 um
west of the 26 um column of registers that it fed, which read 61.1 ps of
clock slew at TT on the routed top against 60 ps (run 027). Where a
register of a gated leaf lies more than 30 um from the leaf's buffer, or
the leaf's buffer and registers span more than 50 um (half-perimeter), the
leaf's registers are grouped by position, none more than 15 um from its
group's centroid. The leaf's buffer moves to the centroid of its largest
group, and every other group gets a buffer of its own at its centroid, fed
from the leaf, so that it stays behind the gate. (Until release 1.2 this
was done only for one or two registers, and the entry leaf's three were
left.) A scout of run 029 fed such groups from the net above the leaf, to
clock them at the leaf's level, but the feeder's read-address group then
hung at the end of a 60 um wire that the global route read far slower than
the placement did, and a scan hop into it missed hold by 83 ps, which
repair could not mend.

Once the constraints are read again, every ungated leaf that clocks a port
register more than 30 ps later than the mean at SS is fed from a net of the
tree that is early enough, through buffers beside the leaf's own buffer
where that makes it early. Nets that lead to a clock gate or a tile are
never taken. The three latest such nets within 30 um, or else the three
nearest, are tried in turn, and a move is kept only if it brings the
register nearer the mean and lowers the sum of the port registers' offsets
beyond 30 ps at SS and FF. Among those, the one with the least sum wins.
The global route reads such long clock wires slower than the placement
does: the output streamer's upper-half leaf, fed over 71 um, stood +21.7 ps
from the mean on the placement and +43.4 ps on the global route (run 029).
Asking far feeds for 0.3 ps a um of earliness to cover it put a third long
wire on a first-level net of the H-tree, and the global route then found
952 hold endpoints that its repair could not close (run 029), so the
placement's figure stands. Feeding a far leaf through a tap buffer beside
the feed net's driver gave the long wire a driver of its own and put the
upper-half leaf at +2.9 ps on the placement, but the extra wires through
the schedule's entry decoder, the most congested part of the spine, sent
the global route into detours there (setup -822 ps before repair) or into
a router error (GRT-0183), so far feeds stay direct (run 029). Run 014's tree fed the leaves of the framer's
second-stage valid flop and three of the output streamer's beat registers
from a branch buffer 118 um away, and on the routed top they stood 61 ps
after the mean against the 50 ps that port registers are allowed. Taking
the nearest early net alone fed the LLR writer's ready leaf from the
H-tree's first level, and eight buffers left it 150 ps before the mean at SS
on the routed top (run 024). Taking the first candidate alone left the
output streamer's upper-half leaf 37.9 ps late on a 64 um wire, and
judging a move by its own register alone fed a leaf from a first-level net
whose wire delayed the leaves below it and left 16 other port registers
more than 40 ps late (scouts of run 029). hclk enters on the north edge beside the AHB
registers. Port delays count from the mean clock arrival at the registers,
so the constraints are read again once the tree is built and before timing
repair.

The tree stage and the global route each report, at SS, TT and FF, how far
the port registers stand from the mean and the worst clock-pin slew of the
registers, by net (``make top-clock-tree`` and ``make top-clock-grt``). On
the global route's estimate the port registers must stand within 48 ps of
the mean at every corner and the clock pins within 55 ps of slew at TT,
or the stage fails and the detailed route does not start. The tree
stage's report is read only, because the placement estimate reads long
clock wires far faster than the global route does: in run 027 the global
route read 75.8 ps of slew on the schedule's entry clock, where the
placement estimate read 31.4 ps and sign-off 61.1 ps.

The port-skew gate comes from the two routed trees whose global route and
sign-off were both measured, each on its latest port register at SS, which
was the same register at both stages:

=======================  =================================  ==========  =========  =====  =====
Tree                     Latest port register               Global      Sign-off   Ratio  Gap
                                                            route (ps)  (ps)              (ps)
=======================  =================================  ==========  =========  =====  =====
Runs 027/028 (rel. 1.2)  ``u_feeder.read_memory[0]``        78.3        69.6       1.125  8.7
Run 030 (rel. 1.3)       ``u_output_streamer.upper_half``   44.9        38.2       1.175  6.7
=======================  =================================  ==========  =========  =====  =====

The global route reads the latest register 12.5% to 17.5% further from the
mean than sign-off does. A gate of 48 ps at the global route foretells at
most 48 / 1.125 = 42.7 ps at sign-off, which leaves 7.3 ps (15%) under
sign-off's 50 ps for what two trees cannot show; by the gap it foretells
39.3 to 41.3 ps. Release 1.3's tree passes it with 3.1 ps to spare, and
release 1.2's (78.3 ps) would have stopped before the detailed route. The
gate that the flow first asked for, 40 ps, read as 10 ps inside sign-off's
limit as if the global route read the same as sign-off; release 1.3 missed
it at 44.9 ps on the upper-half leaf (39.4 ps at TT). The cause is the
third-level net that feeds that leaf: it carries 14 leaf buffers and a
71 um wire, whose far sinks read 208 ps of slew at SS on the global route
against 108 ps on the placement. Five attempts at the leaf's feed and one
at the clock nets' layers gave no tree that passed 40 ps (run 029): each
change that shortened the leaf's wire also changed the global route's
congestion round the schedule's entry decoder
(x of about 105 to 135 um, y of about 78 to 118 um), which sits at the edge
of the router's capacity, and the detours there added up to 1,198 hold
endpoints or stopped the router (GRT-0183). Release 1.3 was first routed
with the gate at 45 ps (``TOP_PORT_SKEW=45``, run 030), and sign-off read
38.2 ps at SS and 33.3 ps at TT there. Run 031 built it again in one pass
with the gate at its default of 48 ps and reached the same layout.

The top's register sinks are clustered by six within 30 um, which gives the
register tree 70 leaves under an H-tree of three levels. With the builder's
own clusters of ten within 50 um, each first-level buffer drove a dozen
leaves over about 100 um, and once routed the leaves of one branch arrived
up to 52 ps apart. The builder places each branch buffer on the grid of its
H-tree. At the east end of the spine that left one buffer 95 um west of the
13 leaf buffers that it drives, whose leaves then arrived last on the die,
so a branch buffer that drives four buffers or more and lies more than
40 um from their centroid is moved to it.

In shift mode, ``scan_en`` is driven against clk alone and reaches the
fabric chain as a crossing timed inside hclk's 10 ns cycle.

Hold is repaired before routing to 5 ps past the clocks' 8 ps of
uncertainty, and four classes of register are held to 10 ps more. Those
that capture the tiles' outputs keep it in every repair, since flat timing
reads their paths up to 9 ps shorter than the tile's timing view does.
Those fed by no port, and those fed by a port through a net longer than
50 um (half-perimeter of its pins), keep it until routing, since the
extracted wires read such paths up to 12.5 ps (run 009) and 8 ps (run 016,
``scan_in[67]`` through a 179 um net) shorter than the global route's
estimate. The memories' clock pins get 60 ps more until routing, because each
memory's clock buffer ends a long wire that the global route reads far
slower than the placement does, and the global route's design repair
resizes the weak delay cells of their input paths. The decision store's
write data read +0.7 ps on the global route's wires alone and -78 ps once
its repairs had run, which its hold repair could not mend (run 029). The
memories' inputs keep more than 480 ps of setup slack. The registers fed by
the top's own scan inputs also keep it until routing. Their chains start on registers spread over the spine, whose
clock leaves reach them up to 46 ps after the port budget's reference
register, and two of them, repaired to +5 ps at global route, read +0.2 and
+1.0 ps at FF in sign-off (``scan_in[66]`` and ``scan_in[69]``, run 024).
The other port paths have short wires and keep 5 ps: a flat 15 ps put 4,324
hold buffers on the 513 framer inputs.

Timing that routing leaves short is repaired on the routed database by an
ECO in two steps. The first only exchanges threshold flavours of the same
footprint, so no wire changes. Cells on setup misses and drivers of pins
over the slew limit take a faster flavour, and cells on hold misses a slower
one, and each exchange is undone if it breaks the opposite check on any path
through the cell. In this round the registers that capture the tiles'
outputs are held to 10 ps more hold margin, because flat timing with the
tiles' own netlists and wires found those paths up to 9 ps shorter than the
tile's timing view does.

A second step gives what the swaps leave to the resizer for buffers and
larger drivers, on the extracted wires. The unchanged cells are locked while
the new ones are legalized, global routing gives guides, and only the nets
of new, resized or moved cells are routed again. The detailed router would
otherwise route every net of the die again in its first pass, so the route
runs in a session of its own in which every other net is made a special
net: its wire is detached and kept, and within 20 um of an edited net a copy
of its shapes stands in as special wiring, which the router treats as fixed.
After the route the wires are attached again, so no other wire changes
(``flow/common/eco_route.tcl``). Release 1.1's crossing ECO was routed this
way (run 019). A new cell can land with a pin under a kept wire, so
when violations are left, the kept nets beside them are routed again too,
in a new session from the same database, at most three times. The resizer
round itself stays off in the top's flow. On the routed top of run 017 with
the hold margin raised to 8 ps it added 26 hold buffers, and their 52 nets
were routed on the second attempt together with the one kept net whose M2
wire lay over a new buffer's pin (run 018). Sign-off then found three M3
corner-spacing errors between new and kept wires, a rule that the router
does not hold against the kept wires' copies, and in the ECO's own view
the worst tile-capture hold path stood at +2.6 ps with no buffer on it,
where the resizer had reported +8.0 ps at every endpoint. Neither cause has
been settled.

7 Floorplan and power
=====================

7.1 Outline
-----------

The tile is hardened once and placed eight times, in two rows of four on
either side of a spine that holds the memories and the feeders. The north row
is placed in R0 and the south row in MX, so that every tile's pins face the
spine. The outline is about twice as wide as it is tall.

The tile's core is sized from its scan netlist's cell area and the growth
to routing that was measured on it, so that the routed tile stands at 52%
utilization. The scan netlist of 2,103 um2 grew by 3.5% through the clock
tree, its hold repair and global routing, with the scan chains cut again by
clock leaf after the tree (runs 011 and 013). This gives a core of
72.85 x 58.05 um in a die of 75.01 x 60.21 um (4,516 um2, goal at most
4,800 um2), which the routed tile of run 013 fills to 51.8%.

The top's die is derived in its floorplan script from the tile's abstract.
The sizes of revision 1.2 are listed below, beside those of releases 1.0 and
1.1. The west and east edges stand 5.94 um from the tiles, so that the tiles
of two abutted slices are 11.88 um apart, as in a channel.

=======================================  ==================  ==================
Item                                     Releases 1.0, 1.1   Revision 1.2
=======================================  ==================  ==================
Tile pitch across (tile + channel)       86.89 um            86.89 um
Channel between tiles                    11.88 um            11.88 um
Die edge to the tiles, west and east     6.05 um             5.94 um
Die edge to the tiles, north and south   5.40 um             5.40 um
Spine margin above and below memories    10.86 um            5.46 um
Spine height                             63.72 um            52.92 um
Die                                      347.76 x 194.94 um  347.54 x 184.14 um
Die area                                 67,792 um2          63,997 um2
=======================================  ==================  ==================

7.2 Spine
---------

The spine holds, from west to east, the framer's first stage and the LLR
writer, the four LLR memories with their pins facing east, the schedule,
feeders, write-back and syndrome check in the centre, the three extrinsic
memories with their pins facing west, the decision memory and the output
streamer, and the framer's second stage. The AHB registers sit on the north
side of the centre.

The spine is as tall as the tallest memory (the LLR buffers, 42.0 um) plus
at least 5.4 um of full-width rows above and below it, 52.92 um in whole
rows. The framer bus no longer
crosses the spine, so the margins carry only the spine's own wiring. Over a
memory only M5 to M7 are free, and only M6 runs west to east. The busiest cut
across the spine is over the extrinsic bank next to the centre, where the
wires listed below pass, counted from the pin lists of the memories and the
tile.

==================================================  =========
Wires across the cut over extrinsic bank 0          Count
==================================================  =========
Extrinsic banks 1 and 2, signal pins                2 x 210
Decision memory, signal pins                        138
Data pins of the tiles east of the cut              4 x 18
Decision stream to the east edge                    35
Total                                               665
==================================================  =========

The cut offers the M6 tracks of the spine's full height and the M2 and M4
tracks of the rows above and below the bank, which is 33.6 um tall and so
leaves 9.7 um of rows on each side. These are 687 M6 tracks (each strap takes seven) and some 820 M2 and M4
tracks, about 1,509 in all, so the cut is at 44%. Release 1.1 had the 513 framer wires at the same cut as well, and
with margins of 4.32 um it overflowed by 838 on M4 and M6 between the
extrinsic banks (run 010). The tile data pins of one row, 72 wires along
each margin at most, meet some 300 free M2, M4 and M6 tracks in a margin of
5.46 um.

7.3 Framer bus
--------------

The bus's 513 wires run west to east over the tile rows on M6, on the tracks
of their own pins. The two register stages stay at the ends of the spine,
each in a fence 21.6 um wide with its port buffers, its clock gate and the
inverters beside its flip-flops. Each bit has two repeaters at the height of
its pins, one in the channel east of tile column 0 (x from 82.03 to 91.75
um) and one in the channel west of column 3 (x from 255.80 to 265.52 um),
with columns numbered 0 to 3 from the west. The cells of a bit are placed as
follows.

=========================  ==========================  ==============================
Cell                       Place                       Net that it drives
=========================  ==========================  ==============================
Input port buffer          west fence                  first-stage flip-flop
First-stage flip-flop      west fence                  inverter beside it
First-stage inverter       west fence (INVx8)          jog and run to the west repeater
West repeater              west channel, at the pin    M6 run to the east repeater
East repeater              east channel, at the pin    run and jog to the second stage
Second-stage flip-flop     east fence                  inverter beside it
Output port buffer         east fence                  jog and M6 to the output pin
=========================  ==========================  ==============================

The run between the repeaters is one straight M6 wire of 174 um. The two
end runs, from a fence to a channel, are at most 150 um with their jogs. A
route through the spine is no shorter for them, but it could take only the
spine's lightly used ends (the LLR writer and the decision memory), never the
centre or the extrinsic banks. Repeaters placed at the centre channel would
leave 170 um runs whose two L-shaped routes, over the tiles or through the
busiest part of the spine, are of equal length. The three nets of each bit
are sized in the floorplan and kept from repair.

The global router models M6 over a tile at about four tracks a gcell row of
0.57 um, where the layer has nine, so it cannot hold the runs at one every
other track and pushed a third of them into the spine and the die's edge
rows (run 023). The runs between the repeaters are therefore kept out of the
global route and given straight M6 guides, three gcell rows high, from
repeater to repeater, which the detailed router follows
(``flow/cranefly_fec/global_route.tcl`` and ``bus_guides.tcl``). The end
runs and the pin stubs are routed by the global router.

One run from fence to fence is 330 um of M6 and some 66 um of M7 at each
end. With the platform's figures (11.9 ohm/um, 0.176 fF/um on M6) the run
between the margins alone has a wire delay of 122 ps and a far-end slew
near 390 ps, over the limit of 320 ps, so the bus needs repeaters. Each of
the three pieces is at most 174 um of M6 with its jog, 2.1 kohm and 31 fF,
and a BUFx4f or an INVx8 drives it with a far-end slew of 170 to 190 ps at
SS, inside the 256 ps to which repair works (a 20% margin). Two repeaters
are the fewest that keep each end run out of the spine's busy middle.

The path from stage to stage at SS, with SS cells and a 66 um jog, is listed
below. Its tightest endpoint is the enable of the second stage's clock gate,
which has the gated subtree's insertion delay against it as well.

======================================================  ==========
Step                                                    Delay
======================================================  ==========
SDFHx1 clock to QN into the inverter beside it           175 ps
INVx8 with the jog and the west end run                 120 ps
West repeater and the 174 um run                        120 ps
East repeater with the east end run and jog             120 ps
Setup                                                   45 ps
Total                                                   about 580 ps
======================================================  ==========

This leaves about 350 ps after 30 ps of uncertainty and 5% OCV. Hold is met
by the wire.

The input pin's wire runs east on its own track to a jog down into the west
fence, at most 66 um to the port buffer. The output buffer in the east fence
drives a jog of the same length up to its pin. The output path is clock
insertion delay plus about 190 ps (clock to QN, inverter, buffer and jog),
so the 500 ps output budget holds while the insertion delay at the east fence
is under about 250 ps at SS. Release 1.1's tree reached the same fence in
about 200 ps. The port slack is read from the routed layout's timing with
propagated clocks, not from release 1.1.

The bus takes the M6 tracks of one band in each tile row, beside the spine.
A tile row of 60.21 um has 940 M6 tracks. The top's M6 straps stand every
2.688 um, VDD and VSS alternately, 0.288 um wide, and each takes seven tracks
(a track within 0.232 um of a strap's centre breaks the wide-wire spacing of
0.072 um), which leaves about 785 tracks. The top's other wires that cross a
tile row (AHB-Lite at the centre, scan chains of the north tiles, clk, rst_n
and hresetn) cross it north to south on M7 and take no M6 track along it.
The band of 257 pins in the north row and 256 in the south row, on every
other track, is about 38.5 um high and takes 33% of the row's free M6
tracks. At each end a row has 257 input jogs into its fence, against some
290 free M7 tracks over the 21.6 um fence, and 257 end-run jogs, which can
take any of the 1,000 free M7 tracks over the outer tile column.

7.4 Pins
--------

The framer pins are placed by the floorplan script, each data bit's input
and output pins on M6 at the same height on the west and east edges, so that
slices abut and chain with straight wires. The slots lie on a grid of two M6
tracks (0.128 um) from y = 0.016 um. The M6 straps are centred on slots,
every 21 slots, so each strap leaves out its own slot and one on either side
and 18 of every 21 slots hold a pin. Counted from the spine outward, the
north band holds ``fbus_in_valid`` and ``fbus_out_valid`` in its first slot
and bits 256 to 511 in the slots after it, and the south band holds bits
255 down to 0. Each band starts at the first free slot 1.08 um past the
spine's edge. A bit's slot is therefore the same in every slice, and a bus
passes a row of abutted slices on straight M6 wires.

The other pins are placed as follows: the LLR stream on the west edge and
the decision stream on the east edge, both within the spine's height, AHB-Lite
with hclk and hresetn on the north edge at the centre, and clk, rst_n and
scan on the south edge, each tile column's chains below that column.

7.5 Power grid and IR drop
--------------------------

The tile routes on M1 to M5 with its supply pins on M5. The top routes
signals on M1 to M7, over the tiles on M6 and M7, and uses M8 and M9 for
power. The top's grid has M1 and M2 rails in its own rows, M5 straps over its
rows and memories, M6 straps every 2.688 um that reach the tiles' M5 pins,
and an M7, M8, M9 mesh with its supply pins on M9. The M6 pitch of 5.376 um
for a pair (5.4 um in releases 1.0 and 1.1) is a whole number of pin slots,
so that the straps leave the same slots free along every band.

Every rail must meet a via to the M5 straps at least once a strap pitch.
Rows end 1.08 um from a tile, and the core grid keeps 1.08 um from a tile at
its sides but only 0.81 um above and below it, so that its M5 straps reach
the outermost rail of each band. With 1.08 um all round they ended 72 nm
short of it, and the spine's top and bottom VDD rails were fed only in the
channels, up to 39 um away (run 024, where the flow's own grid analysis
read a 1.94% drop over the fourth LLR memory). The top's floorplan check
holds every rail within 2.7 um of such a via.

IR drop is judged from feed points at bump sites: each rail has its own
50 um grid of sites (VSS offset by 25 um in both directions), fed over the
area of a 16 um pad on the M9 straps. The limit of 2% per rail is shared as
0.4% in the tile and 1.6% at the top, and each memory counts 3 mW at 1 GHz.
The smaller die keeps the same bump sites, since its height of 184.14 um
still holds VDD rows at y = 25, 75, 125 and 175 um and VSS rows at 50, 100
and 150 um: 28 VDD and 18 VSS sites, and no point of the die is further from
a site of each rail than before. The spine, however, keeps its logic and
memories in 17% less height, so the sites over it serve 11 to 18% more
current than in release 1.1 (117.7 mW at TT in run 021). Scaled from release
1.1's drop of 1.25% (VDD) and 1.36% (VSS), an estimate from the memories'
typical view, VSS may reach 1.51 to 1.60% against its 1.6% share. The
sign-off run measures it, and a VSS strap pair over the spine's centre is
the planned remedy if it is over.

8 Limits and budgets
====================

The limits are listed below.

=========================================  ============================================
Item                                       Limit
=========================================  ============================================
Core clock                                 1.0 GHz at SS 0.63 V 100 C, hold at FF too
Fabric clock                               250 MHz
LLR stream                                 450 ps in, 450 ps out (``llr_ready``)
Decision stream                            400 ps out, 400 ps in (``dec_ready``)
Framer bus                                 550 ps in, 500 ps out, exactly two cycles
AHB-Lite, ``hresetn`` too                  1.6 ns both ways on hclk
Scan ports in shift mode                   4 ns each way
Port driver and load                       BUFx4_ASAP7_75t_L, 5 fF
Tile ports                                 65% of the period outside on each side
Tile latency                               at most 20 cycles, last a priori in to last extrinsic out
Frame rate                                 at most 3,200 cycles a four-iteration frame
SLVT share                                 at most 35% of cells at each level
Tile utilization                           52%
Channels between tiles                     at most 12 um
Tile die area                              at most 4,800 um2
Top die area                               at most 71,000 um2 (revision 1.2: at most 64,400 um2)
Register files                             at most 40% of tile cell area
Static IR drop                             0.4% in the tile, 1.6% at the top (2% per rail)
Planned cells                              14,200 a tile, 11,000 at the top
=========================================  ============================================

9 Verification
==============

The reference model (``model/``) implements the tile and the frame decoder bit
for bit. It is tested against exhaustive max-log-MAP over the 256 codewords,
against an exact version with unbounded metrics, and on the boundary hazard of
section 3.1. It writes the test vectors in ``tests/cases/``: tile constraints
with their extrinsics and decisions, and frames from a channel model with
their output beats and syndrome counts, one of which breaks a constraint and
one of which decodes clean.

The tile testbench checks every constraint against the model, back to back
and with gaps, and prints FIGURE tile_latency. The top testbench checks every
output beat and status register against the model, runs a sustained workload
of four frames at four iterations that prints FIGURE frame_cycles and gives
the activity for power, prints FIGURE framer_latency, and covers stalls on
both streams, LLR framing errors, register accesses, and each reset alone and
together in mid-traffic at its minimum length.

Project scripts measure what the sign-off command does not: the SLVT share,
the register files' share and slack per port, the tile utilization and
channel widths, scan shift through all 72 chains, a four-state reset
simulation, flat timing across the hierarchy and the floorplan rules.

The RTL of both levels was frozen as of commit 7efbc26 for releases 1.0 and
1.1, whose later change was made as an ECO (a patch applied to a copy, a
script on the routed database and a sign-off configuration of its own).
Revision 1.2 is a full-layer revision of the top: the tile's RTL is
unchanged, and the top's RTL carries the crossing change of section 4.5.
