r29: ECO 2, the layout of release 1.2 and its first sign-off
===========================================================

The runs that built release 1.2 (level ``ptx_eco2``) in the working tree, from commit 8cd8241 to
commit 7a2fe3b, on releases 1.0 and 1.1 rebuilt byte for byte by ``make eco1-finish`` at the start:

.. list-table::
   :header-rows: 1

   * - File
     - md5
     - As in
   * - release 1.0 synthesized netlist
     - 12c3aa024cf6254e35d3d8336976aa58
     - r22, r23, r25, r28
   * - release 1.0 final DEF
     - 7fe562ad905460b325b2c623610201b6
     - r22, r23, r25, r28
   * - release 1.1 synthesized netlist
     - 00bd3c52b1edde51414112cc0fca7b19
     - r24, r25, r28
   * - release 1.1 final DEF
     - d0f188160d19b2a07f0892c88cbce370
     - r24, r25, r28

This is no release run. The whole run of every level from a clean clone, which F5 of *PTX design
review* asks for, has not been made.

Patched copy
------------

``signoff run signoff/ptx_eco2.toml --only lock,design,bench,coverage,mutants`` passed lock, design
(14 of 14), bench (17 of 17) and coverage (3 of 3). The mutant check caught 23 of 30 in the draw over
all modules, the same seven survivors as releases 1.0 and 1.1, and 18 of 20 in the control draw
(release 1.1: 17 of 20); it stands in ``signoff/pending`` as ``ptx_eco2:mutants``. The faults check
caught 4 of 4: ECO 1's three faults, planted in ECO 1's patch that the copy carries, and
``eco2_revision_bit4_tielo``, a revision bit on a tie cell of the wrong value, which fails
``+test=workload`` at "ID after reset" with "revision field ID[7:0] read 0x02, expected 0x12".

ECO stage
---------

The comparison of release 1.1's and 1.2's synthesized netlists (``tools/eco1_changed.sh``, two
rounds, 892 s) found the read answer bits 0, 1 and 4 changed, with 21 product points of the lane
undecided and taken as unchanged. Bits 2, 3, 5, 6 and 7 read 0 in both releases and compare equal,
so the import takes all eight read answer bits of the revision (F8): 407 gates of the new netlist,
eight of them the revision tie cells, and 213 gates of release 1.1 swept. The spare step placed a
tie of the other value beside each revision tie (1.9 to 10.0 um apart) and the spare groups.

.. list-table:: Spare layouts tried
   :header-rows: 1

   * - Layout
     - Grid
     - Groups
     - Largest reach
     - Result
   * - first
     - 160 um from the core corner, 13 by 13
     - 153
     - 189.3 um, 45 registers beyond 160 um
     - the north and east edges uncovered (F7); the diodes were open
   * - second
     - 151.2 um, 14 by 14 centred on the core
     - 175
     - 150.8 um (99th percentile 137.8 um)
     - tie nets named as their tie cells stopped the sign-off's netlist reader (F9)
   * - third (this record)
     - as the second, tie nets ``eco2_spareNNN_tieK_low``
     - 175
     - 150.8 um
     - signed off below

Routing took 1,665 nets again with no marker. The repair took func setup at the slow corner from
-1.638 to +0.062 ns in the stage's own timing (the new read multiplexer cones), adding 128 cells and
resizing 27 of the ECO's own; no cell of release 1.1 changed. The final layout holds 77,916 standard
cells, 4,568 of them new, and 0 antenna or routing markers. ``make eco2-finish`` took 9 minutes and
repeats: two builds of the third layout gave the same frozen table. Its files:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - synthesized netlist of the patched copy
     - 51f590417f5d0e9bcb5ab8cc39fa00aa
   * - ECO netlist (``files.synth``)
     - 1a8bcfc4ac07f6c3ec9ed0d3df006820
   * - final DEF
     - cb0fa4604bf83a9e005197fecffc6b7b
   * - final netlist
     - 9eacdd048efa6431ab922c44d28f0a44

Goals, derived before the run
-----------------------------

