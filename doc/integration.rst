Baddeck-WPE integration notes
=============================

Baddeck-WPE is handed to the chip top as a hard macro, ``wpe``, built and signed off as one flat level.
The chip carries two instances of the same views. Ports, protocols and registers are specified in the
Baddeck-WPE interface document, and the budgets in the Baddeck-WPE specification, section 10.

1 Hand-off views
----------------

The views below are built from the routed database of the block. Until the block signs off they come
from its best routed database, and the project's README then says that it is not signed off.

=========== ================================================================= ====================
View        Content                                                           Corners or modes
=========== ================================================================= ====================
GDS         Routed layout of the block
LEF         Outline, pins, obstructions and supply pins
Liberty     Timing model with the block's clock latency and port arcs         SS, TT, FF
Netlist     Final Verilog netlist with the scan chains stitched
SPEF        Extracted parasitics of the routed block                          all (one RC set)
SDC         Constraints of the block, by mode                                 ``func``, ``shift``
=========== ================================================================= ====================

The kit has no layout for ``fakeram_256x64``, so the GDS holds each of the twelve macros as an empty cell
of that name, and the top's GDS merge must accept it as the kit's flow does. The macro has a typical
timing view only, so the timing figures of paths through it are estimates, in the Liberty views too.

2 Clocks and resets
-------------------

The top provides the clocks and resets below.

=============== =================================================================================
Signal          What the top provides
=============== =================================================================================
``clk``         680 ps (1.47 GHz) in ``func`` and 5 ns in ``shift``, within 20 ps setup and 8 ps
                hold uncertainty
``hclk``        2 ns (500 MHz) in ``func`` and 5 ns in ``shift``, asynchronous to ``clk``
``rst_n``       Active low, at any time, held low for at least five ``clk`` periods plus two
                ``hclk`` periods (7.4 ns in ``func``) with both clocks running
``hresetn``     Active low, released synchronously to ``hclk`` by the fabric, within the 1.0 ns
                AHB input budget
``scan_en``     0 in ``func`` and 1 in ``shift``, static within each mode
=============== =================================================================================

The port budgets count from the mean clock arrival at the block's registers, which the Liberty views
give as the block's clock latency. The top balances the clocks of the motion-estimation partition and of
the fabric to that arrival. The block's constraints assume that a BUFx2-class cell drives every input,
clocks included, and that every output sees about 4 fF, so the top must keep to that or time the ports
again with the actual drivers and loads.

A reset of one domain alone leaves the other running, as the Baddeck-WPE interface, section 8,
describes. The two instances may share their clocks and resets or take them apart, since nothing in the
block couples them.

3 North edge and its acceptance
-------------------------------

The stream and record pins, 468 in all, lie on the north edge in the order of the motion-estimation
partition's floorplan, from ``px_data[0]`` at the west end to ``rec_data[191]`` at the east end
(Baddeck-WPE interface, section 9.1). Each instance is placed unmirrored (R0) with its north edge facing
its partition, because a mirrored or rotated placement would reverse the order or move it to another
edge. The pixel stream has a budget of 300 ps and the record bus of 270 ps, both ways.

The pin list is written for acceptance by the owner of the motion-estimation partition, and that
acceptance is open. The block is not finished until it is given.

4 West edge
-----------

The AHB-Lite, clock, reset and scan pins, 107 in all, lie on the west edge, and the LEF gives their
positions. Each instance is a separate AHB-Lite slave, selected by an ``hsel`` of its own, with a 4 KB
window, of which it decodes ``haddr[11:2]``. It inserts no wait states and always answers OKAY. The ID
register reads 0x57504502 in both instances, so software tells them apart by address.

5 Power and IR drop
-------------------

The block's supply pins are its M9 straps, one VDD and one VSS strap in every 2.7 um, each running from
the south edge to the north edge. The top feeds them from its Pad-layer mesh, the only layer above M9, as
the Baddeck-WPE specification, section 9.5, describes. The top's requirements are listed below.

=========================== ===============================================================================
Item                        Requirement
=========================== ===============================================================================
Mesh                        Pad-layer stripes running east to west over the whole block, VDD and VSS
                            alternating, 50 um apart for each net
Joints                      V9 arrays between each stripe and every M9 strap of its net that it crosses
Placement                   VDD stripes at 19.2 um and 69.2 um, VSS stripes at 44.2 um and 94.2 um above
                            the block's south edge, in both instances
Bumps                       Power bumps of each net on its stripes
=========================== ===============================================================================

The 3% IR limit of the requirements is shared out between the levels, because their drops add. From these
crossings the block holds its static IR drop within 2% of the supply on each rail (14 mV at 0.7 V), with
1.2 mW assumed for each of its twelve SRAMs, at any height of the stripes within one 50 um period of the
mesh. The top must hold the drop of its bumps, its Pad-layer mesh and V9 to the crossings within the
remaining 1% (7 mV), carrying the current of both instances. A top that joins the straps at fewer points
or only at the block's edges must repeat the block's analysis with its own feed points, because the drop
along the straps depends on them.

The power of the cells comes from the sign-off power analysis at TT with the activity of the workload
run, and it counts twice on the chip.

6 Scan
------

Each instance has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on
``clk`` and chain 7 on ``hclk``, both at 5 ns with ``scan_en`` high. The scan ports take the budget of
their chain's clock, 300 ps for chains 0 to 6 and 1.0 ns for chain 7. Inside the block ``scan_en`` reaches
every scan flop and the test enable of every clock gate through a buffer tree, so the top drives
it from one pin. The chains are stitched by location in the layout, and their lengths are known from the
stitched netlist. The chains of the two instances are independent, and the top may join them or bring
them out apart.

7 Two instances
---------------

Both instances use the same GDS, LEF, Liberty, netlist and SPEF, built with ``LANE_GROUPS`` = 2. Each
takes a pixel stream from the motion-estimation partition that it faces and returns records to it,
each is a separate AHB-Lite slave, and each holds its 2% share of the IR budget by itself. The instances have in common
only what the top gives both, such as the clocks, the resets and the scan enable.
