r20: the release bars on the r15 layout
=======================================

We ran the sign-off with its release bars once, on the layout that make builds at commit 6cb0766
(the r15 layout, with the die area goal now in the limits), into a folder of its own:

::

    signoff run signoff/ptx.toml --release -j 8 --out build/ptx/signoff_release

It took 73 minutes, as long as a whole run. Every figure equals r15's, and the record check passed
against ``runs/signoff.csv``:

::

    FAIL  mutants      1 of 2 items passed, 3724 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3766 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ptx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
    levels, faults

What the release bars add beyond a whole run, on this design:

.. list-table::
   :header-rows: 1

   * - Release bar
     - Effect here
   * - nothing may be open
     - the mutant check, which a whole run reports as open from ``signoff/pending``, fails, and the
       verdict is SIGNOFF FAIL instead of SIGNOFF OPEN
   * - extra benches do not count
     - none is listed, so the bench, coverage and mutant figures are the same
   * - the kit's extra DRC rules are left out above 10,000 cells
     - the same as our whole runs, which set ``[decks] extra_rules = false``
   * - faults marked for the release
     - none is listed (faults N/A)

So the release bars find nothing that a whole run does not. The one failure is the mutant check,
already listed in ``signoff/pending`` with its figure and the reason for each survivor (r17), and
it stays there. The goals check now judges the die area (8,294,400 um2, at most 8,294,400) beside
the update cycles.

Not run: the kit's extra DRC rule decks, at any bar. Not listed, so not judged: hand-off views
under ``[[rebuilt]]``, faults, and extra benches.
