.. ============================================================================
.. interface.rst : ports, streams, registers and resets of Cranefly-FEC
.. ============================================================================

=========================
Cranefly-FEC Interface
=========================

1 Overview
==========

Cranefly-FEC is one slice of a soft-decision GLDPC decoder. It takes frames
of 3,072 channel LLRs on a 32-bit valid/ready stream, decodes each frame with
a programmable number of iterations, and returns 3,072 hard decisions per
frame on a second stream. A 512-bit framer bus crosses the slice through two
pipeline stages. Control and status registers sit on an AHB-Lite slave port
on the fabric clock. This document gives everything that can be seen at the
ports of the top level (``cranefly_fec``) and of the check tile
(``check_tile``), with the outcome wherever two requests meet on one address
or resource. The decoding function itself is defined in the specification,
section 3, and by the reference model.

2 Clocks and resets
===================

The slice has two clocks and two resets, listed below.

============  =====  ==================================================================
Signal        Dir    Function
============  =====  ==================================================================
clk           in     Core clock, 1.0 GHz
rst_n         in     Core reset, active low, asynchronous to clk at the pin
hclk          in     Fabric clock, 250 MHz, any period from 4.0 to 5.3 ns, asynchronous to clk
hresetn       in     Fabric reset, active low, asserted and deasserted synchronously to hclk
============  =====  ==================================================================

2.1 Core reset
--------------

``rst_n`` passes a two-flop synchronizer and then acts as a synchronous reset
of the core domain. The synchronized reset asserts after the second clk edge
that samples ``rst_n`` low and acts at the next edge. From then on
``llr_ready`` and ``dec_valid`` are 0 and the top-level flip-flops are reset,
and the tiles one edge later, through a register stage of their own. An LLR
beat taken at the first or second edge that samples ``rst_n`` low is
discarded. ``rst_n`` must be held low for at least 3 clk cycles, so that the
synchronizer samples it low at least twice and every core flip-flop sees at
least one reset edge.

A core reset clears the following, and leaves the fabric domain running:

* the LLR writer: both frame buffers become free, and a frame that was
  arriving or waiting is lost;
* the frame in decoding, the feeders, the tiles, the write-back, the decision
  packer, the syndrome check and the decision stream (``dec_valid`` falls and
  a frame that was leaving is cut off without ``dec_last``);
* the status counters of section 5 (they restart from zero, and the fabric
  copies show the old values until the first snapshot after the reset);
* the core copy of ITERATIONS, which returns to 4 and is then overwritten by
  the value of the CONTROL register through the crossing of section 5.3.

The memories keep their contents, which are never read before they are
written again. The framer pipeline has no reset (section 4.3).

2.2 Fabric reset
----------------

``hresetn`` is the synchronous reset of every hclk flip-flop that needs one.
It is timed as an AHB-Lite input (1.6 ns before the hclk edge). One hclk
cycle low is enough, because the crossings of section 5.3 recover on their
own from a reset of either side. A fabric reset returns CONTROL.ITERATIONS to
4, which is then sent to the core, and clears the fabric copies of the status
registers. They read 0 until the next snapshot arrives, at most three hclk
cycles plus 64 clk cycles after ``hresetn`` rises, outside a core reset. A
fabric reset leaves the core decoding.

2.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset.

==================  ==================================================================
Port                Behaviour in reset
==================  ==================================================================
LLR stream          ``llr_ready`` is 0 while the synchronized core reset is asserted (section 2.1) and until the writer is ready again.
Decision stream     ``dec_valid`` is 0 while the synchronized core reset is asserted (section 2.1).
AHB-Lite            No transfer is taken while ``hresetn`` is low. ``hreadyout`` is 1, ``hresp`` is OKAY and ``hrdata`` is 0. A write whose data phase ends with ``hresetn`` low is lost.
Framer bus          Not reset. Every beat passes during a core reset as at any other time.
==================  ==================================================================

After ``rst_n`` has been high for 8 clk cycles, ``llr_ready`` is high again
(both buffers are free). An AHB transfer in the first hclk cycle after
``hresetn`` rises is served normally.

After power-up, the core's ITERATIONS is undefined (1 to 16 iterations a
frame) until ``hresetn`` has been low once, and the status registers are
undefined until the first snapshot after the core's first reset
(section 5.2).

3 LLR input stream
==================

A frame is 384 beats of 32 bits on ``llr_data``. Beat v carries variable
group v. The signals are listed below.

