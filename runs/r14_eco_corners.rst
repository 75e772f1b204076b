r14: ECO on parasitics scaled to the sign-off's corners
=========================================================

The ECO stage now writes its extraction as SPEF with the capacitance unit set to 1.12 pF for the
slow corner and 0.88 pF for the fast one, reads it for each of the six scenes, and extracts again
after its own routing (commit 7a440d7). On the route of r13:

.. list-table::
   :header-rows: 1

   * - Scene, setup
     - before the ECO
     - after the ECO, extracted again
   * - func, slow
     - +0.026 ns
     - +0.063 ns
   * - shift, slow
     - +0.227 ns
     - +0.227 ns
   * - capture, slow
     - -0.596 ns
     - +0.023 ns
   * - worst hold, every scene
     - +0.025 ns (capture, fast)
     - +0.072 ns

222 nets were routed again, in 134 seconds for the whole stage. The sign-off's timing groups on
this layout (``--only slack,electrical,clocks``): electrical 28 of 28 and clocks 39 of 39 passed,
setup +0.306 ns and hold +0.072 ns at worst; the slack check failed only on the pending row,
which had nothing left under it and was removed. The flow's extraction with the corner factor
reads 0.04 ns worse on average than the sign-off's SPEF (``tools/README.rst``).
