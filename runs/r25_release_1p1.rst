r25: release 1.1 run, both levels
=================================

The session that ran r25 ended while its drc check of ``ptx_eco1`` was still running; r26
(``r26_eco1_signoff.rst``) resumed that level's sign-off in the same clone.

A fresh clone of commit 72041f9 under ``/work``, with the lock beside it, an empty HOME and its own
``build/`` folder, ran ``make signoff SIGNOFF_RECORD=--record`` from 14:38 (UTC): release 1.0's
synthesis and every layout stage to the GDS, ECO 1's patched copy, synthesis and ECO stage to its
GDS, then the sign-off of ``ptx`` and of ``ptx_eco1`` side by side (seven jobs each), each followed
by its shift-mode power variant and the own checks on its layout. ``make views`` follows it in the
same script.

Release 1.0 rebuilt byte for byte
---------------------------------

The synthesized netlist (md5 12c3aa024cf6254e35d3d8336976aa58) and the final DEF (md5
7fe562ad905460b325b2c623610201b6) are those of r22 and r23. The ECO's synthesized netlist (md5
00bd3c52b1edde51414112cc0fca7b19) and final DEF (md5 d0f188160d19b2a07f0892c88cbce370) are those
built in the working tree in r24 after the scan-stitch fix. The ECO's GDS equals r24's record for
record apart from the dates in its headers.

The import of the ECO stage ran twice in this run: its content stamp was first taken before the
ECO's synthesized netlist existed, so the sub-make of the sign-off saw a new stamp and ran the
import and the rest of the ECO stage again, with the same 163 changed points and the same final
DEF, which cost about 30 minutes. Commit 89ea4e7 builds a step's generated inputs before its stamp;
it was not part of this run. The changed-point search ended with 24 lane product points undecided
after 894 s (20 in r24), all outside the changed instances.

Level ptx (release 1.0)
-----------------------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 4590 s
    PASS  ir           2 of 2 items passed, 4697 s
    PASS  drc          3 of 3 items passed, 4910 s
    PASS  lvs          25 of 25 items passed, 4968 s
    OPEN  mutants      1 of 2 items passed, 5250 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 5318 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ptx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults

With the lock beside the clone the lock check applies and passed (``rtl/`` and both limits files
equal the lock). The record check compared the run's main figures with ``runs/signoff.csv`` and all
18 agree: setup +0.306 ns (capture, slow), hold +0.072 ns (fast), 71.27 mW for the func workload,
60,375 synthesized cells, as in r22. The shift-mode variant gave 41.75 mW. The own checks on the
layout all passed: clocks in every mode at both corners (0.290 ns over the core domain, 0.262 ns in
a group, slow), floorplan, scan, hold share (1.31%), the scan simulation (66 passed, 0 failed) and
its bad netlist (60 passed, 6 failed, as it must), the four-state reset check, the placement checks,
the table of timing exceptions with its bad case, and the read-answer assertion in all twelve runs
with its bad cases.

Level ptx_eco1 (release 1.1)
----------------------------

Targets of the change, set in commit 3523b4b before this run from the size of the change as r24's
ECO stage gave it, are the configuration's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells_added
     - at most 860
     - the 714 gates of the cones and the 3 new registers (717), with a fifth on top for the
       repair's buffers and antenna diodes (E3); r24's first layout added 770
   * - cells_removed
     - at most 570
     - the 516 gates that the import sweeps and rebuffer12725 (517), with a tenth on top
   * - cells_resized, cells_moved
     - 0
     - release 1.0's cells are locked through legalization and untouched by the repair
   * - nets_rerouted
     - at most 2,200
     - the 1,090 nets whose pins the import changes, the nets of the new cells and of the repair:
       1,981 in r24's first layout, with a tenth on top

When this record was first written (17:55), the run of ``ptx_eco1`` had passed 27 checks and left
the mutant check open, and its drc check was still running:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  slack        63 of 63 items passed, 770 s
    PASS  frozen       6 of 6 items passed, 1066 s
            note: placement: frozen.except allows 517 changes
    PASS  ir           2 of 2 items passed, 3966 s
    PASS  lvs          25 of 25 items passed, 4961 s
    PASS  gatesim      24 of 24 items passed, 5152 s
    PASS  rtl          7 of 7 items passed, 5795 s
            note: not a full proof: 383 of 32997 compare points rest on 20000 random cycles
    OPEN  mutants      1 of 2 items passed, 6442 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The other checks that passed: design, size, structure, crossings, placement, parasitics,
electrical, corners, antenna, grid, exceptions, constrained, clocks, sdc, macros, power and routing.
The drc check runs the kit's main, density and extra rule decks. By 18:45 the main decks, the density
deck and four of the six extra decks had ended (LU.a, LU.d, LU.d1 and the metal rules M1.c to M5.d
with the fill rules, each with no marker); the deck of the well, active and fill rules (NW.a to
AFil) had run since 16:36 and the latch-up deck LU.c since 16:42. The report of the main wells deck
holds 3,612 NW.b1 markers on both levels; release 1.0's drc check passed with the same report in
this run, so the check does not count them against the layout. Why was not looked into here. On release
1.0's GDS, in a trial with four jobs on a busy machine earlier that day, the same deck had
not ended after more than three hours before it was stopped. The goals, faults and record checks, the shift-mode variant and
the own checks follow the drc check in this run.

The sign-off's timing of the ECO layout: func setup +0.285 ns at the slow corner (release 1.0:
+0.350), shift and capture +0.346 ns, hold +0.072 ns at the fast corner in every mode. Port slack
(``runs/io_slack.py`` on the run's tables), func: DAC bus setup +3.172 ns (slow) and hold +2.504 ns
(fast); ADC bus and fault setup +9.812 ns, hold +1.021 ns (slow) and +1.457 ns (fast); SPI inputs
setup +48.217 ns, hold +0.381 ns; spi_miso setup +2.546 ns, hold +1.060 ns. IR drop of the func
workload 0.46% (VSS).

While the drc check ran, the own checks were run in the working tree on the ECO layout, whose final
DEF is byte for byte this run's, with this run's parasitics for the clock check: floorplan (51.16% at
the floorplan, 53.88% routed), scan (16 chains of 599 to 610 flops, 1.8% apart, groups 25.2 / 24.9 /
25.2 / 24.8%), hold share (1.32%, 0.66% on SRAM inputs), the scan simulation (66 passed, 0 failed) and clocks in every mode at both corners (at most 0.293
ns over the core domain and 0.263 ns in a group, slow), all passed. r24 ran the four-state reset check
of the patched RTL, the table of timing exceptions and the read-answer assertion on the patched
copy.
