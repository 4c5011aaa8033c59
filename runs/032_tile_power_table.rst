.. ============================================================================
.. 032_tile_power_table.rst : check tile power by unit, kind and clock part
.. ============================================================================

=============================================
Run 032: check_tile, Power by Unit and Clock
=============================================

1 Measurement
=============

The tile of release 1.3 is run 013's database, signed off again in run
030's build. That sign-off wrote the power of every leaf instance at TT
(5.6496 mW, of which sign-off counts 1.3953 mW as clock), with the TT SPEF,
the TT Liberty of all three threshold voltages and the activity of the tile
bench's ``workload`` test on the final netlist (seed 1, 5,376 constraints
over 64,557 cycles with clk at 1 ns). Every figure below comes from that
run's power table, database, parasitics and activity, read by ``make
tile-power`` with ``TILE_POWER_RUN`` naming run 030's tile sign-off folder
and ``BUILD`` a work folder of its own. It ran in 45 s on two threads.

The script puts every instance in one row by its name, and the clock tree
in a row of its own, traced from each clock pin up through buffers,
inverters and gates to the clock port, with the tree's dummy loads. The
rows must add up to the report's ``power_mw`` within 0.01%, and the clock
row to its ``clock_power_mw``. The power table gives one figure per
instance, so the flip-flops' clock pins are measured in a timer session of
the script's own. It reads the same 15 Liberty files, the database, the TT
SPEF, the power run's port constraints and the activity file, which sets
the toggle rate and duty of every pin and input port through
``sta::set_power_pin_activity`` and ``sta::set_power_input_port_activity``.
Its per-instance power must match the table within 0.1% over the tile.
Every register pin but the clock (data, scan in, scan enable and the
output) is then set to zero activity and each register is read again. That
remainder less its leakage is the register's clock-pin power. It is
internal power of the register and lies inside the unit rows, while the
switching of the clock pin's capacitance is charged to the tree cell that
drives it. The clock port is taken from the mode's constraints, which are
read only after the last power figure, because the power run defines no
clock.

.. code-block:: text

   tile_power check_tile: 87068 instances, 87068 table rows, 5.6496 mW
   PASS tile_power check_tile: session 5.6496 mW against the table's 5.6496 mW (0.0000%), worst instance u_output_gate/u_icg off by 0.0000 uW
   PASS tile_power check_tile: 87068 instances in 8 rows, 5.6496 mW as in the report, clock tree 1.3953 mW, flip-flop clock pins 0.7262 mW

The session matched every instance of the table to within 0.0001 uW. The
whole report is written to ``build/scripts/tile_power/check_tile.txt``.

2 Power by Unit and Kind
========================

The rows and their kinds are listed below. Control is ``u_control`` with
the top module's own cells, and its count leaves out the 72,883 fillers
and taps, which draw nothing.

==============  ======  ===========  ============  ==========  ========  =======
Unit            Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
==============  ======  ===========  ============  ==========  ========  =======
u_forward       2,490   0.5190       0.5229        0.0025      1.0444    18.49%
u_backward      2,500   0.5242       0.5536        0.0025      1.0803    19.12%
u_extrinsic_a   2,451   0.4999       0.2572        0.0030      0.7601    13.45%
u_extrinsic_b   2,415   0.4687       0.2201        0.0030      0.6917    12.24%
u_message_file  687     0.0785       0.0161        0.0010      0.0955    1.69%
u_metric_file   2,498   0.3113       0.0652        0.0038      0.3803    6.73%
Control         554     0.0995       0.1017        0.0007      0.2019    3.57%
Clock tree      590     0.7703       0.6213        0.0038      1.3953    24.70%
Total           14,185  3.2713       2.3581        0.0202      5.6496    100%
==============  ======  ===========  ============  ==========  ========  =======

Internal power is 57.90% of the total, switching 41.74% and leakage 0.36%.
Control is split below. The top module's other cells are 98 placement
buffers (0.0576 mW), 247 hold buffers (0.0141 mW), 31 netlist cells
(0.0140 mW) and 36 port buffers (0.0110 mW). The rule goes by name, so they
count with control even where they sit on a unit's nets.

=======================  =====  ========  =======
Part                     Cells  Total mW  Share
=======================  =====  ========  =======
u_control                123    0.0797    1.41%
Top module, registers    19     0.0256    0.45%
Top module, other cells  412    0.0966    1.71%
=======================  =====  ========  =======

3 Clock Tree
============

The clock tree's parts and the flip-flops' clock pins are listed below.
Every tree buffer is BUFx12f_ASAP7_75t_L, as ``CTS_BUF_LIST`` asks, while
the tree builder's 134 dummy loads are inverters of 15 kinds (INVx1 to
INVx8 and CKINVDCx5p33 to CKINVDCx16, L and SL). The clock-pin row is
contained in the unit rows of section 2, so the last row is the clock's
whole share and is not part of the total.

