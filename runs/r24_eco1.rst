r24: ECO 1, first layouts and sign-off checks
=============================================

The runs that built release 1.1 (level ``ptx_eco1``) in the working tree, from commit 5e1c31c to
commit 72041f9, on the release 1.0 database that ``make finish`` rebuilt byte for byte (final DEF
md5 7fe562ad905460b325b2c623610201b6, as in r22 and r23). Each sign-off run below used ``--only``
and its own output folder; none is a whole run. The whole run of both levels is r25.

Patched copy: bench, coverage, mutants, faults
----------------------------------------------

``signoff run signoff/ptx_eco1.toml --only design,bench`` passed 17 of 17 items (the twelve runs of
release 1.0's bench with ``cnv_monitor``, ``cnv_meet`` and ``cnv_resets`` joined to three of them),
in 38 s. Coverage passed 3 of 3. The mutant check caught 23 of 30 in the draw over all modules
(85% needed), the control draw 17 of 20: the same seven survivors as release 1.0's (r17), none in
the code that the patch changes. It stands in ``signoff/pending`` as ``ptx_eco1:mutants``.

The three faults of ``signoff/ptx_eco1.toml`` each undo one rule of the patch in a copy of the
project, and each failed the bench (``--only bench,faults``: 3 of 3 faults caught, 121 s):

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First error
   * - ``eco1_e1_edge_abort`` (E1)
     - ``collisions,cnv_meet``
     - trigger 0 cycles from the cycle of the loss: pulse_active high for -1 cycles (never fell)
   * - ``eco1_e2_reset_clears_loss`` (E2)
     - ``resets,cnv_resets``, ``clk_cnv_stop,cnv_monitor``, ``collisions,cnv_meet``
     - trigger after a converter reset: pulse did not end within 20 us
   * - ``eco1_trigger_ignores_monitor``
     - ``resets,cnv_resets``, ``clk_cnv_stop,cnv_monitor``, ``collisions,cnv_meet``
     - watchdog abort: EVENTS without trigger_ignored

The read-answer assertion passed in all twelve runs of each bench (``make read-answer`` and
``make read-answer READ_ANSWER_DESIGN=eco/ptx_eco1.json``): answers within 8 or 9 core cycles of the
request, held 97 core cycles or more before the load, 0 faults. Its own bench fails on an answer
that comes late and on rdata that changes before the load (``make read-answer-selftest``).

ECO stage
---------

The changed points came from the equivalence checker in four rounds (9, 14, 12 and 895 s): 154 data
pins of kept registers in the sequencer and the register file, and the 9 points of the three new
registers. The fourth round ended with 20 product points of the lane's multiplier undecided and no
further difference; they lie outside the changed instances and were taken as unchanged. The cones
held 714 gates of the new netlist; the import swept 516 gates of release 1.0 that were left without a
load. Legalization moved the new cells 2.8 um on average (13.9 at most), 1,096 nets were routed again
with no routing marker, and the repair of every mode at both corners took func setup at the slow
corner from -0.385 to +0.065 ns in the stage's own timing (capture from +0.023 to +0.211), adding
67 cells and resizing 16 of the ECO's own. rebuffer12725 was removed. The final layout has 784 new
cells and 517 fewer of release 1.0's; 2,006 fill cells under new cells went and 1,577 were added in
the gaps.

Findings
--------

- The sign-off's equiv check on the first ECO layout failed: 65 registers of the correlation lane
  differed from the new netlist. The scan step had joined the new flop ``events[12]`` to chain 2 by
  moving the first pin of the scan path from ``step_shift[1]``, which was the input of
  rebuffer23184, a buffer that carries ``step_shift[1]`` to logic as well as to the next scan input.
  The stitch now moves the first pin from which the path serves scan alone (commit 07d99d8). The
  project's scan check and scan simulation had passed on that layout, since they trace and flush the
  chains and do not look at the logic.
- Against the new flat synthesis, equiv leaves 141 product registers of the lane undecided, on
  release 1.0's layout as on the ECO's: the two syntheses build the multiplier differently. The
  sign-off configuration's ``files.synth`` is therefore the ECO netlist, release 1.0's synthesized
  netlist with the same patch applied (commit 72041f9), and equiv then passed 6 of 6 in 96 s. The
  RTL check compares the layout with the patched RTL itself.
- The hold-share check counted only buffers named ``hold*``; the ECO names its own ``eco1_hold*``,
  and the check now takes both for the ECO (1.32% against 1.31% for release 1.0).

Other checks on the ECO layout after the fix (``--only``, each passed): lock, design, size,
structure, crossings, placement, antenna, frozen (517 removed cells allowed), grid, parasitics,
electrical, slack, corners, macros. On the layout before the fix the own checks all passed:
floorplan, scan (599 to 610 flops, groups 25.2 / 24.9 / 25.2 / 24.8%), hold share, scan simulation
(66 passed, 0 failed) and its bad netlist, the four-state reset check of the patched RTL, the table
of timing exceptions and the read-answer assertion.

The frozen figures of the first layout, read by the sign-off: cells added 770, removed 517, resized
0, moved 0, nets rerouted 1,981. The layout after the fix adds 784 cells by the ECO's own count; its
sign-off figures are r25's, and the goals are derived in r25's record.

CI from a clean clone of commit 3523b4b with an empty HOME: 16 passed, 0 failed in 24 min 49 s,
while two sign-off runs and two antenna decks ran on the same machine.

Antenna deck on the output pads' inputs
---------------------------------------

The sign-off's antenna check does not judge the inputs of sg13g2_IOPadOut16mA and
sg13g2_IOPadOut30mA, whose LEF gives no gate area. The kit's antenna deck (``make antenna-deck``,
``run_drc.py --antenna_only`` on four parts) judges every net of the GDS, the pads' own gates
included. On release 1.0's final GDS it found 0 markers in 31 rules (6,188 s); on release 1.1's
final GDS, 0 markers in 31 rules (6,298 s, ``ANTENNA_GDS=build/ptx_eco1/final/ptx_eco1_final.gds``).
That GDS equals the one of the clean-clone run r25 record for record, apart from the dates in its
library and structure headers (the DEFs are byte for byte the same). So the nets into the output
pads are shown safe by the deck, not by diodes. The bad case of ``make antenna-deck-selftest`` (a
report with one marker in the pad ring and one in the core, and a missing report) fails as it must.
