===================
r02 First placement
===================

The first pass of the flow took the G = 2 netlist of r01 through floorplan,
scan swap, global placement, scan stitching, repair and detailed placement,
at 680 ps from the start and on commit 401d1ec. Clocks are ideal at this
stage.

.. list-table:: Placement results
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 239.98 x 109.08 um (2.2:1)
   * - Utilisation
     - 63.0% at the floorplan, 67.2% after placement
   * - Instances
     - 59,046, of which 11,402 scan flops and 1,595 taps
   * - Threshold mix
     - LVT 41.6%, RVT 49.4%, SLVT 8.9% of cells
   * - WNS before repair
     - -25.6 ps, 18 endpoints, TNS -102 ps
   * - WNS after repair
     - 0 (worst path +17.1 ps)
   * - Run time
     - 26 s from RTL to the placed database

The worst paths after repair lie inside the candidate rows' vertical
Hadamard accumulation and the statistics lanes' product sums, both at
+17 ps. The two paths that the plan expected to be critical are not critical
yet. The step enable reaches the 51 clock-gate enables with +251 ps and the
weight broadcast reaches its 56 registers with +202 ps, both with ideal
clocks, so the clock tree will take part of that margin.

The placer did not keep each lane group over its own half of the SRAM row.
It put both groups' statistics lanes in the west, next to the stream pins,
and both groups' candidate rows in the east. Group 0's read data therefore
crosses about 90 um. Timing still closes at this stage, and the choice is
judged again after global routing.

The power grid of this run has M8 straps only over the SRAM row, because the
grid generator could not stack vias from the rails through M8 straps over
the logic. That departs from the plan's M8 and M9 mesh and is being
reworked.
