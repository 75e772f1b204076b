r07: first clock trees, routing and GDS
=======================================

The floorplan of r06 went through clock tree synthesis, routing and the GDS stages in one pass
(``make finish``): clock trees and repair took 231 s, global and detailed routing with antenna
repair 269 s, each on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (router's own estimate, slow corner, func)
     - Value
   * - setup WNS / TNS
     - -0.297 ns / -0.587 ns
   * - hold WNS (both corners loaded)
     - +0.080 ns
   * - router violations
     - 0
   * - antenna violations after repair
     - 0
   * - signal wire length
     - 5.39 m (Metal2 1.04, Metal3 1.87, Metal4 1.31, Metal5 1.17)
   * - cell area after repair
     - 2.405 mm2 including SRAMs (54%)

Register clock arrival spread after the tree, as the tree stage reports it (ideal wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Spread slow (ns)
     - Spread fast (ns)
   * - clk_group0
     - 2,431
     - 0.096
     - 0.048
   * - clk_group1
     - 2,342
     - 0.120
     - 0.074
   * - clk_group2
     - 2,437
     - 0.142
     - 0.103
   * - clk_group3
     - 1,589
     - 0.151
     - 0.125
   * - clk_cnv
     - 735
     - 0.216
     - 0.088
   * - spi_sclk
     - 138
     - 0.044
     - 0.019

The only setup misses were the outputs irq and pulse_active, against a 1.5 ns output delay that the
specification does not ask for. Both are levels that the scanner and the host sample
asynchronously, so their budget is now one core period (commit of this record). The GDS carries the
kit's seal ring and metal fill (densities 30.6 to 52.8% per metal layer, Activ 44.2%).

Not checked here: every mode and corner with extracted parasitics, DRC, LVS, power and IR drop;
those are the sign-off run's (r08).
