r17: the seven surviving mutants, traced
=========================================

The mutant check of r15 caught 23 of the 30 mutants drawn over all modules, three short of the 26
that the sign-off asks for. Two earlier attempts had added stimulus to the testbench. The first
(commit 5bb2d99) checked half-word SRAM writes, a capture window that closes in mid-pulse, feedback
saturation and a visit to capture mode, and took the figure from 17 to 21. The second (commit
73447cb) added the random-pattern shift run and took it to 23. Both left the seven survivors below,
whose reasons were argued in ``signoff/pending`` but never traced.

This time we traced each survivor first. The sign-off's mutated netlist keeps no register names, so
we applied each change by hand to a scratch copy of the RTL, switched on by a plusarg, and dumped
every signal of the design for the mutant and for the unchanged design in the same run. A short
script then listed, for each signal, the first time the two dumps differ. The runs compared were
workload, resets, fault and clk_cnv_stop for all seven, collisions for mutants 2, 4, 10 and 24, and
shift_power for the MBIST counter and the three lost resets. Whether a test catches a mutant was
always judged on the sign-off's own mutated netlist, rebuilt with the testbench of this run.


Where each difference stops
---------------------------

Times are from the runs named, with the bench's seed 1.

**2, sequencer.v:324, bit 4 of the in-flight sum inverted.** The first difference is at the first
frame issue of the first pulse (collisions, 2,319,169 ns): the in-flight count becomes 0 for 16,
and it stays 0, because the decrement needs a nonzero count. Once the DAC FIFO fills, the room flag
differs (2,326,864 ns) and the mutant issues frames earlier (from 2,338,369 ns): it waits for 16
free words, where the design waits for 16 plus the words still in the drive path (up to six). The
earlier issue moves the envelope reads, the predistorter, the rotator, the FIFO writes and the
capture writes by a few core cycles, but the same words enter the FIFO in the same order, and the
DAC side reads them in the same slots. The difference stops at the FIFO, which never overflows.

**4, async_fifo.v:107, bit 1 of the DAC FIFO read Gray pointer inverted.** The first difference is
at the first DAC clock edge after the converter reset (550 ns). Through the synchronizer the write
side decodes the read pointer with its two low bits inverted, so the free count is off by +3, +1,
-1 or -3 words. In every run compared the room flag is the same as the design's, so the difference
stops at the free count.

**10, cnv_if.v:142, last_prev not reset.** The dumps differ only from the random start: the
end-of-pulse report is high until the first core edge. In func the core reset synchronizer holds
the core for two edges after rst_n rises, which reloads last_prev with 0. In test mode rst_n
bypasses the synchronizer, and with the pad clock stopped through the reset (shift_power, 50 ns)
the report is high at the first pad edge. The sequencer is then in IDLE and takes the report only
in PULSE.

**11, corr_lane.v:249, product-valid set at a lane start.** At each lane start (workload,
2,094,191 ns) lane 0 adds one stale product, so its ring of accumulators turns once more. The first
sample of the channel loads all seven accumulators instead of adding, which overwrites that entry,
and ERR_ENERGY is taken at the last write-back slot, before the next start. The write-back word,
the shadow bank and ERR_ENERGY never differ.

**13, mbist.v:124, the drain counter counts while idle.** The counter moves whenever the MBIST
clock gate is open outside a run: through shift (shift_power, from 1,065 ns), and by the RTL also
at the one edge after done. Only the busy branch reads it, and a start clears it before that
branch is reached. It can be seen only in a scan chain that captures it. A first version of the
hand-made mutant also let the idle count raise done, and shift_power caught that one at once; the
sign-off's mutant changes the counter alone.

**23, sync_cell.v:15, the SPI request synchronizer not reset.** In func the two reset edges reload
it. In test mode with the pad clock stopped (shift_power, first reset), a stale 1 makes a request
at the first pad edge (305 ns), which reads ID with the holding registers cleared by the reset.
The next edge brings the synchronizer back to 0 and a second empty request realigns the edge
detector. The write that follows is taken normally. A register read in its place would have its
own answer in the read register before edge 32, so ID is never shifted out.

**24, adc_side.v:60, the capture-pending flag not reset.** The first converter edge clears it,
because the arm synchronizer resets to 0 and the flag acts only through it.

None of the seven changes a pin in any run: no output appears in any of the difference lists.


Test added
----------

The specification did not say what a short pause of clk_cnv does, so *PTX interface* now states
that a pause too brief for the watchdog stretches the frame and loses no word. The clk_cnv_stop run
keeps its 400 ns pauses and adds a 480 ns pause at slot 14 of every third frame, from frame 60 to
249, where the frame's last word has just left the FIFO. No word is read for the gap slots and the
pause, and the frame ticks stay 980 ns apart, inside the watchdog's limit. In the scratch build the
FIFO then comes within one word of full, against four words with the 400 ns pauses alone.

Before settling on it we swept about 250 pause schedules in the scratch build (400 to 490 ns, every
slot, every 1 to 21 frames, pairs in consecutive frames and random placements). Mutant 2 brought
the FIFO exactly to full and mutant 4 to one word from it, and neither dropped a word. We also ran
clk_cnv at 20.2 to 21 ns there, which the specification does not allow, with the same result.
The new test catches neither, and no stimulus within the specification that we found carries any
of the seven to a pin.


Results
-------

Every bench run against the mutated netlist, with the new testbench: all 12 runs pass with no
mutant, and all 12 pass with each of the seven mutants on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - mutants caught, all modules
     - 23 of 30
     - 23 of 30
   * - control draw
     - 17 of 20
     - 17 of 20
   * - DAC FIFO closest to full in clk_cnv_stop (design / mutant 2 / mutant 4)
     - 4 / 2 / 4 words
     - 1 / 0 / 1 words
   * - bench runs together (sum of the 12 run times)
     - 49.6 s (whole sign-off, 8 cores)
     - 31.6 s (bench alone, 4 cores)

The sign-off's own check (``signoff run signoff/ptx.toml --only bench,coverage,mutants -j 4``)
passed bench and coverage, and gave every mutant of both draws the same verdict as in r15:

::

    OPEN  mutants      1 of 2 items passed, 896 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Not checked: what a scan chain captures (the bench has no scan model), SPI reads in test mode,
which the specification does not describe, and the three survivors of the control draw (95, 97 and
111), which passes.
