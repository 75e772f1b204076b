r01: first full synthesis and placement with two correlation lanes
==================================================================

The first synthesis of the whole RTL, with LANES = 2, gave 73,147 cells and 10,884 registers at
the slow corner, more than twice the planned 32,000 cells. The placed design met func-mode setup
with +0.711 ns before the clock tree, on a 2,970 um die with a 2,207.5 um core. The worst paths
ran inside the correlation lanes (product register to accumulator) and the predistorter.

Two faults were found at this placement:

- The scan chains were 338 to 962 flops long (64.9% apart), because group 0 held the capture store,
  the ADC FIFO, the feedback unit and one lane (34.5% of the flops).
- Placement repair put core buffers between the output pads and their ports, so 21 output ports no
  longer reached their pads. The nets between pads and ports are now dont-touch.

Size by unit from the unit syntheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - correlation lane (each)
     - 12,785
     - 1,352
   * - cnv_if (both FIFOs)
     - 8,565
     - 1,955
   * - dpd
     - 10,386
     - 1,352
   * - feedback
     - 6,364
     - 953
   * - env_unit
     - 4,701
     - 790

Fix: LANES = 1 comes nearest the planned size and still updates all channels well inside the gap
(about 14,700 cycles from the engine start), so it was chosen (run r03). The scan groups were then
set unit by unit from this flop table.
