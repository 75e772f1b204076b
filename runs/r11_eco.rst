r11: SRAM clocks on their leaves, and a timing ECO after routing
=================================================================

Two causes stood behind the misses of r09 and r10. The SRAM clock pins had been moved 0.25 ns up
the tree, onto nets that then carried the SRAM's pin load as well, so the read registers beside
the SRAMs came out late and the register arrivals spread 0.95 ns over the core domain at the slow
corner. And the flow timed the routed layout on nominal parasitics, while the sign-off takes the
slow corner's capacitance 1.12 times the rules' value, which hid the regs read mux (-0.33 ns at
sign-off, +0.08 ns in the flow).

The SRAM pins now stay on the leaves that the tree builder gives them, and a new ECO stage between
routing and the final checks times func, shift and capture at both corners together on the routed
layout's extraction, repairs, and routes the changed nets again (commit 05fc652). In this run the
extraction was nominal; r14 adds the sign-off's corner factor. The layout was rebuilt from the
clock tree.

.. list-table::
   :header-rows: 1

   * - Item (slow corner unless named)
     - r09
     - r11
   * - clock arrival spread, core domain (own check)
     - 0.953 ns
     - 0.304 ns (fast 0.231 ns)
   * - worst group spread
     - 0.702 ns (group 3)
     - 0.249 ns (group 1)
   * - setup, worst of every mode and corner (sign-off)
     - -0.330 ns
     - +0.080 ns
   * - hold, worst (sign-off)
     - +0.044 ns (r10)
     - +0.073 ns
   * - hold buffers (own check)
     - 1.07%
     - 1.20%

The sign-off's timing groups (parasitics, electrical, slack, clocks; ``--only``) passed on this
layout; the only failing item was the pending row for slack, which no longer had a miss under it.

The scan check then stopped on the routed DEF: the tree builder had copied the gates of groups 0
and 1 (``u_cell_21385``, ``u_cell_21386``). The SDC puts each group clock on its gate's output, so
the copies' registers were timed on clk_core in the test modes. ``-no_gate_clones`` did not stop
it; the group gates are now dont_touch through the tree, and the clock tree, route and ECO stages
stop if a copy appears (r13).
