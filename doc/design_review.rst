=================
PTX design review
=================

Before design work the plan was reviewed against the requirements by readers who had no part in it, and
each fault they could show with a concrete case was fixed in the plan. R1 to R15 are those findings. R16
to R21 came from a second reading of the plan and are fixed in *PTX specification* in the same way. The
table keeps each case, its severity, the fix and the run that covers it. Testbench runs are named by
their plusarg and layout checks by their make target. A run marked planned is not yet in the testbench
or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A step built from correlations of basis and feedback adds the signal power at every update and
       never settles on a calibrated channel. Forming a real error on one multiplier costs about 10
       cycles per sample, 21,500 cycles per update on one lane.
     - high
     - The feedback is normalized before capture, so the error is the subtraction z - u. Each lane has
       a basis pipeline beside its complex multiplier, which forms seven products per sample.
     - ``+test=workload``
   * - R2
     - With D = 6 the feedback of window frames 0 to 5 wraps into capture words 250 to 255, which pairs
       full drive with no feedback, and the gain comes out 2.3% low.
     - medium
     - Feedback frame j is written to word j - D only for D <= j < D + C, D is 0 to 31, and the update
       starts after the window closes.
     - ``+test=loop_delay`` at D = 0 and 31
   * - R3
     - The update budget was counted from the start of correlation, which waits for the loop delay, the
       FIFOs and the filter. An update of 19,900 cycles then ends after a trigger at 20,000.
     - medium
     - The figure is counted from dac_frame of the last pulse frame to irq, drain included (*PTX specification*,
       section Throughput).
     - ``+test=workload`` at D = 31
   * - R4
     - ADC words that arrive in a 150 us gap overflow the ADC FIFO, and the words dropped at the next
       pulse move later words to the wrong channel.
     - high
     - The ADC side writes whole frames only, from adc_frame, and only once capture is armed and the
       pulse has started.
     - ``+test=long_gap``
   * - R5
     - A host write to the shadow bank in the gap is overwritten by the engine, and a write to the active
       bank is lost in the swap.
     - medium
     - update_en, a busy state, shadow writes refused while busy with a sticky event, and a valid mark
       that the swap needs and clears.
     - ``+test=collisions``
   * - R6
     - With the SPI reset released by a synchronizer on spi_sclk, the first frame after reset loses two
       bits of its command.
     - high
     - The SPI shift logic is reset while rst_n is low or spi_cs_n is high and leaves reset at the
       falling edge of spi_cs_n.
     - ``+test=spi_first,mbist``, and the reset rules of every bench run (rst_n rises only while
       spi_sclk is stopped)
   * - R7
     - A fault in samples 100 to 149 pairs full drive with near-zero feedback, and the update raises the
       gain of the next pulse by up to 1.9 dB.
     - high
     - A fault during a pulse marks the capture invalid, so no update follows, with an event and an
       interrupt. The shadow mark is left as it is.
     - ``+test=fault``
   * - R8
     - With clk_cnv stopped in slot 9 the core waits forever with blank low, and sends the rest of the
       pulse without a trigger when the clock returns.
     - high
     - A frame-tick watchdog and a cnv_reset write abort the pulse. The converter reset sets blank
       asynchronously, and only a new trigger starts a pulse.
     - ``+test=clk_cnv_stop`` (with pauses just inside the watchdog's limit), ``+test=resets``
   * - R9
     - A trigger before the last shadow write swaps in a half-written set while the engine goes on
       writing the bank that is now active.
     - medium
     - The engine latches its target bank, a trigger aborts a running update, and the swap needs the
       valid mark.
     - ``+test=collisions``
   * - R10
     - In shift the macros' MEN, WEN and address pins follow shifting flops, so the macros are written
       at 25 MHz and every read register captures X.
     - medium
     - MEN and the BIST enables are forced low while scan_en is high. One test_mode mux may stand before
       each read register, timed at the slow corner.
     - SRAM enable check in the shift simulation, ``make scan-sim``
   * - R11
     - With scan_en as the test enable of the group gates every group gets the 100 MHz pad clock in
       shift, and the phase counter drifts by one after each capture pulse.
     - medium
     - The group gates have their test enable tied low and take the enable given in *PTX specification*,
       section Clocks and modes. The counter is cleared while scan_en is low.
     - ``make check-scan`` (every chain flop on its own group's clock), group clock order and spacing
       in the shift simulation, ``make scan-sim``
   * - R12
     - The east edge needs 2,720 um for its 26 pads, corners and edge spacing, so a 2.5 mm die holds
       neither the pad row nor the core.
     - high
     - The die is at least 2.8 mm square, set by the pad ring or by the core and its ring, with the
       core centred (*PTX specification*, sections Pins and pads and Floorplan). At RTL freeze the core
       sets it at 2,880 um.
     - ``make check-floorplan``
   * - R13
     - About 3,800 SRAM write pins, each about 0.25 ns short of hold at the fast corner, need about
       62,000 um2 of delay cells, 8.3% of the cell area against a 10% limit that also covers capture
       paths.
     - high
     - Two mask nets per capture macro and a few background nets for BIST data and mask, padded once
       ahead of the fan-out. SRAM clocks taken 0.25 ns early were tried and dropped, because they
       spread the register clocks 0.95 ns (run r09); the SRAM clock pins stay on their tree leaves.
     - ``make check-hold``
   * - R14
     - Four chains per group within 5% of each other leave each group 24.1 to 25.9% of the flops,
       while corr_engine alone is about 31% of the cells.
     - medium
     - Groups are formed by flop count, not by region, with the group of each unit set in the core, and
       the share of each group in the placed design is given in *PTX specification*, section Scan.
     - ``make check-scan``
   * - R15
     - The west core edge was given both to the capture column and to the ADC half of the converter
       interface, which left only the channel mouths.
     - medium
     - A 60 um strip west of the column holds the ADC and fault pin registers, and the ADC FIFO storage
       sits beside the feedback unit.
     - ``make check-floorplan`` (capture column and west strip), placement picture (``make picture``)
   * - R16
     - The engine fitted the rotator gain and a_0 from the same product. With a loop gain of 0.8 both
       reach 1.25, so the output is 1.25 times what the host asked for, and a loop phase error turns the
       host's phase in the same way.
     - high
     - The engine copies the gain words unchanged and fits only the six predistorter coefficients from
       the drive u after the rotator. The seventh product is the error energy.
     - ``+test=workload``, gain words checked unchanged over several updates
   * - R17
     - The IF phase turns 180 degrees per frame and runs on between pulses, but the mixer started afresh
       with each pulse. A pulse that starts on an odd frame gives z = -u and e = -2u.
     - high
     - A parity bit toggles at every adc_frame from converter reset on, travels with each ADC frame and
       selects the mixer sign. NORM is calibrated again after every converter reset.
     - ``+test=odd_gap``
   * - R18
     - The group gate enables came from the phase counter and test_mode only. In capture the counter is
       cleared, which looks like the first shift phase, so only group 0 receives the capture pulse.
     - high
     - The enable term !scan_en opens all four gates in capture.
     - shift simulation with one load, capture and unload through flops of every group,
       ``make scan-sim``
   * - R19
     - An update overwrites a host set that waits for its swap. An update aborted after two channels
       leaves the host's mark set, and the swap brings in a mix of two sets.
     - high
     - No update starts while the mark is set (update_skipped), set-valid is refused while the engine is
       busy, and only a complete update or the host command sets the mark.
     - ``+test=collisions``
   * - R20
     - The plan did not say that a fault ends the pulse, so RF could return when the fault pin falls.
       A watchdog or cnv_reset abort left the capture valid, so the engine could fit mixed data.
     - high
     - A fault, the watchdog and cnv_reset all end the pulse, close the feedback window, mark the capture
       invalid and hold blank until a new trigger with the fault pin low.
     - ``+test=fault``, ``+test=clk_cnv_stop``
   * - R21
     - Feedback frame 0 was chosen by a capture enable synchronized from the core clock, so it could be
       one ADC frame later in one pulse than in the next, and every z was stored beside the wrong u.
     - medium
     - Feedback frame 0 is chosen in the converter domain from the rising edge of the DAC side's running
       flag, as the first ADC frame whose adc_frame comes in the same cycle as dac_frame of pulse frame
       0 or later, and capture is armed well before the first DAC frame.
     - ``+test=adc_phases`` (all 25 phases)


ECO 1, converter clock monitor (release 1.1)
--------------------------------------------

The change of release 1.1 (*PTX specification*, section "Release 1.1: converter clock monitor") was
reviewed in the same way against the requirements, the plan's ECO section and release 1.0's interface,
plan and RTL, working cases through the change. E1 to E3 are its findings. E4 and E5 were found while
the ECO was built (run r24).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - clk_cnv stops in IDLE with its last frame tick in cycle T. In cycle T+134 the count reads 133,
       cnv_clock_ok is still 1 and a trigger starts a pulse. The count then stops at 134, but an abort
       taken only when the count steps from 133 never fires, so pulse_active stays high, and if clk_cnv
       returns the DAC side sends the whole pulse late.
     - high
     - The abort is a level: a pulse in PULSE or DRAIN is aborted whenever the count stands at 134.
     - ``+test=collisions,cnv_meet`` (a trigger one cycle before, in and one cycle after the cycle
       in which the count reaches 134); the sign-off's fault ``eco1_e1_edge_abort``, which takes the
       abort on the count's step alone, fails that run
   * - E2
     - clk_cnv stops in PULSE, the watchdog aborts and the 16-cycle reset stretch follows. With the
       count restarted when cnv_in_reset falls, cnv_clock_ok reads 1 for 134 cycles although clk_cnv is
       still stopped, and a trigger then starts a pulse (and swaps a valid shadow bank) that is aborted
       again. The host's own cnv_reset does the same.
     - medium
     - A count at 134 is held through a converter reset and cleared only by a frame tick or rst_n.
       With clk_cnv running the first tick arrives about 10 core cycles after the request clears,
       before cnv_in_reset falls at about 18, so the first trigger after the reset still starts.
     - ``+test=resets,cnv_resets``, ``+test=clk_cnv_stop,cnv_monitor`` and
       ``+test=collisions,cnv_meet`` (triggers after the abort's stretch and after a host
       cnv_reset with clk_cnv stopped, clk_cnv restarted inside the reset); the sign-off's fault
       ``eco1_e2_reset_clears_loss``, which clears the count in a converter reset, fails all three
   * - E3
     - The new STATUS and EVENTS bits widen the regs read multiplexer, which missed setup by 0.330 ns
       at the slow corner in release 1.0 before its routed ECO's repair (runs r09, r10, r11, r14). The
       new scan hops and a capture path from group 2 into group 0 need hold buffers. An ECO that only
       places and routes the changed cones would leave these paths unrepaired.
     - medium
     - The ECO stage ends with release 1.0's extraction and repair over every mode at both corners,
       with the release 1.0 cells untouched, and routes and extracts again. The added buffers count in
       the change's targets.
     - the ECO stage's repair (run r24: func setup at the slow corner from -0.385 to +0.065 ns in
       the stage's own timing, 67 cells added, no release 1.0 cell resized); the sign-off slack of
       ``ptx_eco1`` in run r25 (func setup +0.285 ns at the slow corner against +0.350 in release 1.0, capture +0.346, hold +0.072 ns at the fast corner), with the goals on the cells added
   * - E4
     - The ECO's scan step joins a new flop to a chain by moving the first pin of the scan path
       after a chained flop. Where that pin is the input of a buffer that also carries the flop's
       output to logic, the logic is moved onto the new flop: ``events[12]`` took over
       rebuffer23184, which carries ``step_shift[1]`` into the correlation lane, and 65 registers of
       the lane no longer matched the netlist.
     - high
     - The stitch moves the first pin from which the path serves scan alone, here the next flop's
       scan input.
     - the sign-off's equiv check of ``ptx_eco1``, which failed on the first layout and passed
       after the fix (r24, r25); the project's scan check and scan simulation do not see logic
       and passed on both
   * - E5
     - The sign-off's equiv check compares the layout with the synthesized netlist. The ECO's
       netlist is a separate flat synthesis, whose correlation-lane multiplier is built unlike the
       one that the layout keeps from release 1.0: 141 product registers stay undecided, and an
       undecided point fails the check.
     - medium
     - The import's patch is also applied to release 1.0's synthesized netlist, and that ECO netlist
       is the configuration's ``files.synth``; the RTL check compares the layout with the patched
       RTL.
     - sign-off equiv of ``ptx_eco1`` (r24: 6 of 6 in 96 s; r25)



ECO 2, spare cells and revision field (release 1.2)
---------------------------------------------------

The plan of release 1.2 (*PTX specification*, section "Release 1.2: spare cells and revision tie
pairs") was read against the requirements, release 1.1's interface, plan, clock tree, ECO and check
scripts, working cases through the change and through the first metal-only fix that it is meant to
allow. F1 to F5 are its findings. F6 to F10 were found while the ECO was built and signed off (runs
r29 and r30), and F11 in a sweep of a start-MBIST command against the trigger pin; release 1.2 was laid
out again with its fix (r32). The trial metal-only change of r30 ran on the earlier layout (commit
39b3286), whose spare groups stand where they stand now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A later ECO ties a spare flop's clock pin to the nearest leaf net. The tree's leaves hold 8
       sinks, the cells' fanout limit, which holds on clock nets too, so the leaf drives 9 and the
       electrical check fails. Only a new buffer relieves a full leaf, and that is a base-layer
       change. Scan-enable and reset leaves are the same.
     - high
     - Each group holds a second drive-4 buffer (role ``split``) that splits a full leaf in metal.
     - the trial metal-only change (r30), which splits a full leaf with a group's split buffer, and
       its sign-off electrical, clocks and slack checks
   * - F2
     - A spare flop stitched into a chain adds a Q-to-scan-input hop with only clock-to-Q against up
       to 0.26 ns of in-group clock spread, so it can miss hold at the fast corner. Hold buffers and
       antenna diodes cannot be added in metal.
     - high
     - Two delay cells and two antenna diodes in each group; the plan's area figure is corrected.
     - the trial's hold slack of the new scan hop at the fast corner and its antenna check (r30)
   * - F3
     - A trial judged only by the frozen check passes ``base_layers`` and never meets slack,
       electrical, antenna, drc or lvs, so F1 and F2 stay hidden. A trial that reuses ECO 1's repair
       steps adds cells and fails ``base_layers`` for reasons unrelated to the spares.
     - high
     - The trial script only rewires and routes, makes every repair from spares, uses a group about
       150 um away with a scan hop, and is judged by every sign-off check that judges a layout with
       ``base_layers`` kept.
     - the trial's recorded sign-off (r30)
   * - F4
     - Scan groups are set by flop count, not by region. The SPI logic runs on spi_sclk beside the
       register file, so a spare flop clocked from the nearest group tree is an unsynchronized
       crossing and a new capture path between groups. The converter strips are the same.
     - medium
     - A spare flop takes its clock from a leaf of the clock root of the logic that it joins and is
       stitched into a chain of that root's scan group. *PTX spare map* gives each group's nearest
       leaf of every root.
     - the trial, whose flop joins the SPI logic on spi_sclk (r30): its crossings check, the scan
       check and the scan simulation on the trial copy
   * - F5
     - Two sign-offs, their decks and ten clip jobs held about 45 GB of the 47 GB machine in r28. A
       third level adds about 14 GB and its own clips.
     - medium
     - ``make signoff`` runs at most two sign-offs at a time (releases 1.0 and 1.2, then release
       1.1 beside the clips of release 1.2) and prints the run's time and peak memory.
     - planned: the release run of release 1.2, not yet made
   * - F6
     - One tie cell for the 33 logic inputs of a group drives 33 loads. The fanout limit of 8
       holds on every net, and the electrical check fails on every group.
     - medium
     - Five tie cells a group, at most eight inputs each, the diodes on the last tie net. A group
       takes 293.93 um2.
     - sign-off electrical of ``ptx_eco2`` (r29, 28 of 28); *PTX spare map*, which fails on a spare
       input held by no tie cell (its selftest)
   * - F7
     - A 160 um grid started half a pitch inside the south-west core corner covers 2,080 um of the
       2,116.8 um core. Registers along the north and east edges were up to 189 um from a group and 45
       beyond 160 um (first ECO 2 layout).
     - medium
     - The core is cut into 14 by 14 squares of 151.2 um, with a group point at each centre: 175
       groups, every register within 150.8 um.
     - *PTX spare map* (r29 layout: largest reach 150.8 um, 99th percentile 137.8 um)
   * - F8
     - The comparison of release 1.1's and 1.2's netlists finds only the read answer bits 0, 1 and
       4 changed, since bits 2, 3, 5, 6 and 7 read 0 in both. An import of those cones alone leaves
       five revision bits folded into the read multiplexer, and they could never change in metal.
     - high
     - The import takes the cones of all eight read answer bits of the revision from the new
       netlist, each reading its tie cell.
     - the import's patch (r29: 8 points, 407 gates) and sign-off equiv of ``ptx_eco2`` against the
       ECO netlist (6 of 6); *PTX spare map*, which lists one load on each of the eight tie cells
   * - F9
     - A spare tie net named as its tie cell (``eco2_spare001_tie0``) made the sign-off's netlist
       reader stop, and with it power, IR, gatesim, frozen and every netlist check (r29, first run).
     - medium
     - Tie nets take their own names (``eco2_spareNNN_tieK_low``).
     - sign-off of ``ptx_eco2`` (r29)
   * - F10
     - The frozen check's clock_tree item counts the 350 spare flops and clock gates as new sinks of
       a tree, though their clocks are tied low, and its except list fails on the 16,344 replaced
       fill cells, which the placement item does not judge.
     - low
     - The frozen table names the spare flops and clock gates, with the reason, and leaves the fill
       out.
     - sign-off frozen of ``ptx_eco2`` (r29: 5 of 7 with the first table, 7 of 7 in an ``--only``
       run with the second)
   * - F11
     - A trigger that rises 1 to 3.5 core cycles after SPI edge 56 of a start-MBIST write starts both
       the pulse and MBIST: the register file grants the start against the idle state,
       and the sequencer sees MBIST only by its busy flag, which rises a cycle later. MBIST writes the
       envelopes under the running pulse and no event tells the host. Releases 1.0 and 1.1 have it.
     - high
     - The sequencer's start rule takes mbist_start with mbist_busy, so the trigger is ignored with
       trigger_ignored. Hosts of releases 1.0 and 1.1 clear CTRL.pulse_en around MBIST.
     - ``+test=mbist_meet`` (release 1.2) and ``+test=mbist_meet_off`` (every release); the fault
       ``eco2_mbist_start_ignored`` fails the bench
