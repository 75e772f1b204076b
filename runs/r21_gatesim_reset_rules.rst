r21: clean-clone sign-off stopped on the reset rules at time 0
===============================================================

A fresh clone of commit e949e81, with an empty HOME and its own ``build/`` folder, ran
``make signoff SIGNOFF_RECORD=--record``. The synthesized netlist was byte for byte the one of r15,
and every check that had finished when the netlist simulations failed passed as in r15 (design,
size, bench, coverage, structure, crossings, placement, equiv, antenna, parasitics, electrical,
slack, corners, grid, exceptions, clocks, constrained, sdc, macros, routing, power), with the same
worst slacks (setup +0.350 ns func slow and +0.306 ns capture slow, hold +0.072 ns fast). Mutants stayed
open at 23 of 30. The netlist simulations failed:

::

    FAIL  gatesim      2 of 24 items passed, 1717 s
            fail synth/test=workload: fails from seed1, seed2: %Error: ptx_reset_rules.sv:28:
            Assertion failed in ptx_tb.reset_rules.report: reset rules: rst_n rose at 0.0 ns,
            0.0 ns after a spi_sclk edge

The reset rules (``tb/ptx_reset_rules.sv``), added to every bench run in commit a955d93, watch that
rst_n rises only while spi_sclk is stopped. The sign-off starts the netlist simulations from random
values of every variable, the bench's pin variables included, which then take the bench's own
values at time 0. From two of the four starts that change looked like a release of rst_n right
after a spi_sclk edge, and the simulation stopped there. Only shift_power, which starts in test
mode, passed from every start. The RTL bench check, which starts from fixed values, had passed.

We stopped the run once the verdict could no longer pass, so DRC, LVS, IR, the record and the
project's own checks did not run. Commit e040ae2 makes the rules ignore edges at time 0. With it,
the synthesized netlist's simulation of r21, rebuilt with the new bench, passed all 24 runs from
seed1 and seed2. The reset rules' bad cases still fail (``make reset-rules-selftest``). The next
clean-clone run is r22.
