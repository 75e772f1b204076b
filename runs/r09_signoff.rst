r09: whole sign-off run on the rebuilt layout
=============================================

After the fixes of r08 the design was rebuilt from synthesis in a folder of its own (commit f5ba624)
and the sign-off command ran on it whole. Clock trees and routing again took about four minutes
each; the router reported no violation and no antenna after repair.

Passed: lock, design, bench (17 items, all twelve runs), coverage, gatesim (synthesized and final
netlists from three random starts and from all ones), size, structure, crossings, equiv,
placement, macros, grid, routing, antenna, parasitics, corners, clocks, electrical, sdc,
constrained, exceptions, power, ir and lvs (every pin and port on its net in the GDS extracted by
Magic), and rtl (383 of 32,988 compare points rest on 20,000 random cycles, the lane's basis
multiplier). DRC had not finished when these records were written; its density deck had, with 35 markers:

::

    M2.j 1 (Metal2 density 30.6% over the die, 35% needed)
    M2Fil.h 14, M5Fil.h 10, M3Fil.h 7, M4Fil.h 3 (density windows)

The fill script's Metal2 bars (commit after this layout) raised Metal2 to 32.6% on a trial layout,
which is still short; the fill needs another pass. IR drop of the func workload was 0.22% on VDD and 0.25% on
VSS, against the specification's 1.6%.

Timing missed in three places:

::

    fail setup/func/slow_1p08V_125C: -0.32969 ns, u_core.u_regs.cur_addr[0]$_DFFE_PN0P_/Q to
         u_core.u_regs.rdata[18]$_DFFE_PN0P_/D; 1 of 22347 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.382 ns, fault to u_core.u_cnv_if.u_adc_side.fault_pin_q/D
    fail hold/capture/slow_1p08V_125C: -2.013 ns, adc_data[9] to
         u_core.u_cnv_if.u_adc_fifo.u_wr_ptr_sync.stage1[0]/SCD; 34 of 22341 endpoints miss
    fail output_setup/capture/slow_1p08V_125C: -1.1467 ns, u_core.u_feedback.product_b[11]/Q to dac_data[8]

- The func miss is the register read mux of regs: weak cells (a22oi_1, nand4_1) drive long wires,
  1.4 ns each. It is one endpoint of 22,347, and a sizing ECO on the routed database is the planned
  fix (the ECO stage exists; it was not run in this session).
- The test-mode misses came from the project's own first port budgets: inputs with a 0 ns minimum
  delay, which no tester gives, and capture-mode outputs due 1 ns before a 10 ns pad edge into the
  10 pF DAC connector. The constraints now time every test-mode input at 5 ns after its pad edge
  and the capture-mode outputs at a strobe 5 ns after the next edge (commit of this record), and a
  timing-only run on this layout checks them (r10).

The project's own checks on this layout: floorplan passes (53.8% utilization, keep-out clean of
cells and of Metal1 to Metal5 shapes), hold buffers 1.07% of the cell area (0.46% on SRAM inputs),
and the clock check meets 0.6 ns at the fast corner but not at the slow one (group 3 0.702 ns, the
core domain 0.953 ns), mostly because the SRAM read registers are clocked up to 0.4 ns after the
other registers of their group.
