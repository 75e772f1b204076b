r16: make signoff from a clean clone
=====================================

A fresh clone of commit 1379d4c, with an empty HOME and its own ``build/`` folder, ran
``make signoff``: synthesis, every layout stage, the ECO, the GDS with seal ring and fill, the
whole sign-off run, its shift-mode power variant and the project's own checks.

The rebuild repeated r15: the synthesized netlist was byte for byte the same, the ECO reported the
same slacks after its re-extraction (func slow +0.063 ns in its own timer), the final layout held
73,294 standard cells, and the sign-off gave the same figures (setup +0.306 ns, hold +0.072 ns,
71.274 mW, 5.6632 m of wire). Synthesis to the ECO took about 5 minutes and the GDS about 9, the
sign-off 73.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ptx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults

With runs/signoff.csv committed, the record check now compares and passes. Mutants stay at 23 of
30, as in r15.

The shift-mode variant gave 41.753 mW and passed ir, and every project check passed on the rebuilt
layout: the clock check in all three modes at both corners, floorplan, scan, hold share, placement
checks, the scan shift simulation (65 passed, 0 failed) and the four-state reset check.
``make signoff`` ended with exit 0 after 104 minutes.
