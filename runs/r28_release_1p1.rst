r28: release 1.1 run, both levels
=================================

The release run of commit adbefca: ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=5
EXTRA_DRC_JOBS=10`` and then ``make views``, in a fresh clone under ``/work`` with the lock beside
it, an empty HOME, ``TMPDIR=/tmp`` and nothing else in the environment but PATH, PDK_ROOT, PDK,
FLOW_HOME and PYTHON_EXE; its ``build/`` was a new, empty folder. From commit 7621aed the
configuration of ``ptx_eco1`` leaves the kit's extra rules out of its drc check (as the check does
itself at a release of over 10,000 cells; pending row ``ptx_eco1:drc``, 'tool:'), and ``make
signoff`` runs the kit's extra rule deck clip by clip on the ECO's GDS beside the two sign-offs.
Times are UTC on 2026-12-22, on a machine of 15 cores and 47 GB.

Builds, and release 1.0 rebuilt byte for byte
---------------------------------------------

The run began at 18:32. Release 1.0's synthesis and layout stages took 5.3 minutes of tool time
(synthesis 17 s, placement 33 s, clock tree 36 s, routing 142 s, ECO 81 s, final 6 s) and its
GDS was streamed, sealed and filled by 18:44. ECO 1's patched copy, synthesis (27 s), changed-point
search (938 s), import, scan, placement, repair (46 s), routing and final stages followed, and its
GDS was filled at 19:09.

- Release 1.0's synthesized netlist, md5 12c3aa024cf6254e35d3d8336976aa58, and final DEF, md5
  7fe562ad905460b325b2c623610201b6, are those of r22, r23 and r25: the 1.0 database was rebuilt
  byte for byte.
- ECO 1's synthesized netlist, md5 00bd3c52b1edde51414112cc0fca7b19, and final DEF, md5
  d0f188160d19b2a07f0892c88cbce370, are those of r24 and r25.

Level ptx (release 1.0)
-----------------------

The sign-off ran from 19:10 to 21:17 on five jobs::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        17 of 17 items passed, 120 s
    PASS  crossings    17 of 17 items passed, 300 s
    PASS  antenna      1 of 1 items passed, 421 s
    PASS  placement    3 of 3 items passed, 430 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  coverage     3 of 3 items passed, 494 s
    PASS  parasitics   3 of 3 items passed, 1144 s
    PASS  electrical   28 of 28 items passed, 1147 s
    PASS  slack        63 of 63 items passed, 1232 s
    PASS  corners      15 of 15 items passed, 1249 s
    PASS  grid         11 of 11 items passed, 1327 s
    PASS  exceptions   3 of 3 items passed, 2384 s
    PASS  clocks       39 of 39 items passed, 2385 s
    PASS  constrained  26 of 26 items passed, 2385 s
    PASS  sdc          31 of 31 items passed, 2386 s
    PASS  macros       11 of 11 items passed, 3243 s
    PASS  drc          3 of 3 items passed, 5270 s
    PASS  routing      6 of 6 items passed, 5534 s
    PASS  power        5 of 5 items passed, 5670 s
    PASS  ir           2 of 2 items passed, 6344 s
    PASS  gatesim      24 of 24 items passed, 6986 s
    PASS  lvs          25 of 25 items passed, 7260 s
    OPEN  mutants      1 of 2 items passed, 7606 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 7629 s
            note: not a full proof: 383 of 32990 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ptx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults

The lock check applies (the lock lies beside the clone) and passed. The record check compared the
run's figures with ``runs/signoff.csv`` and all 18 agree, as in r22, r23 and r25: setup +0.306 ns
(slow), hold +0.072 ns (fast), 71.274 mW for the func workload, 60,375 synthesized cells,
80,971 timed endpoints, 14,945 cycles for the update. The drc check ran the kit's main and density
decks; the extra rules were left out (``extra_rules`` is false in release 1.0's configuration, as
in every run of it).

The shift-mode power variant gave 41.753 mW, and the own checks on release 1.0's layout all passed
(clocks in every mode at both corners, floorplan, scan, hold share, the scan simulation and its bad
netlist, the four-state reset check, the placement checks, the table of timing exceptions and the
read-answer assertion, each with its bad case where it has one).

Level ptx_eco1 (release 1.1): killed once, then run again alone
---------------------------------------------------------------

The sign-off of ``ptx_eco1`` started beside ptx's at 19:10. At 19:56, 46 minutes in and after its
corners check (2,296 s), the kernel ran out of memory and killed it (``Out of memory: Killed process ...
(python3) anon-rss:13687108kB``): the two sign-off processes had grown to 11.5 and 13.7 GB, their
decks and the ten clip jobs held about 20 GB more, and beside them ran a sign-off of the drc check
alone with the kit's extra rules on the same GDS (below), started at 19:12, with 4 GB of its own.
That drc run was stopped at 20:13, the orphaned decks of the killed run with it. The rest of the
``signoff-eco1`` target ran on (shift-mode power 41.896 mW, the own checks on the ECO layout all
passed), so ``make signoff`` ended with ``SIGNOFF FAIL build/ptx_eco1: no verdict`` and exit 2;
``make views`` followed and passed (below).

