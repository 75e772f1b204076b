r27: release 1.1's extra rule decks, why one cannot end, and the kit's deck clip by clip
=========================================================================================

Release 1.1 (commit 72041f9) still has no verdict: its recorded sign-off's drc check runs the kit's
extra rules, and one of their decks has not ended in any run (r25, r26). This run tried once more,
found where the time goes, and ran the kit's extra rules in a way that ends, as the stand-in for
that check.

The sign-off of ptx_eco1, resumed a third time
----------------------------------------------

On 2026-12-22 the clone of r25 (commit 72041f9, the lock beside it, an empty HOME) and its
``build/`` folder were still on the machine, so ``make signoff-eco1 SIGNOFF_RECORD=--record
SIGNOFF_JOBS=12`` ran there again from 03:42 (UTC); nothing was built again. The checks that ended,
with their times from the start::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    17 of 17 items passed, 266 s
    PASS  placement    3 of 3 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  antenna      1 of 1 items passed, 375 s
    PASS  grid         11 of 11 items passed, 375 s
    PASS  macros       11 of 11 items passed, 462 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  electrical   28 of 28 items passed, 505 s
    PASS  slack        63 of 63 items passed, 533 s
    PASS  corners      15 of 15 items passed, 550 s
    PASS  frozen       6 of 6 items passed, 789 s
    PASS  exceptions   3 of 3 items passed, 877 s
    PASS  clocks       39 of 39 items passed, 877 s
    PASS  constrained  26 of 26 items passed, 878 s
    PASS  sdc          31 of 31 items passed, 878 s
    PASS  routing      6 of 6 items passed, 1658 s
    OPEN  mutants      1 of 2 items passed, 1753 s
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  power        5 of 5 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 2172 s
    PASS  rtl          7 of 7 items passed, 2768 s
            note: not a full proof: 344 of 32997 compare points rest on 20000 random cycles
    PASS  lvs          25 of 25 items passed, 3999 s

The drc check began at 04:12. By 05:21 the density deck and four of the six extra decks had ended,
each with no marker (extra 1, 2 and 3: LU.a, LU.d, LU.d1; extra 5: the metal, via, fill and slit
rules); the main decks, the latch-up deck (LU.c, LU.c1) and the front-end deck (179 rules, NW.a to
LBE.f) were still running. The run was stopped at 06:06, 1.9 hours into the drc check: the
front-end deck had not ended after 6.5 hours in r26, so it could not end within this session, and
the machine was needed for the stand-in below. Like r25 and r26, r27 gives release 1.1 no verdict,
and ``runs/signoff.csv`` holds no rows of ``ptx_eco1``.

Where the front-end deck spends its time
----------------------------------------

Read from the check's own files (``drc/extra0.drc``, its command line and ``drc/checked.gds``) and
measured with KLayout's Python module on that GDS, one thread, while the machine ran other jobs:

