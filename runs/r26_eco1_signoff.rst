r26: release 1.1's sign-off run, resumed in r25's clone
=======================================================

Run r25 (``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit 72041f9) was stopped
with the session that ran it, at 19:44 (UTC), while the drc check of level ``ptx_eco1`` was still
running its extra rule decks; the rest of its record is in r25. r26 resumed it on 2026-12-21 in the
same clone and ``build/`` folder (commit 72041f9, the lock beside it, an empty HOME): every stage of
both levels was up to date by content, so nothing was built again, and

- ``make signoff-eco1 SIGNOFF_RECORD=--record SIGNOFF_JOBS=12`` ran the sign-off of ``ptx_eco1``
  from 20:28, then its shift-mode variant, the clock check and the own checks on the ECO layout;
- while its drc check ran, the same shift-mode variant, clock check and own checks were run in the
  clone with this run's parasitics (the commands that the make target runs after the sign-off);
- ``make views`` wrote and read back the hand-off views of both levels (217 s).

Level ``ptx`` keeps r25's verdict: SIGNOFF OPEN, 29 checks passed, the mutant check open, release
1.0 rebuilt byte for byte. It was not run again here.

Level ptx_eco1 (release 1.1)
----------------------------

The checks in the order they ended, with their times from the start of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  bench        17 of 17 items passed, 45 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  placement    3 of 3 items passed, 340 s
    PASS  crossings    17 of 17 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  antenna      1 of 1 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  electrical   28 of 28 items passed, 515 s
    PASS  grid         11 of 11 items passed, 536 s
    PASS  slack        63 of 63 items passed, 553 s
    PASS  corners      15 of 15 items passed, 569 s
    PASS  macros       11 of 11 items passed, 673 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  constrained  26 of 26 items passed, 835 s
    PASS  clocks       39 of 39 items passed, 835 s
    PASS  sdc          31 of 31 items passed, 842 s
    PASS  frozen       6 of 6 items passed, 888 s
            note: placement: frozen.except allows 517 changes
    PASS  routing      6 of 6 items passed, 1642 s
    PASS  gatesim      24 of 24 items passed, 1821 s
    OPEN  mutants      1 of 2 items passed, 1864 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  power        5 of 5 items passed, 1916 s
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  rtl          7 of 7 items passed, 2786 s
            note: not a full proof: 344 of 32997 compare points rest on 20000 random cycles
    PASS  lvs          25 of 25 items passed, 4332 s

