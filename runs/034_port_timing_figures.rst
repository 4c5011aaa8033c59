.. ============================================================================
.. 034_port_timing_figures.rst : crossing sweep at slow hclk, store port timing
.. ============================================================================

=====================================================
Run 034: cranefly_fec, Port Timing Figures on the RTL
=====================================================

1 Purpose
=========

The interface document gains an hclk period range of 4.0 to 5.3 ns and
rules for the decision stream's rate and the status registers' timing. This
run checks the figures on the RTL of commit e93979c (revision 1.2, the RTL
of release 1.3). Nothing is built or laid out.

2 Crossing sweep at slow hclk periods
=====================================

``make check-crossing-reset`` sweeps hclk at 3.7, 4.0 and 4.3 ns, and its
bench is locked. A copy of the bench with the periods set to 4.6, 5.0 and
5.3 ns, built and run as the make target does (Icarus, 11 s), failed in 105
of 8,760 cases, every one on the interface's bound for a snapshot read
before the first snapshot after a core reset (at most 62 clk cycles older
than the reset is long):

.. code-block:: text

   CROSSING FAIL core_reset hclk 5.3 ns phase 0.95 ns length 7 offset 31: snapshot 71.75 clk cycles old around the reset, limit 69.0
   CROSSING SUMMARY core_reset: 7680 cases, control failed in 0, status failed in 0
   CROSSING FAIL 105 of 8760 cases, 187042 captures checked

No capture failed. The largest figures by period are listed below, in clk
cycles (3.7 to 4.3 ns from the locked bench, 4.6 to 5.3 ns from the copy).

=========  ==================  ======================  ========================  ============
hclk (ns)  Age outside reset   First snapshot after    Age beyond reset length   Cases over 62
=========  ==================  ======================  ========================  ============
3.7        20.15               45.05                   54.05                     0
4.0        21.95               45.95                   55.95                     0
4.3        23.75               46.85                   58.75                     0
4.6        25.55               47.75                   60.75                     0
5.0        27.95               48.95                   62.95                     10
5.3        29.75               49.85                   65.15                     95
=========  ==================  ======================  ========================  ============

The bound grows with the hclk period, so the interface now gives 66 cycles
for the whole range. The other figures hold at 5.3 ns: 64 cycles of age
outside a reset, and 34 clk plus three hclk cycles (49.9 at 5.3 ns) to the
first snapshot. ``make check-crossing-reset-slow`` (commit 2365727) makes
the copy from the locked bench by two substitutions, with the limit at 66,
and passed 8,760 cases with 187,042 captures in 12 s. Its bad case,
``make check-crossing-reset-slow-bad``, keeps the limit at 62 and failed
as it should (105 of 7,680 core-reset cases, the first at 5.0 ns). The
locked bench and ``make check-crossing-reset`` are unchanged and pass.
A first version of this change edited the locked bench itself (commit
3e9a4d1), which failed the lock check in CI. It was set back in commit
2365727.

3 Decision store port and frame rate
====================================

The specification, section 5.3, derives the port timing from the store's
priorities. A probe bench outside the repository confirmed it. It drives
the top's ports with frames back to back, writes ITERATIONS once, holds
``dec_ready`` high or drops it at random, and reads the frame start and the
syndrome check's count cycle from inside the design (Verilator 5.046, clk
at 1 ns, hclk at 4 ns). Its figures are listed below, in clk cycles.

==========  ============================  ==================  =================================
Iterations  Frame starts apart            First to last beat  First beat offered to count taken
==========  ============================  ==================  =================================
1           768 and 1,803 (2,571 a pair)  1,769 and 189       819, and before the first beat
2           1,536                         954                 771
3           2,304                         954                 771
4           3,072                         954                 771
8           6,144                         954                 771
==========  ============================  ==================  =================================

At one iteration the first frame of a pair waits for its check and for the
next frame's check before its last 45 words (1,769 cycles against the
bound of 1,773), and the second leaves at full rate. With ``dec_ready``
low in 20% or 50% of cycles (three seeds each, one iteration), the count
was still taken 819 cycles after the first beat at the latest. The frame
start to the last decision word took 795 cycles, as derived. At hclk
5.3 ns the probe also read 18.9 ns at most from a CONTROL write's data
phase to the core's copy (400 writes, limit 64 clk cycles) and 29.2 ns from
``hresetn`` rising to the first snapshot (400 fabric resets, limit three
hclk plus 64 clk cycles).

4 Not checked
=============

The probe bench is not part of the repository and its figures cover the
traffic that it drove. The top bench still runs at hclk periods of 4.0, 4.3
and 3.7 ns only, since its twelve runs are the sign-off command's maximum,
so the range's slow end is covered by the crossing sweep and the probe
alone.
