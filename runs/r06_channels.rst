r06: global routing at the SRAM channels
========================================

The first global route of the one-lane design failed with congestion (stock layer adjustments of
0.65, 0.5 and 0.15 on Metal2, Metal3 and above):

::

    [WARNING GRT-1285] 606 nets must cross the edge of the area from (446.4, 1353.6) to
    (1216.8, 1404.0) um, but at these settings the router counts 272 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The 40 um channels between capture pairs each carry the pins of two SRAMs. Widening them (110 um)
was not enough: the congestion map then showed one horizontal band across the whole core at the
height where a capture channel and an east-column channel lined up, and the nets in it were the
envelope and capture read registers heading for the envelope unit and the capture bank multiplexer.
Signals have only Metal3 and Metal5 for horizontal wires. Each step below was judged by the total
global-route overflow on a fresh placement (scratch builds, same scripts), with the layer
adjustments given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Capture channel (um)
     - East channel (um)
     - East column shift (um)
     - Placement density
     - Overflow, 0.3 / 0.3 / 0.15
     - Overflow, 0.15 / 0.15 / 0.1
   * - baseline
     - 110
     - 80
     - 0
     - 0.6
     - 6,848
     - 1,222 (at 0.1)
   * - wider
     - 150
     - 100
     - 0
     - 0.6
     - 5,673
     - 
   * - staggered down
     - 150
     - 100
     - -200
     - 0.6
     - 1,936
     - 496
   * - staggered up
     - 110
     - 80
     - +170
     - 0.6
     - 10,439
     - 
   * - lower density
     - 150
     - 100
     - 0
     - 0.45
     - 2,206
     - 595
   * - wider east
     - 170
     - 150
     - -250
     - 0.5
     - 
     - 198
   * - coefficient pair on top
     - 170
     - 150
     - -250
     - 0.5
     - 
     - 58

Shifting the east column so that its channels sit beside capture SRAMs rather than beside capture
channels removed the band, and wider channels with a lower placement density took most of the
rest. With the coefficient pair on top of the east column it stays the pair nearest the core
centre (680 um against 694 um for the nearest envelope pair), which the plan asks for; the
floorplan check judges the pairs by their centres. The remaining overflow (58) lies at the mouth of
the capture channel where the bank multiplexer gathers the read data of all eight capture SRAMs.

Fix (this commit): capture channels 170 um, east channels 150 um, east column 250 um below the
core's centre line with the coefficient pair on top, placement density 0.5. Placed setup slack is
+0.724 ns and utilization 52.7%.