=======================================  =====  ===========  ============  ==========  ========  =======
Part                                     Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share
=======================================  =====  ===========  ============  ==========  ========  =======
Buffers above the gates (BUFx12f)        52     0.2980       0.2106        0.0002      0.5088    9.01%
Buffers below the gates (BUFx12f)        331    0.3940       0.3974        0.0022      0.7937    14.05%
Dummy loads (inverters)                  134    0.0402       0.0000        0.0013      0.0415    0.73%
Clock gates (ICGx1_ASAP7_75t_R)          73     0.0380       0.0133        0.0000      0.0513    0.91%
Clock tree                               590    0.7703       0.6213        0.0038      1.3953    24.70%
Flip-flop clock pins, in the unit rows   2,146  0.7262       --            --          0.7262    12.85%
Clock tree and flip-flop clock pins      2,736  1.4965       0.6213        0.0038      2.1215    37.55%
=======================================  =====  ===========  ============  ==========  ========  =======

The clock pins are 46.7% of sign-off's 1.5562 mW of sequential power. A
register clocked in every cycle draws about 1.01 uW at its clock pin (the
35 of ``u_control`` draw 0.0355 mW), and a gated one draws in proportion
to its gated clock's toggle rate (0.021 uW behind the message file's
gates at 0.0416 toggles per ns).

The clock's power is listed below by the unit of the gate, or of the
register where no gate is above it. The trunk above every gate (52
buffers and 4 dummy loads, 0.5139 mW) feeds the clock pins of the 73 gates
and of the 44 ungated registers.

==============  =====  ========  ==============  ===============  =======  =================  =======
Unit            Gates  Gates mW  Below gates mW  Gated registers  Pins mW  Ungated registers  Pins mW
==============  =====  ========  ==============  ===============  =======  =================  =======
u_forward       1      0.0023    0.1295          112              0.1137   0                  0
u_backward      1      0.0023    0.1214          112              0.1137   0                  0
u_extrinsic_a   6      0.0093    0.2164          358              0.1819   0                  0
u_extrinsic_b   6      0.0094    0.2267          358              0.1819   0                  0
u_message_file  48     0.0201    0.0220          192              0.0041   0                  0
u_metric_file   10     0.0064    0.1025          960              0.0812   0                  0
u_control       0      0         0               0                0        35                 0.0355
Top module      1      0.0015    0.0116          10               0.0051   9                  0.0091
==============  =====  ========  ==============  ===============  =======  =================  =======

4 Clock Gates
=============

Each gate is listed below with the registers that it clocks through the
tree below it. The enable duty is the duty of the gate's ENA pin in the
activity file. The enable changes only at clock edges, so the duty is the
fraction of workload cycles in which it is high. The gated clock's toggle
rate comes from the GCLK pin's entry, where clk reads 2.0000 per ns. The
48 message-file rows and the 10 metric-file rows are given per gate.

===========================================  =====  =========  ========  ===========  =======  ===========  ================  =======
Gate                                         Gates  Registers  ENA duty  GCLK per ns  Gate mW  Cells below  Below mW          Pins mW
===========================================  =====  =========  ========  ===========  =======  ===========  ================  =======
u_forward/u_gate                             1      112        0.9993    1.9986       0.0023   16           0.1295            0.1137
u_backward/u_gate                            1      112        0.9993    1.9986       0.0023   16           0.1214            0.1137
u_extrinsic_a/g_stage[1].u_gate              1      202        0.4997    0.9993       0.0015   28           0.1125            0.1025
u_extrinsic_a/g_stage[2].u_gate              1      100        0.4997    0.9993       0.0015   16           0.0548            0.0508
u_extrinsic_a/g_stage[3].u_gate              1      28         0.4997    0.9993       0.0016   4            0.0147            0.0142
u_extrinsic_a/g_stage[4].u_gate              1      16         0.4997    0.9993       0.0016   4            0.0125            0.0082
u_extrinsic_a/g_stage[5].u_gate              1      7          0.4997    0.9993       0.0015   4            0.0111            0.0036
u_extrinsic_a/g_stage[6].u_gate              1      5          0.4997    0.9993       0.0015   4            0.0109            0.0026
u_extrinsic_b/g_stage[1].u_gate              1      202        0.4997    0.9993       0.0017   31           0.1232            0.1026
u_extrinsic_b/g_stage[2].u_gate              1      100        0.4997    0.9993       0.0015   16           0.0546            0.0508
u_extrinsic_b/g_stage[3].u_gate              1      28         0.4997    0.9993       0.0015   4            0.0144            0.0142
u_extrinsic_b/g_stage[4].u_gate              1      16         0.4997    0.9993       0.0016   4            0.0125            0.0082
u_extrinsic_b/g_stage[5].u_gate              1      7          0.4997    0.9993       0.0016   4            0.0111            0.0036
u_extrinsic_b/g_stage[6].u_gate              1      5          0.4997    0.9993       0.0015   4            0.0109            0.0026
u_message_file row gates, each               48     4          0.0208    0.0416       0.0004   3            0.0005            0.0001
u_metric_file row gates, each                10     96         0.0833    0.1666       0.0006   15 or 16     0.0100 to 0.0106  0.0081
u_output_gate                                1      10         0.4997    0.9993       0.0015   4            0.0116            0.0051
===========================================  =====  =========  ========  ===========  =======  ===========  ================  =======

