r32: release 1.2 laid out again with the MBIST start repair, and its sign-off
=============================================================================

A start-MBIST command and a trigger that met both took effect in release 1.2 as first laid out
(r29, r31), as in releases 1.0 and 1.1: the pulse ran and MBIST overwrote the envelopes under it,
with EVENTS 0x0000_0201 and no refusal. The register file grants the start against the idle state
and registers mbist_start. MBIST raises busy one cycle later. A trigger that the COMMAND write had
held back (host_busy) is released in exactly the mbist_start cycle, and the sequencer's start rule
saw MBIST only through mbist_busy. The fix is in ECO 2's RTL patch: the start rule takes
mbist_start with mbist_busy, so such a trigger is ignored with trigger_ignored (commit 36a4d96).

We read the other grants that the register file makes against the sequencer's registered state. A
memory window access is decoded one cycle after host_busy rises, so a trigger in that time is held,
and a pulse started in the request cycle already shows in seq_state at the decode. A shadow mark is
judged again by the sequencer in the cycle in which it arrives. Neither needed a change. MBIST's
last memory access comes a few cycles before its busy flag falls, so a trigger or an access in the
cycle in which MBIST ends finds the memories free.

Tests
-----

``+test=mbist_meet`` (release 1.2's bench) sweeps the trigger from 1 core cycle before to 5 after
SPI edge 56 of the start write, in half cycles, and requires one outcome at each step with its
event, MBIST_RESULT and MBIST's pattern in memory, or DAC words equal to the model.
``+test=mbist_meet_off`` (every release) does the same with CTRL.pulse_en cleared before the write
and set again after mbist_done, the host's workaround for releases 1.0 and 1.1, and requires MBIST
alone at every step.

.. list-table:: ``--only bench`` runs
   :header-rows: 1

   * - Design
     - mbist_meet
     - mbist_meet_off
   * - release 1.2 before the fix (commit 263d67a)
     - fails at +1.0 to +3.5 cycles: both ran (EVENTS 0x201), 6 of 6 frames off the model
     - not run
   * - release 1.2 with the fix
     - passes: the pulse at -1.0 to +0.5, MBIST at +1.0 to +5.0
     - passes
   * - release 1.0 (rtl/)
     - fails at +1.0 to +3.5 cycles, as release 1.2 before the fix (known fault, not listed in its
       bench)
     - passes; a copy of the test without the CTRL write fails at the same offsets
   * - release 1.1
     - not run
     - passes

The update-time figure is now measured in a run of its own, ``+test=update_time`` joined to
``+test=loop_delay``: one pulse at N = 16, L = 16 (C = 256) and D = 31, counted at the pins from
dac_frame of the last pulse frame to irq for update_done. It reads 16,811 core cycles on every level
(``--only bench`` runs of ``ptx``, ``ptx_eco1`` and ``ptx_eco2`` at commit 3a2c46a, and this
record's sign-off). The workload keeps its stimulus (D = 3, 14,945 cycles), so the power figures of
the released levels do not move. A scratch build with three lanes, not kept, gave 7,669.

ECO stage
---------

``make -j2 eco1-finish`` rebuilt releases 1.0 and 1.1 byte for byte, before and after the change
that dropped clock_tree_built from the layout scripts:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - release 1.0 synthesized netlist
     - 12c3aa024cf6254e35d3d8336976aa58
   * - release 1.0 final DEF
     - 7fe562ad905460b325b2c623610201b6
   * - release 1.1 synthesized netlist
     - 00bd3c52b1edde51414112cc0fca7b19
   * - release 1.1 final DEF
     - d0f188160d19b2a07f0892c88cbce370

``make eco2-finish`` then built release 1.2 from release 1.1's final database. The comparison of the
two synthesized netlists (two rounds, 578 s) found 97 changed points in the sequencer and the read
answer, and decided every point. With the eight revision bits' data pins the import took 102 points:
768 gates of the new netlist in, 489 gates of release 1.1 swept. The spare step placed the same 175
groups and the eight other revision ties (1.9 to 5.7 um from their pair). Routing took 2,215 nets
again. The repair took func setup at the slow corner from -1.811 to +0.062 ns in the stage's own
timing with 129 cells, and no cell of release 1.1 moved or was resized. The final layout holds 78,002
standard cells, 4,930 of them new, with 0 antenna and 0 routing markers. A second build after a
comment change in the import script gave the same final DEF and netlists:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - synthesized netlist of the patched copy
     - b725aabd7a2ca285d76f675aa900cf7a
   * - ECO netlist (``files.synth``)
     - 20e7bec8fbb9b9dca55015f104b3fde5
   * - final DEF
     - 1b3096d73356ee41fb3456fe58c0c723
   * - final netlist
     - 5309851141bc29a0bdc16fda37b452bc

Goals, derived before the run
-----------------------------

4,025 spare cells and 8 revision ties as in r29, 768 cone gates and at most about 260 repair cells
(twice ECO 1's) give at most 5,100 cells added. The import swept 489 gates, so at most 550 removed.
No cell of release 1.1 resized or moved. The layout's own count gives 1,927 nets rerouted or
reconnected, 1,772 added and 489 removed, 4,188 in all (r29's same sum, 3,304, met the check's
count of 3,291 closely), so at most 4,600 nets rerouted.

Sign-off
--------

``make signoff-eco2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record`` at commit 749bf36, beside the clips of
the extra rules on the same GDS, 73 minutes to the verdict:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 65 s
   OPEN  parasitics   0 of 3 items passed, 468 s
   PASS  slack        63 of 63 items passed, 522 s
   PASS  frozen       7 of 7 items passed, 620 s
   PASS  drc          3 of 3 items passed, 3487 s
   PASS  ir           2 of 2 items passed, 3639 s
   PASS  lvs          25 of 25 items passed, 3842 s
   PASS  gatesim      24 of 24 items passed, 4022 s
   OPEN  mutants      1 of 2 items passed, 4232 s
   PASS  rtl          7 of 7 items passed, 4377 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       3 of 4 items passed, 141 s
           error eco1_trigger_ignores_monitor: the fault's build failed, which is no catch
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ptx_eco2 (not signed off): 28 passed; failed: faults; open: mutants, parasitics;
   not applicable: rebuilt, levels, record

Every other check passed. Setup +0.322 ns (func, slow; r31 +0.243), on the register file's read
answer from cur_addr to rdata[18]. Hold +0.072 ns (fast). Power 71.42 mW, IR drop 0.459% (VSS).
Goals: 4,572 cells added, 489 removed, 0 resized, 0 moved, 4,179 nets rerouted, update cycles
16,811. The RTL check proved 9,337 of 9,680 registers' next states and ran 64 random runs of 20,000
cycles for the rest. Mutants 23 of 30, control 18 of 20, as before.

The failed fault is ECO 1's trigger rule, planted in ECO 1's patch: ECO 2's patch now rewrites
that line, so it no longer applied on top of the fault and the copy could not be built. The fault
is now planted in ECO 2's patch (``eco2_trigger_ignores_monitor``), and a fifth fault,
``eco2_mbist_start_ignored``, takes mbist_start out of the rule again (commit 1b3e36a). ``signoff
run signoff/ptx_eco2.toml -j 6 --only bench,faults`` at commit 31abe4d, whose bench adds
``mbist_meet_off``, passed bench 17 of 17 and faults 5 of 5:

.. code-block:: text

   pass eco2_mbist_start_ignored | caught by bench:run/test=spi_first,mbist,mbist_meet,mbist_meet_off:
        BENCH FAIL (6 errors), after: ERROR 2665.881 us [mbist_meet]: trigger +1.0 core cycles from
        the MBIST start: MBIST and the pulse both ran
   pass eco2_trigger_ignores_monitor | caught by bench:run/test=resets,cnv_resets: BENCH FAIL (3 errors)

The whole run's bench and gatesim checks ran the bench of commit 749bf36, without
``mbist_meet_off``.

The parasitics check splits ``eco2_spare171_tie2_low`` as in r29 and r31; the pending row stands.

Own checks
----------

The loop of ``make signoff-eco2`` after the sign-off and its shift-mode power variant (41.99 mW,
IR drop 0.263%). All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clocks`` (every mode, both corners)
     - passed; at most 0.296 ns over the core domain and 0.272 ns in a group (func, slow)
   * - ``check-floorplan``
     - passed
   * - ``check-scan`` with ``SPARE_FLOPS``
     - passed; 16 chains of 599 to 610 flops (1.8%), 175 spare flops off the chains listed apart
   * - ``check-hold``, ``check-hold-spares``
     - 1.26% of the cell area (1,303 hold buffers), 1.72% with the spares' 350 delay cells; limit 10%
   * - ``scan-sim``, ``scan-sim-selftest``
     - 66 passed, 0 failed; the broken netlist fails with 6
   * - ``reset-x``
     - passed on the patched RTL of release 1.2
   * - ``report-exceptions``
     - passed
   * - ``read-answer``
     - passed in all 12 runs of release 1.2's bench
   * - ``check-split-nets``
     - ``eco2_spare171_tie2_low`` whole in the router's database

Extra DRC rules clip by clip
----------------------------

``make drc-extra-clips-eco2 EXTRA_DRC_JOBS=6`` ran the kit's extra rule deck on release 1.2's
final GDS beside the sign-off, in 5,354 s for 144 clips on six jobs:

.. code-block:: text

   144 clips read, 14 SRAM macros and 328 I/O cells in the DEF; 0 markers counted, 156721 outside
   their clip's square not counted there

Every clip ended, and no marker was counted, as on release 1.1's GDS in r28.

Views
-----

``make eco2-views`` wrote the 13 hand-off views of the new layout and read every one back (pass on
all 13, the SPEF's 2,808 driver pins without a load among them).

Second whole run (r33)
----------------------

``make signoff-eco2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record`` at commit 6fb9310 on the same layout,
with the faults planted anew and the bench that adds ``mbist_meet_off``, from 22:40 to 23:48 to the
verdict, beside a clean-clone CI run for its first 17 minutes:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed, 3866 s
   OPEN  mutants      1 of 2 items passed, 3973 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 116 s
   SIGNOFF OPEN ptx_eco2 (not signed off): 29 passed; open: mutants, parasitics; not applicable:
   rebuilt, levels, record

Every figure equals r32's, and ``runs/signoff.csv`` was written again unchanged. A dry run of
``make signoff`` (``make -n``) during this run executed the recipe lines that call make again, as
make does under -n: it started a sign-off of release 1.0 beside r33, which was stopped after 21
minutes and its partial folder removed, and a second sign-off of release 1.2, which the sign-off
command refused because r33 held the folder. That second start truncated r33's log, so its verdict
and figures above are read from r33's report (``report.json``).

The own checks after it all passed again with r32's figures (skew 0.296 / 0.272 ns, hold share 1.26%
and 1.72%, scan simulation 66 passed, 0 failed), and the read-answer assertion now held in every run
of the bench with ``mbist_meet_off``. ``make signoff-eco2`` took 84 minutes in all.

Not done
--------

- No release run of release 1.2: ``make signoff`` from a clean clone with every level. It takes
  about five hours on this machine and could not end within this session's time once the repaired
  layout stood.