============  =====  ========  ============================================================
Signal        Dir    Width     Function
============  =====  ========  ============================================================
llr_data      in     32        Eight LLRs of 4 bits, lane l in bits 4l+3 to 4l
llr_valid     in     1         Beat valid
llr_last      in     1         Last beat of a frame
llr_ready     out    1         The slice can take a beat
============  =====  ========  ============================================================

A beat is taken at a rising edge of clk when ``llr_valid`` and ``llr_ready``
are both 1. An LLR is 4-bit two's complement, where positive means that a 0 is
more likely. The value -8 is taken as -7. ``llr_ready`` does not depend on
``llr_valid`` in the same cycle and may fall in any cycle.

3.1 Framing
-----------

The writer counts the beats taken since the last beat with ``llr_last`` (or
since a core reset). The outcome of each case is given below.

====================================================  =====================================================
Case                                                  Outcome
====================================================  =====================================================
``llr_last`` on the 384th beat                        The frame is complete and is queued for decoding
``llr_last`` on beat 1 to 383 (short frame)           The frame is discarded and LLR_ERRORS counts one
384 beats without ``llr_last`` (overlong frame)       The frame is discarded with every beat up to and including the next ``llr_last``, and LLR_ERRORS counts one
====================================================  =====================================================

LLR_ERRORS counts a discarded frame at the clk edge after the one that takes
the beat that decides it: the beat with ``llr_last`` of a short frame, or the
384th beat of an overlong one. Every beat with ``llr_last`` returns the count
to 0, so the writer finds the
next frame boundary by itself after a core reset in the middle of a frame.
``llr_ready`` stays high while beats are being discarded.

3.2 Buffers and stalls
----------------------

Two frame buffers are used in turn. The writer fills one while the decoder
reads the other. ``llr_ready`` is low while neither buffer is free, that is,
while one frame waits for the decoder and another is being decoded. A buffer
becomes free when the last LLR read of its final iteration has been made. A
frame that waits is started as soon as the decoder is free and a decision slot
is free (section 4.1).

4 Decision output stream
========================

A frame leaves as 96 beats of 32 bits, in the order in which its LLRs
arrived. The signals are listed below.

============  =====  ========  ============================================================
Signal        Dir    Width     Function
============  =====  ========  ============================================================
dec_data      out    32        Decisions of variable groups 4k to 4k+3 in beat k, lane l of group 4k+i in bit 8i+l
dec_valid     out    1         Beat valid
dec_last      out    1         Beat 95 of a frame
dec_ready     in     1         The receiver takes the beat
============  =====  ========  ============================================================

A beat is taken at a rising edge of clk when ``dec_valid`` and ``dec_ready``
are both 1. Once ``dec_valid`` is 1 it stays 1, with ``dec_data`` and
``dec_last`` unchanged, until the beat is taken (a core reset aside). A
decision is 1 when the decoder takes the bit to be 1. While ``dec_valid`` is
0, ``dec_data`` and ``dec_last`` are 0.

4.1 Decision slots and back-pressure
------------------------------------

The decision store holds two frames. A frame may start decoding only while one
of the two slots is free. A slot becomes free when the last beat of its frame
has been taken and its syndrome check has ended. A receiver that holds
``dec_ready`` low therefore stops the decoder after the next frame, and then
the LLR stream through ``llr_ready``. No data is lost.

4.2 Rate
--------

With ``llr_valid`` and ``dec_ready`` held high, frames of N iterations leave
every 768 N clk cycles for N of 2 to 8, so at four iterations one frame
leaves every 3,072 cycles, within the specification's limit of 3,200. At one
iteration a frame waits for a decision slot, and frames leave in pairs, one
pair every 2,571 cycles. The first beat of a frame leaves after the
decisions of its final iteration are all written. The 96 beats of a frame
are not back to back, because the output streamer is served last at the
decision store. With ``dec_ready`` held high, the last beat leaves at most
1,773 cycles after the first (specification, section 5.3).

4.3 Framer bus
--------------

The framer's bus passes through two register stages on clk. The signals are
listed below.

===============  =====  ======  ============================================================
Signal           Dir    Width   Function
===============  =====  ======  ============================================================
fbus_in_data     in     512     Data
fbus_in_valid    in     1       Data valid
fbus_out_data    out    512     Data, two cycles after it was at ``fbus_in_data``
fbus_out_valid   out    1       ``fbus_in_valid`` delayed by exactly two cycles
===============  =====  ======  ============================================================

