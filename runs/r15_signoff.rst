r15: whole sign-off run, recorded
==================================

The layout of r14 got the new fill (commit 9802a39) and the sign-off ran on it whole with
``--record`` (``signoff run signoff/ptx.toml -j 8 --record``, 73 minutes), with the shift-mode
power variant beside it. The verdict:

::

    SIGNOFF OPEN ptx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults, record

Every check passed but mutants: lock, design, bench, coverage, gatesim, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. ``runs/signoff.csv`` holds the
16 recorded figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
   * - func
     - +0.350 / +3.058 / +3.360
     - +0.238 / +0.133 / +0.072
   * - shift
     - +0.346 / +2.133 / +2.981
     - +0.238 / +0.133 / +0.072
   * - capture
     - +0.306 / +2.133 / +2.981
     - +0.238 / +0.133 / +0.072

::

    PASS  drc          3 of 3 items passed, 4337 s
    PASS  lvs          25 of 25 items passed, 4370 s
    PASS  ir           2 of 2 items passed, 3623 s
    PASS  power        5 of 5 items passed, 2187 s
    OPEN  mutants      1 of 2 items passed, 4166 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The density deck gave no marker, and the main deck's front- and back-end tables none either. The
wells table of the kit's deck lists 3,612 NW.b1 markers (1.8 um of PWell between NWells of
different nets), all inside the SRAMs, which the sign-off takes as black boxes; on the r09 GDS,
with the pairs abutting, the same SRAM edges gave 1,806, straddling each pair's shared edge. The
kit's extra rule decks were not run (``[decks] extra_rules = false``).

Power of the func workload (third pulse with capture) was 71.3 mW with 0.46% static drop (5.5 mV);
the shift workload (``-D power_test=shift_power -D power_mode=shift --only power,ir``) gave
41.8 mW and 0.26% (3.1 mV). The rtl check rests 383 of 32,988 compare points, the lane's basis
multiplier, on 20,000 random cycles rather than a proof.

The project's own checks on this layout, with the sign-off's parasitics: clock spread at most
0.290 ns over the core domain and 0.262 ns in a group at the slow corner, in func, shift (per
group) and capture; hold buffers 1.31% of the cell area (0.66% on SRAM inputs); 16 chains of 599
to 610 flops, groups 25.1 / 24.9 / 25.2 / 24.8%; scan shift simulation 65 passed, 0 failed;
floorplan (53.8% utilization, keep-out clean) and the four-state reset check pass.

The seven mutant survivors are listed with their reasons in ``signoff/pending``. A second attempt
at better tests (clk_cnv pauses at every slot and length that the watchdog allows, several envelope
shapes, resets with clocks stopped) caught none of them.
