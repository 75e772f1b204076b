r05: first mutant run, RTL as synthesis reads it
================================================

The sign-off command's mutant check runs the testbench on the RTL as Yosys reads it. With no mutant
switched on, every pulse run failed there, although all runs passed in Verilator:

::

    run test=workload of ptx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (507 errors)
    workload pulse 0: DAC frame 0 slot 2 = 0x0000, model 0xcfe6

Channel 0 was right and channels 1 to 7 were zero. Swapping units one at a time between their RTL
and their Yosys reading, in a scratch build of the testbench, isolated the rotator: the gain
register's write used a variable part-select on the left of a block with an asynchronous reset
(``gain_bank[gain_load_ch*32 +: 32] <= ...``), which was read as a write to channel 0 only.

Fix (commit da5cfd7): each channel's slice is written under its own compare. The next mutant run
judged every mutant:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 17 of 30 (56.7%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 70%

The survivors are mostly in test-mode clocking (capture-state gate enables, test clock and reset
bypass muxes), lost resets and the negative saturation of the feedback; they are listed in
``signoff/pending`` until the testbench catches them.
