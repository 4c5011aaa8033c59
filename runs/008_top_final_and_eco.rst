.. ============================================================================
.. 008_top_final_and_eco.rst : top routed to GDS, threshold ECO, sign-off
.. ============================================================================

=============================================
Run 008: cranefly_fec Routing, ECO, Sign-off
=============================================

1 Setup
=======

The top of run 007 was routed again from its clock-tree database, with the
inputs of run 007 unchanged (commit 0de7237), on 8 threads. The finishing
stage then ran the threshold-swap ECO of ``flow/common/eco.tcl``, first with
hold repair only (commit 0de7237), then with setup repair ahead of it
(commit e38c83d).

2 Detailed routing
==================

Detailed routing repeated run 007 violation for violation and ended clean
after 20 iterations, in 3 h 6 min. Iterations 0 to 3 took 27, 35, 20 and 14
minutes, and the stubborn-tile iteration 16 took 15.

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ========  =======
Iteration  0       1      2      3    4    5    6    7    8    9    10-15     16-19
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ========  =======
Left       10,526  3,056  2,734  529  335  215  180  142  141  86   68 to 12  1 to 0
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ========  =======

3 Timing on the routed wires
============================

On OpenRCX extraction the routed top missed setup as well as hold, although
global routing had met setup by 2.4 ps. The setup misses are four
``u_schedule.entry`` flip-flops behind a decoder whose BUFx2 fanout tree
reaches 250 ps of slew.

.. code-block:: text

   before  hold WNS    -26.9 ps TNS    -348.7 ps, setup WNS    -47.3 ps TNS    -117.0 ps

A buffer inserted on the routed database would need a new detailed route,
and ``detailed_route`` on a routed database rips up every net: on the routed
tile with one hold buffer, its first iteration stood at 177,835 violations
halfway through. The ECO therefore only swaps cells to another threshold
flavour of the same footprint, which changes no wire. Setup swaps go one
flavour faster (RVT, LVT, SLVT) and are undone where a hold path through
the cell falls short of the 5 ps margin, and hold swaps go one flavour
slower and are undone where a setup path through the cell turns negative.

=====================  ==============  ==============  ============
Figure (flow, RCX)     Routed          Hold swaps      Setup first
=====================  ==============  ==============  ============
Setup WNS              -47.3 ps        -47.3 ps        +2.6 ps
Setup TNS              -117.0 ps       -117.0 ps       0
Hold WNS               -26.9 ps        -23.7 ps        -23.7 ps
Hold TNS               -348.7 ps       -76.4 ps        -76.4 ps
Swaps                  --              224             36 + 224
=====================  ==============  ==============  ============

The hold misses left are scan hops and input ports whose paths hold no
cell other than the launching flip-flop, or none at all (``scan_in[68]``,
``dec_ready``), so a slower flavour cannot close them.

4 Sign-off
==========

The first sign-off run took the database with hold swaps only, and was
stopped after 22 minutes, when the second database was ready. It had failed
these checks:

* structure: nine ``hrdata`` bits that always read 0 and 29 unread
  ``hwdata`` and ``htrans`` bits, not listed. They are now listed with their
  reasons.
* slack: setup -47.3 ps, hold -23.7 ps at FF in func, and hold -148 ps in
  shift at up to 295 endpoints, all from ``scan_en``. Its hclk budget was
  checked against clk's flip-flops, whose clock arrives about 350 ps later
  than hclk's. The shift mode now confines each budget to its own clock by
  two false paths through ``scan_en`` across the clocks.
* electrical: 194 pins over the 0.32 ns slew limit at SS, the worst the
  inputs of register leaves 10 and 11 (0.41 ns), the rest data pins of
  weak drivers on long routes.
* clocks: port skew up to 99.6 ps against 50 ps at 20 of 1,114 port
  registers (``u_output_streamer.beat``), clock slew at TT up to 158.6 ps
  against 60 ps at 45 pins.
* lvs: two M2 shapes of the database, at (2.856, 81.963) and
  (2.856, 130.257) um, are missing from the GDS (cause not found).

IR drop passed (static, at the 192 VDD and 154 VSS feed points), as did
grid, power, crossings, equivalence, the benches, coverage and gate-level
simulation.

The second run (commit c2638f9) took the database with setup and hold swaps.
Setup then missed only at ``dec_ready`` (-10.7 ps at SS, 1 endpoint), hold
at FF stayed at -23.7 ps (5 endpoints, ``u_syndrome_check.syndrome[4]`` to
``syndrome[1]``), the shift mode's ``scan_en`` misses were gone, and
structure, mutants and IR passed. Electrical, clocks and lvs failed as
before, and two new failures followed:

* exceptions and constrained: the two false paths matched no path for the
  exception check and left the scan enables of the other clock's
  flip-flops unbounded. ``scan_en`` is now driven against clk alone
  (commit 374c65b), which run 009 passed.
* routing: 3,600 spacing and end-of-line violations on M2 to M7, with the
  note below. The ECO had extracted parasitics in the finishing session, and
  ``extract_parasitics`` drops the router's patches from the wires it reads,
  so the database that it wrote had lost them. The ECO now extracts in a
  session of its own (commit 4bc5655).

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

DRC failed for the same cause: 14,226 V1 enclosures by M2 and 2,022
corner-to-corner spacings on M2 and M3, on the 156 of 777 windows that the
deck sampled. The run ended as follows:

.. code-block:: text

   SIGNOFF FAIL cranefly_fec (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical, constrained, exceptions; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

5 Not checked
=============

The hand-off views of this database were not written, since run 009
replaces it.
