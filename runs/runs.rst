Runs
====

One row for each run that decided something. Timing is func mode at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty; before the clock tree the
clocks are ideal and hold is not meaningful. Area is the standard-cell area of the placed design,
without SRAMs and pads. ``signoff.csv`` holds the main figures of the last recorded sign-off run;
the sign-off command writes it (``make signoff SIGNOFF_RECORD=--record``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - r01 two lanes
     - 92b5772
     - placement
     - 73,147
     - +0.711
     - 0
     - (no tree)
     - (no route)
     - (no route)
     - 1.340
     - `r01_two_lanes.rst`
   * - r02 reset check
     - 92b5772
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r02_reset_check.rst`
   * - r03 one lane
     - c636ca2
     - placement
     - 57,575
     - +0.644
     - 0
     - (no tree)
     - (no route)
     - (no route)
     - 1.099
     - `r03_one_lane.rst`
   * - r04 bench collisions
     - bb3dd3a
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r04_bench_collisions.rst`
   * - r05 mutants
     - da5cfd7
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r05_mutant_reading.rst`
   * - r06 channels
     - (this run's commit)
     - global route
     - 60,547
     - +0.724
     - 0
     - (no tree)
     - 58 (adjust 0.15)
     - (no route)
     - 1.142
     - `r06_channels.rst`
   * - r07 first route
     - aa77d7f
     - GDS
     - 60,547
     - -0.297
     - -0.587
     - +0.080
     - 0 (after detailed route)
     - 0 (router)
     - 1.186
     - `r07_first_route.rst`
   * - r08 first sign-off
     - a5c085d
     - sign-off (stopped)
     - 60,547
     - (not extracted)
     - 
     - 
     - 
     - 
     - 1.186
     - `r08_first_signoff.rst`
   * - r09 sign-off
     - f5ba624
     - sign-off
     - 60,547
     - -0.330 (func, slow)
     - -0.330
     - -2.013 (capture)
     - 0
     - 0 (router)
     - 1.193
     - `r09_signoff.rst`
   * - r10 test-mode timing
     - 00fc807
     - timing only, layout of r09
     - 60,547
     - -0.330 (func, slow)
     - -0.330
     - +0.044
     - 
     - 
     - 1.193
     - `r10_test_mode_timing.rst`
   * - r11 ECO stage
     - 05fc652
     - timing only
     - 60,547
     - +0.080 (worst mode)
     - 0
     - +0.073
     - 0
     - 0 (router)
     - 1.193
     - `r11_eco.rst`
   * - r13 SRAM gap
     - 3ad2229
     - sign-off without decks
     - 60,547
     - +0.009 (worst mode)
     - 0
     - +0.072
     - 0
     - 0 (router)
     - 1.193
     - `r13_sram_gap.rst`
   * - r14 ECO corners
     - 7a440d7
     - timing only
     - 60,547
     - +0.306 (worst mode)
     - 0
     - +0.072
     - 0
     - 0 (router)
     - 1.193
     - `r14_eco_corners.rst`
   * - r15 sign-off
     - 9802a39
     - sign-off, recorded
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - 0 (sign-off DRC)
     - 1.193
     - `r15_signoff.rst`
   * - r16 clean rebuild
     - 1379d4c
     - make signoff, clean clone
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - 0 (sign-off DRC)
     - 1.193
     - `r16_clean_signoff.rst`
   * - r17 mutants
     - 60246b2
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r17_mutants.rst`
   * - r18 exceptions
     - a55ccc7
     - exception count, netlist of r15
     - 60,547
     - (r15)
     - 
     - 
     - 
     - 
     - 1.193
     - `r18_exceptions.rst`
   * - r19 utilization
     - d8672ed
     - global route (stopped on overflow)
     - 60,547
     - +0.002 (at global route)
     - 0
     - +0.074 (at global route)
     - 26 gcell edges
     - (no route)
     - 1.138 (placed)
     - `r19_utilization.rst`
   * - r20 release bars
     - 6cb0766
     - sign-off with --release, layout of r15
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - 0 (sign-off DRC)
     - 1.193
     - `r20_release_bars.rst`
   * - r21 clean sign-off
     - e949e81
     - make signoff, clean clone (stopped on gatesim)
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - (not run)
     - 1.193
     - `r21_gatesim_reset_rules.rst`
   * - r22 clean sign-off
     - e040ae2
     - make signoff, clean clone, recorded
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - 0 (sign-off DRC)
     - 1.193
     - `r22_clean_signoff.rst`
   * - r23 release 1.0
     - 435fd8f
     - make signoff and make views, clean clone, recorded
     - 60,547
     - +0.350 (func, slow; +0.306 capture)
     - 0
     - +0.072
     - 0
     - 0 (sign-off DRC)
     - 1.193
     - `r23_release.rst`
   * - r24 ECO 1
     - 5e1c31c to 72041f9
     - ECO layout and sign-off checks by --only
     - 60,581 (sign-off synth_cells, ECO netlist)
     - +0.065 (ECO stage's own timing, func, slow)
     - 0
     - +0.072 (stage)
     - 0
     - 0 (router)
     - n/a
     - `r24_eco1.rst`
   * - r25 release 1.1
     - 72041f9
     - make signoff (both levels) and make views, clean clone, recorded
     - 60,375 (ptx); 60,581 (ptx_eco1, ECO netlist)
     - +0.306 (ptx, capture, slow); +0.285 (ptx_eco1, func, slow)
     - 0
     - +0.072
     - 0
     - ptx 0; ptx_eco1 not ended (session end)
     - 1.193 (ptx); 1.195 (ptx_eco1)
     - `r25_release_1p1.rst`
   * - r26 release 1.1, resumed
     - 72041f9
     - r25's sign-off of ptx_eco1 again in r25's clone, recorded; own checks; make views
     - 60,581 (ptx_eco1, ECO netlist)
     - +0.285 (ptx_eco1, func, slow)
     - 0
     - +0.072
     - 0
     - ptx_eco1: main, density and five extra decks 0 (LU.c after 5.6 h); one extra deck not ended after 5.8 h
     - 1.195
     - `r26_eco1_signoff.rst`
   * - r27 release 1.1, extra rules
     - 72041f9 (sign-off); 8b68547 (clips)
     - r25's sign-off of ptx_eco1 again in r25's clone, stopped in its drc check; the kit's extra rule
       deck clip by clip on the 1.1 GDS; goals and faults by an ``--only`` run
     - 60,581 (ptx_eco1, ECO netlist)
     - slack check passed, 63 of 63 (figures not read: the run ended without its report)
     - n/a
     - n/a
     - 0
     - sign-off: front-end extra deck cannot end (pending, 'tool:'); clips: 144 of 144 ended, count read at 74 (0 counted), whole count lost at session end
     - 1.195
     - `r27_eco1_extra_rules.rst`
   * - r28 release 1.1, both levels
     - adbefca
     - ``make signoff`` and ``make views`` from a clean clone: ptx SIGNOFF OPEN (mutants); ptx_eco1
       killed for want of memory, then SIGNOFF OPEN (mutants) alone in the same clone
     - 60,375 (ptx); 60,581 (ptx_eco1, ECO netlist)
     - +0.306 (ptx, capture); +0.285 (ptx_eco1, func)
     - 0
     - +0.072
     - 0
     - both levels: main and density decks 0; ptx_eco1's extra rules clip by clip: 144 of 144 clips, 0 counted
     - 1.193 (ptx); 1.195 (ptx_eco1)
     - `r28_release_1p1.rst`
   * - r29 ECO 2, release 1.2's layout and first sign-off
     - 9e41752
     - ECO 2 on release 1.1's database, 175 spare groups; ptx_eco2 SIGNOFF FAIL (frozen on the first
       table, since passed in an --only run; parasitics of one tie net, pending 'tool:'; record), 28 passed
     - 60,791 (ECO netlist)
     - +0.243
     - 0
     - +0.072
     - 0
     - main and density decks 0; extra rules not run
     - 1.250
     - `r29_eco2.rst`
   * - r30 trial metal-only change
     - working tree on 7a2fe3b
     - copy of release 1.2 rewired from spare group 89 (revision 0x13, SPI frame flag) and routed;
       ptx_trial SIGNOFF PARTIAL, 11 of 11 checks run passed; scan check and scan simulation passed
     - n/a (no cell added)
     - +0.242
     - 0
     - +0.072
     - 0
     - main and density decks 0; extra rules not run
     - 1.250
     - `r30_trial_metal_eco.rst`
   * - r31 release 1.2, second whole sign-off
     - b4c6ce3
     - ptx_eco2 SIGNOFF OPEN (mutants; parasitics of one tie net, pending 'tool:'), 29 passed, frozen 7 of 7; figures recorded
     - 60,791 (ECO netlist)
     - +0.243
     - 0
     - +0.072
     - 0
     - main and density decks 0; extra rules not run
     - 1.250
     - `r29_eco2.rst`
   * - r32 release 1.2 laid out again with the MBIST start repair
     - 749bf36
     - ECO 2 with the sequencer's new start rule on release 1.1's database; ptx_eco2 SIGNOFF FAIL
       (faults: ECO 1's trigger fault no longer built on ECO 2's patch, since moved), 28 passed, open
       mutants and parasitics of one tie net (pending 'tool:'); own checks all passed; figures recorded
     - 60,894 (ECO netlist)
     - +0.322
     - 0
     - +0.072
     - 0
     - main and density decks 0; extra rules clip by clip: 144 of 144 clips, 0 counted
     - 1.251
     - `r32_eco2_mbist_repair.rst`
   * - r33 release 1.2, second whole sign-off of the repaired layout
     - 6fb9310
     - ptx_eco2 SIGNOFF OPEN (mutants; parasitics of one tie net, pending 'tool:'), 29 passed, faults
       5 of 5; figures as r32, recorded
     - 60,894 (ECO netlist)
     - +0.322
     - 0
     - +0.072
     - 0
     - main and density decks 0
     - 1.251
     - `r32_eco2_mbist_repair.rst`