Every beat with ``fbus_in_valid`` high leaves exactly once, two clk cycles
later, whatever comes before or after it. While ``fbus_out_valid`` is low,
``fbus_out_data`` holds the last beat that left. The bus has no ready and no
reset. After power-up, ``fbus_out_valid`` is known two cycles after
``fbus_in_valid`` is driven.

5 AHB-Lite registers
====================

The slave port follows AHB-Lite with zero wait states for every legal
transfer. Its signals are listed below.

============  =====  ======  ============================================================
Signal        Dir    Width   Function
============  =====  ======  ============================================================
hsel          in     1       Slave select
haddr         in     8       Byte address
htrans        in     2       Transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
hwrite        in     1       Write
hsize         in     3       Transfer size (byte 0, halfword 1, word 2)
hwdata        in     32      Write data, in the data phase
hready        in     1       Previous transfer complete on the bus
hrdata        out    32      Read data
hreadyout     out    1       Transfer complete
hresp         out    1       Response (OKAY 0, ERROR 1)
============  =====  ======  ============================================================

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are 1. ``haddr[1:0]`` and ``hsize`` select byte lanes as
AHB-Lite defines. ``hrdata`` carries the register in the data phase of a read
and is 0 in every other cycle.

5.1 Register map
----------------

The registers are listed below. Reserved bits read as 0.

=======  ============  ======  ==============================================================
Offset   Name          Access  Fields
=======  ============  ======  ==============================================================
0x00     CONTROL       RW      [3:0] ITERATIONS, reset 4
0x04     STATUS        RO      [9:0] LAST_FAILS, [16] VALID, [17] CLEAN
0x08     FRAME_COUNT   RO      [15:0] frames checked since the core reset
0x0C     FAIL_COUNT    RO      [15:0] checked frames with LAST_FAILS not 0
0x10     LLR_ERRORS    RO      [15:0] LLR frames discarded since the core reset
0x14     ID            RO      0x4346_0100
=======  ============  ======  ==============================================================

The fields are defined below.

=============  ==============================================================================
Field          Meaning
=============  ==============================================================================
ITERATIONS     Decoding iterations of each frame, 1 to 8. Taken by the core when a frame starts.
LAST_FAILS     Constraints that the output word of the last checked frame breaks, 0 to 512
VALID          At least one frame has been checked since the core reset
CLEAN          VALID is 1 and LAST_FAILS is 0
FRAME_COUNT    Wraps at 2^16
FAIL_COUNT     Wraps at 2^16
LLR_ERRORS     Wraps at 2^16
=============  ==============================================================================

5.2 Access rules
----------------

The outcome of each kind of access is given below.

===========================================================  ==================================================================
Access                                                       Outcome
===========================================================  ==================================================================
Read of a register, any size                                 OKAY, the whole register on ``hrdata``
Write to CONTROL that includes byte 0, hwdata[3:0] 1 to 8    OKAY, ITERATIONS takes ``hwdata[3:0]``
Write to CONTROL that includes byte 0, hwdata[3:0] 0 or 9+   OKAY, ITERATIONS unchanged
Write to CONTROL that leaves out byte 0                      OKAY, no change
Write to STATUS, FRAME_COUNT, FAIL_COUNT, LLR_ERRORS or ID   ERROR, no change
Any transfer to offset 0x18 or above                         ERROR, no change
IDLE or BUSY transfer                                        OKAY, no change
===========================================================  ==================================================================

Bits 31 to 4 of a CONTROL write are ignored, and a size of 3 or more is taken as
a word. An ERROR response takes two cycles, as AHB-Lite requires: ``hreadyout`` low
with ``hresp`` high, then ``hreadyout`` high with ``hresp`` high.

A write to CONTROL during a frame takes effect at the next frame start. The
value reaches the core within 64 clk cycles after the write's data phase, so
a frame that starts later than that uses it. A read of CONTROL returns the
value written, at once.

The status registers are a snapshot of the core's counters, copied to the
fabric domain as one set, so they always agree with each other. A frame's
check ends, and the core's counters take the frame, at most 819 clk cycles
after the frame's first decision beat is first offered.
Outside a core reset, a snapshot is at most 64 clk cycles old when it is
read. During a core reset the status registers keep the last snapshot taken
before it. The first snapshot after the reset arrives within 34 clk cycles
plus three hclk cycles after ``rst_n`` rises, which is at most 50 clk
cycles. Until then, a snapshot that is read is at most 66 clk cycles older
than the reset is long. A core reset that begins before the first snapshot
after the previous one has arrived counts, for these figures, as part of
that reset.

