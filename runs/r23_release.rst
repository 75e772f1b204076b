r23: release 1.0 run
====================

A fresh clone of the release commit 435fd8f, with an empty HOME and its own ``build/`` folder, ran
``make signoff SIGNOFF_RECORD=--record`` and then ``make views``. The layout is the one of r22 and
r15 (the final DEF byte for byte the same), every sign-off figure equals r22's, and
``runs/signoff.csv`` came out unchanged.

::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    SIGNOFF OPEN ptx (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, so PTX is not signed off at release 1.0. The one open item is the
mutant check (23 of 30, 26 needed; control 17 of 20), which stays in ``signoff/pending`` after
three attempts at better tests (r17). Setup +0.306 ns (capture, slow), hold +0.072 ns (fast),
71.27 mW and 0.46% drop for the func workload, 41.75 mW and 0.26% for the shift workload.

``make signoff`` ended with exit 0 after 115 minutes. Every own check passed on the rebuilt layout:
clocks in all three modes at both corners (at most 0.290 ns over the core domain and 0.262 ns in a
group, slow), floorplan (51.16% at the floorplan), scan, hold buffers (1.31%), the scan simulation
(66 passed, 0 failed) and its bad netlist (60 passed, 6 failed, as it must), the four-state reset
check, the placement checks, and the table of timing exceptions (23,200) with its bad case.

``make views`` ended with exit 0 after 58 seconds and read every view back:

::

    ptx.gds                     255.8 MB  pass  top cell ptx_top, box 0 0 2880 2880 um equal to the die
    ptx.lef                     683.5 kB  pass  macro ptx_top BLOCK 2880 x 2880 um, 48 signal and 4 supply pins
    ptx_slow_1p08V_125C.lib     157.4 kB  pass  library ptx_slow_1p08V_125C, cell ptx_top, 48 pins
    ptx_typ_1p20V_25C.lib       153.2 kB  pass  library ptx_typ_1p20V_25C, cell ptx_top, 48 pins
    ptx_fast_1p32V_m40C.lib     153.6 kB  pass  library ptx_fast_1p32V_m40C, cell ptx_top, 48 pins
    ptx.v                        10.0 MB  pass  73388 instances, 48 ports
    ptx_pg.v                     12.2 MB  pass  73636 instances, 52 ports, 147942 supply pins on supply nets
    ptx_slow_1p08V_125C.spef    135.9 MB  pass  C_UNIT 1.12 PF, 0 drivers unannotated, 1 without load
    ptx_typ_1p20V_25C.spef      135.9 MB  pass  C_UNIT 1.0 PF, 0 drivers unannotated, 1 without load
    ptx_fast_1p32V_m40C.spef    135.9 MB  pass  C_UNIT 0.88 PF, 0 drivers unannotated, 1 without load
    ptx_func.sdc                755.7 kB  pass  7 clocks, no unmatched object
    ptx_shift.sdc                13.2 kB  pass  5 clocks, no unmatched object
    ptx_capture.sdc              11.4 kB  pass  5 clocks, no unmatched object

The one driver without a load is an inverter that the router left on a net with no sink
(rebuffer12725), which has no parasitics to annotate. The Liberty views model func mode only, and
the timer leaves the exceptions given with -through or -to out of them, so they can be tighter
than the design. The views are not committed.

Not run at this release: the kit's extra DRC rule decks (left out above 10,000 cells), production
scan patterns, and an IR analysis of the I/O supplies.
