r30: trial metal-only change on a copy of release 1.2
====================================================

Release 1.2 placed spare groups and a tie pair for every revision bit so that a later release can be
changed in metal alone. This run tried that on a copy of release 1.2's final database (the build of
04:03 in ``build/ptx_eco2/final/``, final DEF md5 cb0fa4604bf83a9e005197fecffc6b7b), with the first
version of the metal-only ECO flow (``make trial-finish``, ``flow/trial_*.tcl``, level ``ptx_trial``
under ``build/ptx_trial/``, final DEF md5 53498f0ed9dad9c9b344b9eee31fb490). The trial is not
released and is built from no commit of its own: its files stand in the working tree.

The change has two parts. The revision moves from 0x12 to 0x13, and the SPI slave gets a flop
``frame_started``, reset by rst_spi_n and set by the first SCLK edge of a frame, with
``spi_miso = shift_out[31] & !spi_cs_n & frame_started`` (``eco/trial_rtl.patch`` on top of the
patches of ECO 1 and ECO 2, with ``eco/trial_model.patch`` for the model's ID). Note that MISO
already stays low before the first edge, because shift_out is held in reset while spi_cs_n is high
and gets the read answer only at edge 32, so the flop changes nothing at the pins in func mode. We
kept it anyway, since it needs a new flop on the SPI clock, its reset, its scan enable, a place in
a chain and gates in front of a pad, which is what the flow has to show.

Rewire
------

Bit 0's net keeps its name and its load and takes the tiehi beside the tielo as its driver. The
spare cells all come from group 89, the group whose flop stands nearest to 150 um from
shift_out[31], about the farthest that a register can be from its nearest group on the 151.2 um
grid. A nearer group (88) stands about 70 um away; we took the far one so that the hold and clock
figures below hold for any register.

.. list-table:: Rewired pins (``build/ptx_trial/rewire/rewired.txt``)
   :header-rows: 1

   * - Pin
     - Net before
     - Net after
   * - ``eco2_u_core.u_regs.u_revision0.g_zero.u_cell/L_LO`` (tielo)
     - ``eco2__007728_``
     - none
   * - ``eco2_revision0_other/L_HI`` (tiehi)
     - none
     - ``eco2__007728_``
   * - ``eco2_spare089_flop/SCD``
     - ``eco2_spare089_tie3_low``
     - ``u_core.u_spi_slave.shift_out[31]``
   * - ``shift_in[15]/SCD``
     - ``u_core.u_spi_slave.shift_out[31]``
     - ``u_core.u_spi_slave.frame_started``
   * - ``eco2_spare089_flop/D``
     - ``eco2_spare089_tie3_low``
     - ``trial_frame_started_d``
   * - ``eco2_spare089_split/A``
     - ``eco2_spare089_tie2_low``
     - ``clknet_2_1__f__000932_``
   * - ``eco2_spare089_flop/CLK``
     - ``eco2_spare089_tie2_low``
     - ``trial_clk_spi_split``
   * - ``eco2_spare089_flop/RESET_B``
     - ``eco2_spare089_tie3_low``
     - ``net3088``
   * - ``eco2_spare089_flop/SCE``
     - ``eco2_spare089_tie3_low``
     - ``net1480``
   * - ``eco2_spare089_nand0/A``
     - ``eco2_spare089_tie0_low``
     - ``u_core.u_spi_slave.shift_out[31]``
   * - ``eco2_spare089_nand0/B``
     - ``eco2_spare089_tie0_low``
     - ``u_core.u_spi_slave.frame_started``
   * - ``eco2_spare089_inv1/A``
     - ``eco2_spare089_tie0_low``
     - ``trial_miso_nand``
   * - ``rebuffer13712/A``
     - ``u_core.u_spi_slave.shift_out[31]``
     - ``trial_miso_data``

.. list-table:: Spare cells in use
   :header-rows: 1

   * - Cell
     - Kind
     - Job
   * - ``eco2_revision0_other``
     - sg13g2_tiehi
     - revision bit 0
   * - ``eco2_spare089_flop``
     - sg13g2_sdfrbpq_1
     - ``frame_started``, Q net named after the RTL register
   * - ``eco2_spare089_inv0``
     - sg13g2_inv_1
     - D = 1, its input left on the group's tie net
   * - ``eco2_spare089_nand0``, ``eco2_spare089_inv1``
     - sg13g2_nand2_1, sg13g2_inv_1
     - the AND of shift_out[31] and frame_started
   * - ``eco2_spare089_split``
     - sg13g2_buf_4
     - clock of the flag flop (leaf split, below)

The group's other cells, its two delay cells and two diodes included, stay on their tie nets or
open. The MISO pad's input comes from ``_053672_`` (sg13g2_nor2b_2, ``!spi_cs_n & B_N``) through a
buffer, so the AND went on the gate's B_N branch, in front of rebuffer13712, a buffer 740 um from
shift_out[31] on its way to the gate. It does not go in front of the pad itself: spi_cs_n to
spi_miso is the worst setup path of shift and capture mode at the slow corner (+0.292 ns). The NAND2
alone took 0.164 ns here, and with the inverter and the wire to the nearest group (65 um from the
gate) and back, little or nothing of that slack would be left.

The flag flop follows shift_out[31] in chain 13, on the same clock root, so no lockup latch was
needed. Its clock leaf is that of shift_out[31], which was full. The reset leaf and the scan-enable
leaf of shift_out[31] were taken if they had room, or else the nearest leaf of the same tree with
room.

.. list-table:: Clock, reset and scan enable of the flag flop
   :header-rows: 1

   * - Net
     - Tree
     - Loads before, after
     - Driver, distance from the flag flop
   * - ``clknet_leaf_5__000932_`` (leaf of shift_out[31])
     - spi_sclk behind the clk_spi mux
     - 8, 8 (full, no sink moved)
     - clkbuf_leaf_5, sg13g2_buf_4, 183 um
   * - ``clknet_2_1__f__000932_`` (net above the leaf)
     - same
     - 4, 5 (the split buffer)
     - clkbuf_2_1__f, sg13g2_buf_4, 219 um
   * - ``trial_clk_spi_split``
     - same
     - new, 1 (the flag flop)
     - eco2_spare089_split, sg13g2_buf_4, 15 um
   * - ``net3088`` (reset leaf of shift_out[31])
     - rst_spi_n behind its test mux
     - 6, 7
     - rebuffer3088, sg13g2_buf_1, 168 um
   * - ``net1480`` (nearest scan-enable leaf with room)
     - scan_en
     - 7, 8
     - rebuffer1480, sg13g2_inv_1, 81 um

The split buffer hangs on the net above the leaf, a sibling of the leaf's driver, so the flag flop's
clock passes as many buffers as its neighbours'. No sink of the leaf moved onto it: the buffer stands
about 180 um from the leaf's sinks, and a shift_in flop moved there would be clocked later than the
flop that feeds its D. At the fast corner in func mode the split buffer took 0.066 ns against
0.090 ns for clkbuf_leaf_4, which clocks shift_in[15].

Routing and timing
------------------

The 13 nets that the rewire touched were routed again incrementally (``route``, 40 s): 0 antenna
violations and 0 routing rule markers, so no diode was needed. Against release 1.2's final DEF no
cell was added, removed, moved or resized (566,750 cells, fill included), 5 nets are new and 9 were
rerouted: the 8 nets that the rewire changed and ``u_core.u_mbist.result[8]``, a neighbour that the
detailed router moved. The worst slack of every scene is release 1.2's, figure for figure:

.. list-table:: Worst slack (ns), release 1.2 and the trial (``final/timing.txt`` of each)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.062
     - +0.238
     - +3.312
     - +0.072
   * - shift
     - +0.292
     - +0.238
     - +2.961
     - +0.072
   * - capture
     - +0.292
     - +0.238
     - +2.961
     - +0.072

.. list-table:: Paths that the change touched (ns)
   :header-rows: 1

   * - Path
     - Release 1.2
     - Trial
   * - scan hop shift_out[31] to shift_in[15], hold, fast / slow
     - +0.359 / +1.153
     - replaced by the two hops below
   * - scan hop shift_out[31] to the flag flop, hold, fast / slow
     - n/a
     - +0.234 / +0.697
   * - scan hop flag flop to shift_in[15], hold, fast / slow
     - n/a
     - +0.196 / +0.591
   * - shift_out[31] to spi_miso, setup, shift and capture, slow
     - +1.767
     - +1.243
   * - shift_out[31] to spi_miso, setup, func, slow
     - +45.231
     - +44.707
   * - flag flop to spi_miso, setup, shift and capture, slow
     - n/a
     - +1.289
   * - spi_cs_n to spi_miso, setup, shift and capture, slow
     - +0.292
     - +0.292

Both hops hold by more than the 0.03 ns margin of the repair step in every scene, so the trial
layout uses no delay cell. To see what one gives, the repair step ran once more on a scratch copy of
the routed database with the margin raised to 0.3 ns (``TRIAL_HOLD_MARGIN=0.3``, not kept):

.. list-table:: Hold of the new scan hops with the group's delay cells (scratch copy, fast corner)
   :header-rows: 1

   * - Hop
     - No delay cell
     - With one delay cell
   * - flag flop to shift_in[15]
     - +0.196
     - +0.459 (delay0 in front of shift_in[15]/SCD)
   * - shift_out[31] to the flag flop
     - +0.234
     - +0.493 (delay1 in front of the flag flop's SCD)

Each delay cell was routed with 0 antenna violations, and the other scenes did not change. With a
margin of 1 ns neither hop gets there, and the repair step fails with "holds by 0.493 ns with both
delay cells in use" (``make trial-repair-selftest``).

Scan
----

``make trial-scan`` (scan check and scan simulation on the trial's final DEF) passed. The flag flop
is flop 543 of chain 13, which grew from 599 to 600 flops (16 chains of 599 to 610, 1.8% apart,
groups 25.2 / 24.9 / 25.2 / 24.8%), and the other 174 spare flops are listed apart off the chains
(175 on release 1.2). The scan simulation gave 66 passed, 0 failed.

Sign-off
--------

``make trial-signoff`` ran ``signoff run signoff/ptx_trial.toml --only
frozen,rtl,structure,crossings,slack,clocks,electrical,antenna,routing,drc,lvs --out
build/ptx_trial/signoff_only -j 6`` on the trial's final DEF and GDS, in 5,124 s, most of it beside
a sign-off of release 1.2 (the two processes at 13.9 and 14.6 GB). Every check that it ran passed,
so nothing fails beyond ``signoff/pending``, which holds no row of ``ptx_trial``::

   PASS  structure    7 of 7 items passed, 50 s
   PASS  crossings    17 of 17 items passed, 190 s
   PASS  antenna      1 of 1 items passed, 298 s
   PASS  electrical   28 of 28 items passed, 343 s
   PASS  slack        63 of 63 items passed, 349 s
   PASS  frozen       4 of 4 items passed, 541 s
   PASS  routing      6 of 6 items passed, 712 s
   PASS  clocks       39 of 39 items passed, 790 s
   PASS  rtl          7 of 7 items passed, 2605 s
   PASS  drc          3 of 3 items passed, 2884 s
   PASS  lvs          25 of 25 items passed, 5124 s
   SIGNOFF PARTIAL ptx_trial (not signed off): 11 passed; not run: lock, design, bench, coverage,
   mutants, gatesim, size, equiv, placement, macros, grid, power, ir, corners, parasitics, sdc,
   constrained, exceptions, rebuilt, levels, goals, faults, record

The frozen check found 0 changes of base layers, ports, pins and outline against release 1.2's
final DEF. Its figures are 1 cell added, 1 removed, 0 resized, 0 moved and 14 nets rerouted (the 9
rerouted and 5 new nets above). The added and removed cells are the revision bit's tiehi and tielo:
in the check's netlists (``frozen/start.v``, ``frozen/final.v``) they are the only cells whose
connections go from none to some or back, and a cell with no connection seems to count as absent.
The goals of ``signoff/ptx_trial.toml`` allow one of each for that reason (judged below). The rtl check proved the
layout against the trial's RTL with scan_en and test_mode at 0, 346 of 33,000 compare points of the
lane's basis products resting on random cycles, as on the earlier releases. The sign-off's own
timing gave setup +0.242 ns (func, slow; release 1.2's whole run on its build of 02:29 gave
+0.243 ns) and hold +0.072 ns (fast).

What was not run or checked
---------------------------

- The bench, coverage, mutants, gatesim, equiv and the other checks outside the ``--only`` list were
  not run on the trial. ``files.synth`` of ``signoff/ptx_trial.toml`` is release 1.2's ECO netlist,
  since the trial has no synthesized netlist of its own, so equiv would compare against the wrong
  netlist; the rtl check compares the layout with the trial's RTL.
- The goals are not in the ``--only`` list. A second run, ``--only frozen,goals --out
  build/ptx_trial/signoff_goals``, passed frozen again and the four goals of the change (cells added
  1 of at most 1, removed 1 of 1, moved 0, resized 0), and ended SIGNOFF FAIL because the two goals
  of the limits file, bench_update_cycles and die_area_um2, need figures of the bench and placement
  checks, which it did not run.
- The kit's extra DRC rules were left out, as for release 1.2, and not run clip by clip on the
  trial's GDS.
- The clock check of the project (``make check-clocks``), the hold-buffer share and the antenna deck
  on the pads' inputs were not run on the trial.