5.3 Clock-domain crossings
--------------------------

Both directions use a handshake that runs continuously. The sender loads a
data register, which has no reset, and toggles a request. The receiver
synchronizes the request, takes the data and toggles an acknowledge, which
the sender synchronizes in turn. The data register changes only while no
request is outstanding, so the receiver can never take a changing value. The
request and acknowledge toggles are reset by their own domain's reset, and
the synchronizer stages by none. After its own reset a sender waits 3 hclk
cycles (fabric side) or 31 clk cycles (core side) before it loads its data
register, so that a request cut short by the reset has settled at the
receiver first. In its own reset and for 7 clk cycles (core side) or 3 hclk
cycles (fabric side) after it, a receiver sets its acknowledge to the
synchronized request and takes nothing, so that it never takes a request
that its sender already counts as answered, and a request that a reset of
the other side at the same time leaves unknown has settled before the first
take. The round that this answers is not lost, since the sender sends again
in every round. The outcome of a reset in each cycle of a transfer is given
below.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Fabric reset while ITERATIONS is in flight          The core takes either the old or the new value, never another; the fabric side then sends 4
Core reset while ITERATIONS is in flight            The core restarts at 4 and then takes the CONTROL value
Either reset while a status snapshot is in flight   The fabric side takes either the whole old or the whole new snapshot; the next snapshot follows
==================================================  ==================================================================

6 Scan
======

The scan ports are listed below. They are used in the shift mode only.

============  =====  ======  ============================================================
Signal        Dir    Width   Function
============  =====  ======  ============================================================
scan_en       in     1       Shift enable for every scan flip-flop and clock-gate test enable
scan_in       in     72      Chain inputs
scan_out      out    72      Chain outputs
============  =====  ======  ============================================================

Chains 8t to 8t+7 belong to tile t, chains 64 to 70 to the top level's core
domain and chain 71 to its fabric domain. Chains are stitched in the layout,
so in the RTL ``scan_out`` is 0. ``scan_en`` must be 0 in the functional mode.

7 Check tile
============

The check tile decodes one constraint every 12 cycles, in lockstep with the
other seven. Its ports are listed below.

================  =====  ======  ============================================================
Signal            Dir    Width   Function
================  =====  ======  ============================================================
clk               in     1       Core clock
rst_n             in     1       Synchronous reset from the top, active low, registered once inside
in_valid          in     1       A priori message valid
in_first          in     1       Section 0 of a constraint
in_message        in     4       A priori message, -7 to +7
out_valid         out    1       An extrinsic pair is on the outputs
out_first         out    1       Pair 0
out_extrinsic_a   out    4       Extrinsic of section 6+j in pair j
out_extrinsic_b   out    4       Extrinsic of section 5-j in pair j
out_decision_a    out    1       Decision of section 6+j
out_decision_b    out    1       Decision of section 5-j
scan_en           in     1       Scan enable
scan_in           in     8       Chain inputs
scan_out          out    8       Chain outputs, 0 in the RTL
================  =====  ======  ============================================================

Every input meets a flip-flop first and every output leaves a flip-flop.

7.1 Timing
----------

A constraint is 12 consecutive cycles with ``in_valid`` at 1, and
``in_first`` at 1 with section 0. Counting from the cycle in which section 0
is at the input pins as cycle 0, section s is at the pins in cycle s, and
pair j is at the output pins in cycle 26 + j with ``out_valid`` at 1 and
``out_first`` at 1 for pair 0. The last extrinsic therefore leaves 20 cycles
after section 11 arrives. The next constraint may start in cycle 12 or in any
later cycle. ``in_valid`` never falls inside a constraint, and ``in_first``
never rises less than 12 cycles after the previous one. Outside a
constraint, ``in_valid`` without ``in_first`` is ignored. While ``out_valid``
is 0, ``out_first`` is 0 and the other outputs hold their last values.

7.2 Reset
---------

The tile registers ``rst_n`` once. While the registered reset is asserted the
tile ignores its inputs, and a constraint that is in flight is dropped. If
``rst_n`` is low at the pin in cycle u, ``out_valid`` and ``out_first`` are 0
from cycle u + 2 (a pair already in the output register is still shown in
cycle u + 1). If ``rst_n`` is high at the pin for the first time in cycle u, a
constraint that starts in cycle u is dropped and one that starts in cycle
u + 1 or later is taken. The data outputs hold their values through a
reset.
