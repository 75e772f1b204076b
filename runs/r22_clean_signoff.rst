r22: recorded sign-off from a clean clone
=========================================

A fresh clone of commit e040ae2, with an empty HOME and its own ``build/`` folder, ran
``make signoff SIGNOFF_RECORD=--record``: synthesis, every layout stage, the ECO, the GDS with seal
ring and fill, the whole sign-off run, its shift-mode power variant and the project's own checks.
It ended with exit 0 after 116 minutes (synthesis to GDS about 15, the sign-off 74, the shift
variant 12, the own checks 15).

The layout is r15's: the synthesized netlist and the final DEF are byte for byte the same, and
every sign-off figure equals r15's, so ``runs/signoff.csv`` came out unchanged. What changed since
r15 is the testbench (the converter clock pauses of r17 and the reset rules of r18 in every run),
the project's checks and the documents.

::

    PASS  gatesim      24 of 24 items passed, 3508 s
    OPEN  mutants      1 of 2 items passed, 3978 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4396 s
    PASS  lvs          25 of 25 items passed, 4414 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN ptx (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
    rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's usual place, where the sign-off finds no
locked copy to compare with; the limits file itself is the one committed. That holds only for a
clone without the lock beside it. A clean clone of 14d66df with the lock beside it ran ``make
signoff`` (122 minutes) and reproduced this run: record 18 of 18, every figure equal, mutants open
at 23 of 30 and every own check passed. Its verdict was SIGNOFF FAIL on the lock check alone,
because the lock had gained ``rtl/`` and ``signoff/ptx_eco1.limits.toml`` while it ran; ``rtl/``
matched, and the limits file was then copied in (commit aecde8f).
Record is not applicable because the run wrote the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
   * - setup, worst mode and corner
     - +0.306 ns (capture, slow); func slow +0.350 ns, shift slow +0.346 ns
   * - hold
     - +0.072 ns (fast)
   * - func workload power and IR drop
     - 71.27 mW, 0.46% (VSS)
   * - shift workload power and IR drop
     - 41.75 mW, 0.26% (VSS)
   * - DRC (main and density decks), LVS
     - 0 markers, passed
   * - netlist simulations
     - 24 of 24, from three random starts and all ones
   * - coverage
     - lines 96.4%, branches 91.7%
   * - mutants
     - 23 of 30 (26 needed), control 17 of 20
   * - clock spread (own check, slow)
     - 0.290 ns over the core domain, 0.262 ns in a group
   * - hold buffers (own check)
     - 1.31% of cell area, 0.66% on SRAM inputs
   * - utilization (own check)
     - 51.16% at the floorplan, 52.65% placed, 53.83% routed
   * - scan chains, scan simulation
     - 599 to 610 flops, 66 passed, 0 failed
   * - timing exceptions (own table)
     - 23,200 endpoints summed over exceptions and modes, 5,818 distinct

Every own check passed: clocks in all three modes at both corners, floorplan, scan, hold share,
the scan simulation and its bad netlist, the four-state reset check, the placement checks, and
the table of timing exceptions and its bad case.

A weakness found outside the sign-off: the RTL testbench started from random register values
(``+verilator+rand+reset+2``, which the sign-off does not use on RTL) fails 11 of 12 runs. We
traced it to the simulator, not the design. A flop with an asynchronous reset is reset in the
RTL simulation only on a falling edge of its reset or on a clock edge while the reset is low. A
reset net that starts low from a random value never falls, and flops on a clock that is stopped
during reset (the SPI shift logic while spi_sclk is idle, MBIST, the correlation lane and the
converter FIFO's core side behind their clock gates) then keep their random values until their
first clock. On silicon, and in the sign-off's netlist simulations, the reset clears them while it
is low. Forcing one falling edge on the internal reset nets at time 0 made 96 of 96 such runs pass.
The testbench does not do this, so these runs stay out of the bench.