The drc check (the kit's main, density and extra rule decks; ``extra_rules = true``) began at
20:51. The tool splits the kit's extra rules into six decks, each run flat on one thread on the
merged GDS (the SRAMs' layout included). What had ended when this record was written, each with no
marker counted (the latch-up deck, extra 4, ended after this record was first written, at 02:27):

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - main, front end (tables activ to psd)
     - the kit's main rules
     - 1,233 s
     - 0
   * - main, back end
     - the kit's main rules
     - 1,593 s
     - 0
   * - main, wells (nwell, nbulay)
     - the kit's main rules
     - 1,859 s
     - 3,612 NW.b1 in the report, all inside the 14 SRAMs' outlines (``runs/macro_markers.py``); release
       1.0's drc check passed with the same report in r25, and its note names the SRAMs as black
       boxes, not checked inside
   * - density
     - the kit's density rules
     - 2,347 s
     - 0
   * - extra 1, 2, 3
     - LU.a, LU.d, LU.d1
     - 2,213 / 2,397 / 2,284 s
     - 0
   * - extra 5
     - 88 metal, via, fill and slit rules (M1.c to Slt.h4)
     - 1,651 s
     - 0
   * - extra 0
     - 179 rules, NW.a to LBE.f (wells, Activ, fill, thick oxide, poly, implants, contacts, seal
       ring, pads)
     - not ended: running since 20:51, 4.3 h at 01:12
     - not known
   * - extra 4
     - LU.c, LU.c1
     - 20,211 s (ended 02:27)
     - 0

In r25 the same two decks had run for over three hours (from 16:36 and 16:42) when that session
ended. To see where the time goes, the first of them was run once more beside the check, on a copy
of the check's merged GDS, with KLayout's verbose log switched on in a copy of the deck (the deck
itself unchanged; from 21:22): its derived layers took about 27 minutes and 16 rules had ended by
21:58, when its 17th rule, Act.c (GatPoly enclosed by Activ, 0.23 um, projection metric), began one
enclosure step that had not ended at 01:12, more than three hours later. The flat check of that rule over every transistor of the die,
SRAM arrays included, is where the time goes; the project's layout gives no other cause that was
found. (Corrected in r27, ``r27_eco1_extra_rules.rst``: the GDS that the check holds has no SRAM or
pad transistors; the time goes into the merged Activ of the rows, one polygon as long as each row.) The kit's full extra rule deck was also started in its deep (hierarchical) mode on six threads
on the ECO's GDS at 23:15, as a possible stand-in: no rule of it had ended by 01:12.

The mutant check's draw and its seven survivors are those of r25 and of ``ptx``, none in the code
that ECO 1 changes; ``signoff/pending`` gives each survivor's reason. The RTL check left 344 compare
points of the lane's basis products on random cycles in this run and 383 in r25, from the same
netlists: which points the proof engine leaves undecided varies from run to run.

Own checks on the ECO layout
----------------------------

Run in the clone from 21:53 on r26's parasitics, by ``make signoff-shift-power-eco1``, ``make
check-clocks`` and the own-check targets with the variables that ``make signoff-eco1`` gives them
(``ECO1_CHECK_VARS`` in the Makefile); all passed:

- shift-mode variant (random-pattern shift workload): 41.90 mW, IR drop passed (release 1.0:
  41.75 mW in r25);
- clocks in every mode at both corners: func at the slow corner, 0.293 ns over the core domain
  (8,836 pins), at most 0.263 ns in a group (clk_group1); fast corner 0.167 ns;
- floorplan: release 1.0's floorplan (51.16%), ECO layout routed at 53.88%; pads per edge as planned;
- scan: 16 chains of 599 to 610 flops, 1.8% apart; group shares 25.2 / 24.9 / 25.2 / 24.8%;
- hold share: 1,298 hold buffers (release 1.0's and the ECO's), 1.32% of the cell area, 0.66% on
  SRAM inputs;
- scan simulation of the ECO's final netlist: 66 passed, 0 failed, and its bad netlist 60 passed,
  6 failed, as it must;
- the four-state reset check of the patched RTL, the table of timing exceptions (5,821 distinct
  endpoints over the three modes) and the read-answer assertion in all twelve runs of the patched
  bench.

Hand-off views
--------------

``make views`` (r26, in the clone) wrote release 1.0's views under ``build/ptx/views/`` and release
1.1's under ``build/ptx_eco1/views/``, and its read-back passed on both: GDS box equal to the die
(2,880 um square), LEF with 48 signal and 4 supply pins, Liberty of three corners with 132 arc sets
each, netlists (73,655 instances without supply pins for 1.1), SPEF of three corners with every
driver annotated, and the SDC of each mode read against the netlist with no unmatched object. Each
corner's Liberty is written in a session of its own; its clock-to-output delays follow the corner
(``blank`` from clk_cnv at the smallest load: 5.255 ns slow, 3.159 ns typical, 2.135 ns fast).

What this run leaves open
-------------------------

With the drc check unfinished, the sign-off of ``ptx_eco1`` had no verdict when this record was
written, and its goals, faults and record checks, which come after the drc check, had not run; so
``runs/signoff.csv`` holds no rows of ``ptx_eco1`` yet. The goals' frozen figures of the first layout
(770 cells added, 517 removed, 0 moved or resized, 1,981 nets rerouted, r24) and the final layout's
784 added and 517 removed are within the goals, but the check that judges them has not run on this
layout. The three faults were caught by the bench in r24 (3 of 3), not yet in a sign-off run of
this commit. Release 1.1 is not signed off.

The extra decks that ran longest are the pole of a whole run: release 1.0 and the ECO build take
about two hours from a clean clone, and the rest of the sign-off of ``ptx_eco1`` about 75 minutes
with twelve jobs, while the latch-up deck took 5.6 hours and the front-end deck had not ended after
5.8. A run that is to end within one session has to start the sign-off of ``ptx_eco1`` on a built
database at once.
