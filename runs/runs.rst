Runs
====

One row for each run that decided something. Timing is func mode at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty; before the clock tree the
clocks are ideal and hold is not meaningful. Area is the standard-cell area of the placed design,
without SRAMs and pads.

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
