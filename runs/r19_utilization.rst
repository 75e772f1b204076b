r19: the utilization figure and the core step
=============================================

The specification's target is a square core at 52% utilization. The floorplan sets the core side
from the synthesized netlist: standard cells, with each plain flop counted at the size of the scan
flop that replaces it, and the SRAMs, at 52%, rounded up to a whole number of 30.24 um steps. The
step is the smallest length that is a multiple of both the site width (0.48 um) and the row height
(3.78 um), so the core is exactly square in whole sites and rows. The README had shown 53.8%
against the target, which is the routed figure with clock trees, hold buffers and the ECO's sizing.
The check held the placed or routed figure to 52 +- 3 points.

The three figures of the r15 layout, as ``make check-floorplan`` now reports them:

::

    floorplan utilization 51.16% (cells 1073437 um2, SRAMs 1219145 um2, core 4480842 um2)
    floorplan utilization target 52.0, at least 50.52 after rounding to 30.24 um steps
    placed utilization 52.65% (cells 1139946 um2, SRAMs 1219145 um2, core 4480842 um2)
    routed utilization 53.83% (cells 1192874 um2, SRAMs 1219145 um2, core 4480842 um2)

One step on a 2,117 um side moves the figure by 1.5 points, not the half point we had assumed, so
we tried a finer step first (commit d8672ed, reverted in the next commit): the height rounded up to whole rows
and the width to whole sites, square to within one site, which puts the figure within 0.2 points
of the target. The whole flow was run from synthesis on that floorplan and stopped at global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (30.24 um step)
     - finer step
   * - core
     - 2,116.80 um square
     - 2,101.92 x 2,101.68 um
   * - die
     - 2,880 um
     - 2,870 um
   * - floorplan utilization
     - 51.16%
     - 51.90%
   * - placed utilization
     - 52.65%
     - 53.36%
   * - global route, gcell edges over capacity
     - 3,013, all with free tracks
     - 2,771, 26 with more wires than tracks
   * - setup after repair at global route (func, slow)
     - +0.230 ns
     - +0.002 ns

The 15 um narrower core brings the two SRAM columns 15 um closer together (472.6 um instead of
487.5 um). The overflow sat at the west side of the east column, beside env_ram1 and coef_ram0, and
at the east mouth of the capture channel between cap_ram3 and cap_ram4, where the r15 layout is
already at its densest. The flow stops on any overflow, so that floorplan would have needed new
channels and a new closure of a layout that passes every other sign-off check. We kept the 30.24 um
step and the r15 core.

The floorplan check now reads the floorplan stage's DEF and judges that figure alone. It must lie at
or below the target and above what the same cells give on a core one step wider (50.52% on this
core), which the check derives from the site and row sizes. The placed and routed figures are
reported but not judged, since they hold cells that the target does not count. The bad case
``tests/cases/floorplan_bad_core.def`` (a core sized on the plain flops' own area, 66.46%) fails
the check, and r15's floorplan passes it at 51.16%.