The plan's figures were about 150 groups and 40,000 um2. With five tie cells a group (F6) a group is
23 cells, and the 14 by 14 grid that the reach needs gives 175 groups: 4,025 cells. The eight other
revision ties, the 407 gates of the cones and at most about 260 repair buffers (twice ECO 1's 128)
give at most 4,700 cells added; the import sweeps the old cones' 213 gates, so at most 250 removed;
no cell of release 1.1 resized or moved. Nets rerouted: the sign-off counted 2,028 for ECO 1, about
its rerouted, added and removed nets together; ECO 2's count of those is 1,681 + 1,410 + 213 = 3,304,
so at most 3,600.

Sign-off
--------

``make signoff-eco2 SIGNOFF_JOBS=7`` on the third layout, about 1.5 hours to the verdict:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 74 s
   PASS  crossings    17 of 17 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 269 s
   FAIL  parasitics   0 of 3 items passed, 375 s
           fail slow_1p08V_125C: 1 of 75667 loaded nets have no or partial parasitics (unrouted or
           open?): eco2_spare171_tie2_low
   PASS  electrical   28 of 28 items passed, 380 s
   PASS  slack        63 of 63 items passed, 403 s
   FAIL  frozen       5 of 7 items passed, 780 s
           fail clock_tree: 350 changes: eco2_spare001_flop (added), eco2_spare001_gate (added), ...
           fail listed: 16344 frozen.except names that match no change: FILLER_100_1075, ...
   PASS  drc          3 of 3 items passed, 4354 s
   OPEN  mutants      1 of 2 items passed, 4624 s
   PASS  lvs          25 of 25 items passed, 4676 s
   PASS  rtl          7 of 7 items passed, 4797 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 258 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ptx_eco2 (not signed off): 28 passed; failed: frozen, parasitics, record; open:
   mutants; not applicable: rebuilt, levels

Structure, equivalence and the RTL check took the spare cells without a listing: cells that drive
nothing are outside every compared cone, and structure did not count their constant outputs. The
scan check did need one (the spare flops are on no chain), and lists them apart by name. Goals:
4,210 cells added (the check's count), 213 removed, 0 resized, 0 moved, 3,291 nets rerouted. Setup
+0.243 ns (func, slow; release 1.1 +0.285), hold +0.072 ns (fast), power 71.42 mW, IR drop 0.459%,
router violations 0, 383 of 32,997 RTL-check points on random cycles.

The three failures and what was done:

- frozen (F10): the clock_tree item counts the 175 spare flops and 175 clock gates as added tree
  cells, though their clocks are tied low and reach no tree, and the except list's 16,344 fill
  cells match no change, because the placement item does not judge fill. The table now names the
  spare flops and gates by pattern and leaves the fill out. ``signoff run signoff/ptx_eco2.toml
  --only frozen,goals --out build/ptx_eco2/signoff_frozen`` then passed frozen 7 of 7 (goals left
  two figures unmeasured in a partial run).
- parasitics: the check's extraction of the DEF returns the tie net ``eco2_spare171_tie2_low`` in
  two parts, the tie cell's output alone and its eight loads. The router reported no open and the
  sign-off's routing and LVS checks passed. We ran the same extractor with the same via
  resistances twice more: on the database that the check builds from the DEF, with no merging of
  segments, it gives the same two parts; on the router's own database it gives one network to all
  nine pins. The break is where a Metal2 branch of the DEF wire begins at a point shared by a via
  and three other Metal2 segments. It stands in ``signoff/pending`` as ``ptx_eco2:parasitics``
  with a 'tool:' reason, and ``make check-split-nets`` stands in: it extracts the router's
  database and finds the net whole (``checks/spef_connected.py``, which fails on the split net of
  the check's own SPEF and on ``tests/cases/spef_split.spef``). This row was added during the run,
  so the run still lists parasitics as failed.
- record: runs/signoff.csv holds no figures of ``ptx_eco2`` yet; a run with ``--record`` writes
  them.

The shift-mode power variant of ``make signoff-eco2`` was stopped before it ended, to free the
machine for the trial's sign-off (r30). It ran later on its own on the same layout (``signoff run
signoff/ptx_eco2.toml -D power_test=shift_power -D power_mode=shift --only power,ir``): power 3 of 3,
ir 2 of 2, 41.98 mW and 0.263% IR drop (release 1.1: 41.90 mW in r28).

Own checks
----------

The project's own checks ran on the final layout of this record after the sign-off (the loop of
``make signoff-eco2``, run by hand once the shift-mode power run had been stopped). All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clocks`` (every mode, both corners)
     - passed; at most 0.293 ns over the core domain and 0.264 ns in a group (func, slow), as in
       release 1.1
   * - ``check-floorplan``
     - passed; no instance in the keep-out
   * - ``check-scan`` with ``SPARE_FLOPS``
     - passed; 16 chains, 599 to 610 flops (1.8%), groups 25.2 / 24.9 / 25.2 / 24.8%; 175 spare flops
       off the chains, listed apart. Without the spare pattern the check fails with two violations.
   * - ``check-hold``
     - 1.26% of the cell area (1,303 hold buffers); 1.72% with the spares' 350 delay cells
       (``check-hold-spares``); limit 10%
   * - ``scan-sim``, ``scan-sim-selftest``
     - 66 passed, 0 failed; the broken netlist fails
   * - ``reset-x``
     - passed on the patched RTL of release 1.2
   * - ``report-exceptions``
     - passed
   * - ``read-answer``
     - passed in every run of release 1.2's bench
   * - ``check-split-nets``
     - ``eco2_spare171_tie2_low``: 9 pins, 13 resistors, whole

Second whole run (r31)
----------------------

``signoff run signoff/ptx_eco2.toml -j 6 --record --out build/ptx_eco2/signoff_r31`` on the same
layout with the corrected frozen table and the pending row ``ptx_eco2:parasitics``, from 04:28 to
06:34, beside the trial's sign-off (r30) for most of it:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
   PASS  frozen       7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ptx_eco2 (not signed off): 29 passed; open: mutants, parasitics; not applicable:
   rebuilt, levels, record

Every other check passed, and every figure equals r29's: setup +0.243 ns, hold +0.072 ns, 71.42 mW,
IR 0.459%, goals 4,210 / 213 / 0 / 0 / 3,291. Its 16 figures are now in ``runs/signoff.csv``.

Not done
--------

- No release run of release 1.2: ``make signoff`` from a clean clone with every level, which F5
  asks for, and with it the clips of the kit's extra rules on release 1.2's GDS. ``make views`` of
  release 1.2 ran in the working checkout (all 13 views read back).