No gate sits below another. The registers that no gate covers are listed
below, 44 of 2,146, by their synthesized names without the ``$_DFF``
suffix.

==========  =========  =======  ====================================================================
Unit        Registers  Pins mW  First names
==========  =========  =======  ====================================================================
u_control   35         0.0355   ``accepting``, ``first_pair[1]`` to ``first_pair[3]``
Top module  9          0.0091   ``input_first``, ``input_message[0]`` to ``[3]``, ``input_valid``,
                                ``out_valid``, ``out_first``, ``reset_n_register``
==========  =========  =======  ====================================================================

5 Reading the Table
===================

The clock tree is the largest single row at 24.7%, and with the
flip-flops' clock pins the clock draws 2.12 mW, 37.6% of the tile. The two
recursions draw 2.12 mW together (37.6%), about half of it switching
power, and the extrinsic units 1.45 mW (25.7%).
The register files draw 0.48 mW (8.4%), control 0.20 mW.

The table points to four places where power could be saved.

* Tree buffer sizes. The 383 BUFx12f draw 1.30 mW, 93% of the tree.
  Small branches carry the same cell, so each message-file row gate
  drives its 4 registers through 3 buffers, and stages 5 and 6 of each
  extrinsic unit drive 7 and 5 registers through 4 tree cells that draw
  three to four times those registers' own clock-pin power. A tree
  allowed smaller buffers may draw less, but what it would draw, and its
  skew, were not measured.
* Gates with low enable duty. The register files' gates are open in 2.1%
  and 8.3% of the cycles, so their 1,152 registers draw 0.085 mW at their
  clock pins and 0.12 mW in the buffers below. These gates already work.
  The recursions' gates are open in 99.93% of the cycles of this workload,
  so their 224 registers and 32 tree cells run as if ungated (0.23 mW of
  pins, 0.25 mW of buffers), and the extrinsic and output gates are open
  in 49.97%. A saving from gating would need enables that are low more
  often in the workload that is signed off.
* Registers without a gate. The 44 ungated registers draw 0.045 mW at
  their clock pins (0.8%), which bounds what a gate could save there
  besides its share of the trunk. The input stage's registers take their
  inputs in every cycle, and ``in_valid`` is high in 99.93% of this
  workload's cycles.
* Leakage share. Leakage is 0.020 mW, 0.36% of the tile at TT, and 0.004
  mW of it is in the clock tree, so a change of threshold voltage for
  leakage alone would save little at this corner.

6 Not Checked
=============

Every figure is at TT on one workload, the tile bench's ``workload`` test
with seed 1. Other corners, other seeds and idle or partly loaded streams
were not measured. Glitch power is left out, because the activity comes
from a run without cell delays, as sign-off notes. The tree's switching
power was not split into wire and clock-pin capacitance, and no tree,
gate or enable was changed, so no saving in section 5 is measured. Units
go by instance name, so a flow buffer at the top level counts with control
whatever unit it serves. The tile was not measured under the top's
traffic. ``make tile-power`` is outside ``make signoff`` and CI, and it has
run on run 030's build only. ``make tile-power-bad`` runs in CI on a layout
of seven cells (``tests/cases/tile_power_bad.def``) with a gate whose
enable has no activity entry, a table whose rows miss the report's total
and that lists one instance twice, and a register clocked from a data
port. Each prints its own line:

.. code-block:: text

   FAIL tile_power tests/cases/tile_power_bad.tsv line 9: output1 listed twice
   FAIL tile_power tile_power_bad: u_control/phase_reg/CLK reaches no clock (port in_valid, which is no clock)
   FAIL tile_power tile_power_bad: units sum to 0.0108 mW, the report's power_mw is 0.0150 mW
   FAIL tile_power tile_power_bad: u_metric_file/g_row[1].u_forward_gate/u_icg ENA has no activity entry
   FAIL tile_power tile_power_bad: 4 checks failed
