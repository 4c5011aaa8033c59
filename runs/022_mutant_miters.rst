.. ============================================================================
.. 022_mutant_miters.rst : tile mutant survivors in SBY miters
.. ============================================================================

=========================================
Run 022: check_tile, Mutant Miters in SBY
=========================================

1 Method
========

The tile's whole sign-off run leaves 7 of the 30 mutants of its default
draw alive (numbers 5, 7, 13, 15, 19, 22 and 29 of run 017's
``mutants.csv``), and three bench attempts caught none of them. This run
puts each survivor beside the frozen tile in a miter and asks a solver
whether any input sequence tells them apart. ``make mutant-miters``
(``formal/run_miters.py``) takes the sign-off run's mutant netlist, in which
each mutant is switched on by a select input, fixes the select at 0 for the
reference copy and at the mutant's number for the other, and runs
``formal/mutant_miter.sby`` on the pair. A null miter
(``formal/null_miter.sby``) first proves that the reference copy equals the
tile's RTL as read by read_slang, so both copies stand for the frozen RTL.

The harness (``formal/mutant_miter.sv``) takes two solver steps a clock
cycle (SBY's multiclock mode), so that the two mutants that invert a row
clock gate's clock (5 and 19) move their row's update to the falling edge as
in simulation. The clock gates are modelled as the kit's cell: a latch
transparent while the clock is low, ANDed with the clock. Every register
starts at zero, which the tile reads as a reset released in the cycle
before the first. The inputs change only with the rising edge. Two settings
are checked.

=======  ==========================================================================  ==========================================
Setting  Inputs                                                                      Pins compared
=======  ==========================================================================  ==========================================
free     Every input free in every cycle, scan_en included                           Every output pin in every step
legal    Interface section 7: scan_en 0, in_message -7 to +7 while in_valid is 1,    Every output pin in every cycle: valid and
         constraints of 12 cycles with in_first in the first, in_first never less    first always, and the data pins, which the
         than 12 cycles after the previous one, resets of any length at any time,    interface fixes in every cycle because they
         a constraint cut short once the tile has registered the reset, and a        hold their last values while out_valid is 0
         restart in cycle u or u + 1 after it
=======  ==========================================================================  ==========================================

Each setting has a bounded search and a proof. Both run on ABC after signal
correspondence (``scorr``), which merges the registers that the two copies
share outside the mutant's fan-out (6,233 latches to 1,926 for mutant 29 in
the legal setting, measured on a trial run's circuit). The bounded search is
``abc bmc3`` to 200 steps, the start and 99 cycles. That covers, for
example, a constraint from cycle 0, a one-cycle reset in cycle 12 that drops
it, a restart in cycle 14 and a second constraint from cycle 26, whose last
pair is at the pins in cycle 57. The proof is ``abc pdr``. Each SBY run
has a time limit of 3,600 s, and a run that reaches it is undecided. A trace
is replayed by Yosys's simulator from ABC's witness (SBY's ``vcd_sim``), and
only a replay in which an assertion fails counts. No verdict rests on an
SMT solver, because ABC's engines work on the bit-level circuit. In a trial
run of the same miter the z3 replay of SBY's aigsmt option took 694 s for
the bad case's trace of 53 steps, against 217 s for the whole run with the
simulator here, so the simulator replays every trace.

The bad case is mutant 27 (``u_forward.g_state[0].partner_metric[0]``
inverted in the forward compare of state 0), which the bench catches and
which sits in the same kind of logic as survivor 15. ``make mutant-miters``
fails unless its miter gives a trace in both settings, the null miter is
proved, and every other run ends with a trace, a proof or its time limit.

2 Results
=========

``make mutant-miters BUILD=<run 017's build> MITER_JOBS=8`` ran at commit
2d310c1 on run 017's tile sign-off (``build/signoff/check_tile/mutants``),
eight miters side by side, from 19:14 to 23:14. Its summary:

.. code-block:: text

   null miter (RTL against the netlist with no mutant, free inputs): PASS
   mutant 27 (bad case):
     legal: trace at step 53 (cycle 26)
     free: trace at step 53 (cycle 26)
   mutant 5 (survivor):
     legal: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
   mutant 7 (survivor):
     legal: undecided (no trace within 30 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: trace at step 61 (cycle 30)
   mutant 13 (survivor):
     legal: undecided (no trace within 100 cycles, pdr timed out at 3601 s)
     free: trace at step 59 (cycle 29)
   mutant 15 (survivor):
     legal: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
   mutant 19 (survivor):
     legal: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: trace at step 47 (cycle 23)
   mutant 22 (survivor):
     legal: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
   mutant 29 (survivor):
     legal: undecided (no trace within 26 cycles, bmc3 timed out at 3601 s, pdr timed out at 3601 s)
     free: trace at step 49 (cycle 24)
   PASS miters: null miter proved, bad case 27 traced in both settings; 7 survivors in two settings: 4 trace, 0 proved, 10 undecided

The outcome of each survivor is listed below.

======  ================================================  ===================================  ===================================
Mutant  Change                                            Legal inputs                         Free inputs
======  ================================================  ===================================  ===================================
5       Message row 0/6 clocked on the falling edge       undecided, no trace in 26 cycles     undecided, no trace in 26 cycles
7       Metric file row 1, backward_metric[49] inverted   undecided, no trace in 30 cycles     trace, cycle 30
13      Unit B partner_operand bit 1 stuck at 0           undecided, no trace in 99 cycles     trace, cycle 29
15      Backward state 8 compare, own_metric[2] at 0      undecided, no trace in 26 cycles     undecided, no trace in 26 cycles
19      Message row 2/2 clocked on the falling edge       undecided, no trace in 26 cycles     trace, cycle 23
22      Load slot kept through reset                      undecided, no trace in 26 cycles     undecided, no trace in 26 cycles
29      Unit B one_sum[52] bit 4 stuck at 0 in a compare  undecided, no trace in 26 cycles     trace, cycle 24
======  ================================================  ===================================  ===================================

No survivor gave a trace under the interface's rules, so no bench case
follows and the tile's mutant figure stays at 23 of 30. No survivor was
proved under the interface's rules either. Mutant 13 has no legal trace in
the first 99 cycles, which covers a reset, a restart and two constraints,
but its proof timed out, so it is bounded and not closed. For the other six,
the bounded search stopped at step 52 (60 for mutant 7), the last step
before the first output pair can reach the pins in cycle 26 (or four cycles
after it), so the legal setting shows next to nothing for them beyond what
the tile's timeline gives. The proofs of all seven timed
out in the legal setting, at frames 13 to 24 of PDR.

With free inputs, mutants 7, 13, 19 and 29 give traces. Each trace sets
scan_en at 1 in some cycles, which opens every row clock gate of the
functional RTL, and breaks the framing rules (in_first in consecutive
cycles or in_valid falling inside a constraint), and messages of -8 occur
too. Mutant 19's trace starts two constraints one cycle apart, so its row
is read in the cycle in which it is written. For mutants 5, 15 and 22 the free setting is undecided too: no
trace in the first 26 cycles, and the proof timed out at frames 14 to 17.

3 Reading the Outcome
=====================

The bounded searches run into the same wall for six survivors: at the first
cycle in which an output pair can differ, the solver must show for every
legal set of twelve messages that a changed compare, a changed stored
metric or a renamed slot leaves the outputs alone, and neither engine
finished that step within an hour. The bad case of the same kind gave its
trace at that step in 217 s, so the wall is the proof of absence, not the
search. Only mutant 13 passed it. A proof under the interface's rules
would need a relation between the two copies' metrics, for example that
illegal-state path sums stay below the best codeword sum by more than the
mutant moves them, and PDR did not find one within the limit.

The four attempts now stand as follows: three bench attempts and this
solver attempt leave all seven survivors undecided by a solver under the
interface's rules, with the reasoning of the pending row unchanged. The
design, the draw and the bar are unchanged.

4 Not Checked
=============

* No survivor is closed in either setting, so no row of signoff/pending
  becomes a ``tool:`` row, and the sign-off command's own count of mutants
  proved equivalent (0) stands.
* The legal setting's reset window lets in_valid and in_first take any
  value from the cycle after rst_n falls at the pin to cycle u + 1. It does
  not let in_valid fall inside a constraint in the cycle in which rst_n
  first falls, because the tile still takes that cycle's inputs.
* The harness's own assumptions were not checked for vacuity beyond the bad
  case's legal trace, which runs a whole constraint and a second one after a
  gap.
* The runs shared the machine with a clean ``make signoff`` (run 021), so
  the time limits bought less than an hour of a free core each.