- The GDS that the check holds has the standard cells, the wiring, fill and seal ring; the SRAMs
  and pads are black boxes there, with no Activ or GatPoly inside their outlines (1,934,099 Activ
  and 868,855 GatPoly shapes, all in standard cells, and the seal ring's 24 Activ boxes). The r26
  record's "over every transistor of the die, SRAM arrays included" was wrong.
- The deck runs flat on one thread (``run_mode=flat``, ``threads=1``), and its rule Act.c is an
  enclosure check of GatPoly by Activ outside the SRAMs, with both layers merged. The kit's cells carry
  Activ tap strips along their rails (read in sg13g2_fill_1, sg13g2_fill_2, sg13g2_inv_1 and
  sg13g2_antennanp), fill cells too, so the merged Activ of a row is one polygon as long as the row: in an 800 um window the largest had 4,664 points over 819 um.
- That one check, with Activ as drawn, took 2.0 s on a 400 um window, 10.8 s on 800 um and 39.5 s
  on 1,600 um (from x, y = 1,000 um). With Activ outside the SRAMs, as the deck takes it, the whole
  die (2,880 um) had not ended after 1,800 s, nor the window from 0 to 1,600 um after 900 s; four
  800 um windows took 0 s (no cells), 111 s, 498 s and 503 s, and 200 um windows 11 to 17 s. These
  figures were taken while up to sixteen other jobs ran, so only their order counts: the time grows
  much faster than the area. In r26 the deck spent over three hours in this step.
- The kit's own runner offers flat and deep (hierarchical) mode only; the deck in deep mode on six
  threads (r26) had ended no rule after four hours. The sign-off's help says that its main rules run partly in
  tiles on dies over 1 mm2 and that a 3 x 3 mm die takes over an hour with the extra rules; its
  extra decks here run flat and untiled.

No cause in the layout was found: the rows are the kit's cells abutting as the kit draws them. So
the sign-off's drc check with ``extra_rules = true`` cannot end within a working session on this
die. ``signoff/pending`` now holds it as ``ptx_eco1:drc`` with a reason that starts with 'tool:'.

Two ways to run the kit's deck that did not serve
-------------------------------------------------

- The deck flat on 200 um tiles with a 40 um border, six threads (a driver that switched tiling on
  where the deck asks for flat mode): 17.6 GB after 25 minutes, before its first rule; stopped, as
  the machine has 47 GB and the sign-off was running beside it. Not kept.
- Clips of 480 um with a 60 um margin: one clip had not ended after 23 minutes; stopped.

The stand-in: the kit's deck clip by clip
-----------------------------------------

``make drc-extra-clips`` (``checks/checks.mk``) cuts the GDS into squares of 240 um, each widened
by a margin of 40 um (``checks/drc_clips_split.py``; 144 clips, hierarchy kept), runs the kit's
maximal deck unchanged on each clip, flat on one thread, with the settings the sign-off gives its
extra decks (recommended rules on, latch-up and fill rules on), thirteen clips at a time, and counts
each marker once, in the clip whose square holds its centre, placing it against the final DEF:
inside an SRAM, inside an I/O cell, or elsewhere, which is this design's own layout
(``checks/drc_clip_markers.py``). A rule that reaches less than the margin (every rule of the deck
but the maximal pad width, Pad.a1 at 150 um) sees inside a square all that it would see on the
whole die; the cut edges, with the false markers they bring, lie in the margins. Unlike the
sign-off's check, the clips hold the SRAMs' and pads' own layout.

It ran on release 1.1's GDS as built in the working tree (``build/ptx_eco1/final/ptx_eco1_final.gds``,
the final DEF with md5 d0f188160d19b2a07f0892c88cbce370 as in r25); KLayout's layout compare found
it equal to r25's GDS, with 0 differences (the files differ in their header dates only).

The run started at 06:07 on thirteen jobs, and all 144 clips had ended by 07:50, up to 1,450 s and
about 1 GB each. A count read at 74 clips found no marker counted in any square: every marker of
those clips lay within 4 um of a cut edge, in a margin. The count of all 144 clips was not read:
the session ended and the machine was shut down first, and its build folder with the clips' reports
was lost. So this run gives no figure for the whole GDS; r28 runs the clips again as part of ``make
signoff``.

``make drc-extra-clips-selftest`` shows the count failing on a report made by hand with one marker
in the design's own layout (and one inside an SRAM, one outside its clip's square, which are not
failures) and on a clip whose report is missing.

What stays open
---------------

Release 1.1 is not signed off: no run of its sign-off with the extra rules has ended. The goals,
faults and record checks have not run in a whole run of ``ptx_eco1``. A run of the sign-off with
``--only bench,placement,frozen,goals,faults`` on the same layout (``-j 2``, its own ``--out``)
ended SIGNOFF PARTIAL with each of those checks passed: goals 7 of 7 (784 cells added against at
most 860, 517 removed against at most 570, none resized, none moved, 2,028 nets rerouted against at
most 2,200; 14,945 bench cycles of the update; die area 8,294,400 um2), faults 3 of 3 (the bench
caught eco1_e1_edge_abort, eco1_e2_reset_clears_loss and eco1_trigger_ignores_monitor), frozen 6 of
6, bench 17 of 17, placement 3 of 3.
