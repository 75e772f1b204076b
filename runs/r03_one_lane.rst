r03: one correlation lane, balanced scan groups
===============================================

With LANES = 1 synthesis gives 57,575 cells and 9,416 registers (23.6 s). The core is sized from
the synthesized area at 52% and comes to 2,086.6 um square in a 2,850 um die; the placed
utilization, counting cells and SRAMs over the core, is 53.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (two lanes)
     - r03 (one lane)
   * - cells after synthesis
     - 73,147
     - 57,575
   * - placed cell area (mm2)
     - 1.340
     - 1.099
   * - die (um)
     - 2,970
     - 2,850
   * - WNS, func, slow (ns)
     - +0.711
     - +0.644
   * - scan chain lengths
     - 338 to 962
     - 582 to 592
   * - group shares (%)
     - 35.4, 12.4, 30.5, 21.6
     - 24.8, 25.2, 24.9, 25.2

The worst setup paths now run from the coefficient store's bank select register to the lane's
write-back word (+0.644 ns). The floorplan, scan and placement constraint checks pass on this
design. A first func-mode report also showed the scan-in paths from the ADC pins as a 3.4 ns
violation; they are excluded in func mode because scan_en is held low there, and the trigger pin
got an input delay so that its synchronizer is not an unconstrained endpoint.

Not checked at this stage: hold, clock skew and anything that needs the clock tree or routing.