Once ptx's sign-off had ended, ``make signoff-eco1 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` ran in
the same clone with the same environment, from 21:18 to 23:02: nothing was built again (every stage
of both levels was up to date), and it ran the sign-off, its shift-mode power variant and the own
checks once more::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        17 of 17 items passed, 82 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  crossings    17 of 17 items passed, 321 s
    PASS  placement    3 of 3 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 541 s
    PASS  grid         11 of 11 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 724 s
    PASS  electrical   28 of 28 items passed, 728 s
    PASS  slack        63 of 63 items passed, 774 s
    PASS  corners      15 of 15 items passed, 786 s
    PASS  frozen       6 of 6 items passed, 837 s
    PASS  exceptions   3 of 3 items passed, 1624 s
    PASS  clocks       39 of 39 items passed, 1628 s
    PASS  constrained  26 of 26 items passed, 1629 s
    PASS  sdc          31 of 31 items passed, 1633 s
    PASS  routing      6 of 6 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 3751 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
            10,000 cells
            note: nothing fails under the pending row ptx_eco1:drc in signoff 1.6d: remove the row
            if its fault is mended
    PASS  macros       11 of 11 items passed, 3758 s
    PASS  power        5 of 5 items passed, 4493 s
    PASS  lvs          25 of 25 items passed, 4875 s
    PASS  ir           2 of 2 items passed, 4987 s
    PASS  gatesim      24 of 24 items passed, 5056 s
    OPEN  mutants      1 of 2 items passed, 5318 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 5617 s
            note: not a full proof: 344 of 32997 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 140 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ptx_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt,
    levels, record

This is release 1.1's first verdict. Its figures, now in ``runs/signoff.csv``: setup +0.285 ns
(slow) and hold +0.072 ns (fast), as in r25 and r26, 71.350 mW for the func workload, 60,581 cells
in the ECO netlist, 80,998 timed endpoints.
The goals, judged for the first time in a whole run: 784 cells added (at most 860), 517 removed
(at most 570), none resized or moved, 2,028 nets rerouted (at most 2,200), 14,945 cycles for the
update, the die at 8,294,400 um2. The faults check ran the three faults that undo E1, E2 and the
trigger rule, and the bench failed on each.

After the verdict the target ran the shift-mode power variant again (41.896 mW, as in the first
run) and the own checks on the ECO layout, which all passed again, and ``make signoff-eco1`` ended
with exit 0 at 23:26.

The pending row ``ptx_eco1:drc`` stays although nothing fails under it: the sign-off leaves the
kit's extra rules out of this run, so they are not judged by it, and the row says so and names the
stand-in below.

The kit's extra rules
---------------------

Clip by clip (``drc-extra-clips-eco1``, part of ``make signoff``, ten jobs from 19:10): all 144
clips ended in 6,403 s, 17.7 job-hours, at most 1,596 s and 1.5 GB a clip. The count::

    144 clips read, 14 SRAM macros and 328 I/O cells in the DEF; 0 markers counted, 154374 outside
    their clip's square not counted there

No marker of the deck lies inside the square of the clip that holds it, so none is counted, inside
an SRAM, a pad or elsewhere. The 154,374 markers outside the squares lie in the 40 um margins,
where the cut of the clip makes edges that the layout does not have; each such place lies inside
the square of a neighbouring clip, which judged it with its own margin around it. This is the
stand-in's first whole count (r27 read 74 clips and lost the rest).

The sign-off's own drc check with the extra rules (``extra_rules = true`` and ``patience = 12`` in
a copy of ``signoff/ptx_eco1.toml`` outside the release clone, ``--only drc -j 1``) was tried once
more on the same GDS, since the sign-off's version and the kit are those of r25 to r27 (signoff
1.6d, KLayout 0.30.8). After 61 minutes it was still in its density deck, before any extra deck had
started, and it was stopped as above. It was not run again: the front-end deck alone took over 6.5
hours in r26, longer than the time left in the session.

Views
-----

``make views`` ran after ``make signoff`` and passed at 22:01: 13 views of each level written and
read back. Each corner's Liberty is written in a session of its own. The slow libraries are read
first in every session, so a probe on a three-cell netlist read the slow and fast libraries in
either order and wrote the fast model of one scene: both models equal the one written with the fast
library alone. In the release 1.1 views the clock-to-output arc of ``blank`` at the smallest load is
5.255 ns slow, 3.159 ns typical and 2.135 ns fast, as in r26. Release 1.0's SPEF still reports the
one driver without a load (rebuffer12725/Y), which release 1.1 removes.

What this run leaves
--------------------

- Both levels are SIGNOFF OPEN on the mutant check alone (23 of 30 against 26 needed).
- The verdict of ``ptx_eco1`` comes from a second sign-off in the same clone after the first was
  killed for want of memory; ``make signoff`` itself ended with exit 2. The Makefile now says how
  much memory the run takes.
- ``make signoff`` printed the last line of the clips' count file (a rule's line) instead of its
  summary; from the commit after this run it prints the summary line.
