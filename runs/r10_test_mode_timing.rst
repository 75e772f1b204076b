r10: test-mode timing with the tester's drive and strobe times
==============================================================

Timing-only runs of the sign-off command (``--only slack``) on the layout of r09, with the
test-mode port budgets of commits 1a44b26 and 8c18ee3: every test-mode input driven 5 ns after its
pad edge, outputs strobed 5 ns after the next edge.

.. list-table::
   :header-rows: 1

   * - Item
     - r09
     - r10
   * - setup, func, slow
     - -0.330 ns (1 endpoint)
     - -0.330 ns (1 endpoint)
   * - hold, shift, slow
     - -1.382 ns (20 endpoints)
     - met
   * - setup, shift, slow
     - -1.123 ns (4 endpoints)
     - met
   * - hold, capture, slow
     - -2.013 ns (34 endpoints)
     - met
   * - output setup, capture, slow
     - -1.147 ns (11 endpoints)
     - met
   * - output setup, shift, slow (first r10 run)
     - met
     - -0.662 ns, spi_cs_n to spi_miso, then met once shift outputs were strobed like capture ones
   * - worst hold, every mode and corner
     - -2.013 ns
     - +0.044 ns

A strobe 5 ns after the next pad edge is a negative output delay, which the sign-off command's port
budgets cannot state, and the early run in CI failed 'sdc' on it. Test-mode outputs are now due at
the next pad edge (commit 00fc807). With that, one capture-mode output misses: dac_data[8], the end
of chain 8 through its scan-out mux into the 10 pF connector, by 0.147 ns at the slow corner. The
other miss is the register read mux of regs in func mode at the slow corner (-0.330 ns); every hold
check is met.
