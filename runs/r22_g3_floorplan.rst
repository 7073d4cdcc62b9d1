=================================================
r22 wpe_g3 floorplan: macro plans at global route
=================================================

``wpe_g3`` is the same RTL at G = 3 with eighteen SRAMs. Its first
synthesis (75,027 cells, 23,437 um2 with the macros) was laid out through
the flow of release 2.0, made top-agnostic for this: the stages link the top
that ``DESIGN_TOP`` names, count six SRAMs a lane group, and find units with
or without the ``u_core.`` prefix of the wrapper. All runs below are at
680 ps with 8 threads, from commit cf980d2 or the copies of it that are
named, and every run of ``wpe`` from the same commits still gives the routed
DEF 6f2414c9 (SHA-256).

1 Outline and the two plans
===========================

The outline follows from the synthesized cells and macros as the floorplan
stage counts them (LEF sizes): 11,053.7 um2 of cells and 12,640.3 um2 of
macros need 37,609 um2 of core at 63%, 287.65 x 130.75 um at 2.2:1. The
nearest whole sites and rows at 2.2:1 are 5324 sites by 484 rows, a core of
287.496 x 130.680 um with 63.07% starting utilisation, and the margin of
2.16 um gives a die of 291.816 x 135.000 um. The 468 north pins keep
release 2.0's places from the die's west edge (2.412 to 241.884 um), the
west pins spread over the new core height, and the east edge has none.

Eighteen macros need 301 um of row against a core 287.5 um wide, so the
south row holds two groups and group 2 stands apart. Both plans put group
2's six macros in two mirrored columns of three against the east edge,
beyond the last north pin, sharing one 3.26 um pin channel. The columns
span the core's height, so no rails lie under their M9 straps; an M8/M9
ring in the margin joins those straps to the grid. The plans differ in the
south row:

- Plan A, groups 0 and 1 under the west and the centre.
- Plan B, groups 1 and 0 in that order, so that group 0's macros stand
  under the centre, where plan A's placement had put group 0's candidate
  rows. The 2.0 layout shows group 0's rows over group 1's macros, and
  this plan tests whether the order along the row removes that crossing.

2 Figures at global route
=========================

The runs were ``make TOP=wpe_g3 route units port_skew unit_wires`` for
plan A and ``make TOP=wpe_g3 MACRO_PLAN=B BUILD=build/wpe_g3_b route units
port_skew unit_wires`` for plan B. The global-route figures are the route
stage's own reports after its repairs (``route_global_*``), the bus wire is
``scripts/unit_wires.py`` on the global routes, and the clock figures are
``scripts/port_skew.tcl`` on the routed layout with the stage's extraction.
The table below gives both plans on r06's figures.

.. list-table:: Plans A and B, default placement seed
   :header-rows: 1

   * - Figure
     - Plan A
     - Plan B
   * - Global-route wire after repair (um)
     - 621,633
     - 617,311
   * - First global-route overflow
     - 4,340 tracks on 576 edges
     - 4,628 on 707
   * - Final global-route overflow
     - 0
     - 0 (2 tracks before one extra round)
   * - Tightest gcells at the end of global route
     - 96% at (253.1, 57.0) um
     - 101% at (253.1, 53.6) um
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - +13.8 / 0
     - -44.1 / -253 (histogram bins into the fit's merge)
   * - Setup WNS / TNS at SS after the route stage's repair (ps)
     - +12.4 / 0
     - +8.0 / 0
   * - Hold WNS at FF after the repair (ps)
     - +10.2
     - +10.4
   * - Spread of clk arrival over 15,109 registers, SS / FF (ps)
     - 25.5 / 18.4
     - 19.4 / 13.5
   * - Port-register offset from the mean, SS / FF (limit 34 ps)
     - 11.1 / 7.6
     - 9.8 / 5.2
   * - Histogram bins to the fit (um)
     - 17,694
     - 19,397
   * - Beat bus wire (um)
     - 10,978
     - 11,516
   * - Beat bus, driver to groups 0 / 1 / 2 (um)
     - 7,770 / 8,221 / 8,086
     - 8,513 / 8,049 / 8,227
   * - SRAM write data, groups 0 / 1 / 2 (um)
     - 10,183 / 12,128 / 17,878
     - 11,005 / 10,966 / 17,758
   * - SRAM read data, groups 0 / 1 / 2 (um)
     - 25,021 / 25,115 / 20,383
     - 25,307 / 25,178 / 20,432
   * - Candidate rows' centroid x, groups 0 / 1 / 2 (um)
     - 148.7 / 197.0 / 231.5
     - 195.9 / 154.6 / 232.4
   * - Routed wire (um), router violations
     - 478,363, 0
     - 475,211, 0
   * - Routed setup at SS / hold at FF (ps)
     - +16.8 / +5.9
     - +9.9 / +5.0
   * - Worst hold at the SRAM pins, FF (ps)
     - +19.8
     - +18.1

The placer put each group's candidate rows in the order of its macros
along the row, east of the lanes and histograms, which stay in the west
beside the stream pins and the fit. In plan B group 0's rows followed its
macros to x = 196 um and group 1's moved to x = 155 um, so the crossing of
the read data moved from group 0 to group 1 and the read wire did not
shorten (70.9 mm against 70.5 mm). The groups are alike, and swapping two
of them swaps their places in the layout.

A placement draws differently with its seed, so both plans were also
placed with seeds 2 and 3 (``-random_seed`` added to the placement in a
copy of the checkout, not committed). The table below gives the figures
that moved most.

.. list-table:: Plans A and B over three placement seeds (default, 2, 3)
   :header-rows: 1

   * - Figure
     - Plan A
     - Plan B
   * - First overflow, gcell edges
     - 576, 600, 691
     - 707, 634, 806
   * - Global-route wire after repair (mm)
     - 621.6, 619.8, 616.1
     - 617.3, 619.4, 615.2
   * - Setup at SS after the route stage's repair (ps)
     - +12.4, +8.5, +7.8
     - +8.0, +10.3, +7.3
   * - Routed setup at SS / hold at FF (ps)
     - +16.8 / +5.9, +13.0 / +9.5, +11.7 / +9.2
     - +9.9 / +5.0, +13.4 / +6.6, +8.9 / +3.6
   * - SRAM read data, all groups (mm)
     - 70.5, 70.6, 70.7
     - 70.9, 71.0, 70.7

3 Columns nearer the centre
===========================

A third plan put group 2's columns in the middle of the south row, between
group 0 and group 1, to bring group 2's macros nearer its lanes. The spare
stage needs one band of full rows and stops on the split rows, so this
trial ran in a copy of the checkout with the spare stage left out, against
plan A with the spare stage also left out. Its floorplan was:

.. code-block:: tcl

   set middle [expr {floor(($core_x + ($core_width - $pair_width) / 2) / $site_width) * $site_width}]
   south_row {0} $core_x [expr {$middle - $core_x}]
   sram_columns 2 $middle
   south_row {1} [expr {$middle + $pair_width}] [expr {$core_x + $core_width - $middle - $pair_width}]

.. list-table:: Plan A and columns in the middle, spare stage left out
   :header-rows: 1

   * - Figure
     - Plan A
     - Columns in the middle
   * - First global-route overflow
     - 4,490 tracks on 596 edges
     - 6,549 on 2,817 (six extra rounds to 0)
   * - Global-route wire after repair (um)
     - 619,598
     - 651,412
   * - Setup at SS after the route stage's repair (ps)
     - +10.6
     - +7.0
   * - Spread of clk arrival, SS (ps)
     - 17.5
     - 37.7
   * - Beat bus, driver to the groups (um)
     - 24,115
     - 28,221
   * - SRAM write / read data, all groups (um)
     - 39,785 / 70,440
     - 34,935 / 72,035
   * - Routed wire (um)
     - 476,742
     - 507,172

The columns shortened group 2's write data by 4.6 mm but stand under the
pins from ``px_data[244]`` to ``rec_data[39]``, whose port registers then
move aside, and they cut the logic band in two, so the wire grew by 5%, the
first routes overflowed on five times as many edges and the clock arrival
spread doubled.

4 Choice
========

Plan A was taken. Over three seeds it kept fewer overflowing edges at the
first routes (576 to 691 against 634 to 806), more routed hold margin at FF
(+5.9 to +9.5 ps against +3.6 to +6.6 ps) and, in two of three, more setup
margin. Plan B saved 0.3% of global-route wire on average and, in the
default draw, 5 to 6 ps of clock arrival spread, and its histogram merge missed setup by 44 ps after the tree stage,
which the route stage's repair recovered. Since the rows follow the macros,
no order of the groups in the south row keeps every group's read data
short: some group's macros stand in the west under the lanes and
histograms. Plan B stays buildable with ``MACRO_PLAN=B``.

5 Routed layout of plan A
=========================

The table below gives the routed layout of plan A from the same run, with
``make TOP=wpe_g3 check_route check_floorplan vt_share utilisation
sram_clock critical_paths repair_buffers``, all passing.

.. list-table:: wpe_g3, plan A, routed
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS, 680 ps (ps)
     - +16.8 / 0 (placement +19.9, tree stage +13.8)
   * - Hold WNS at FF (ps)
     - +5.9 (SRAM pins +19.8)
   * - Global-route overflow, first / final
     - 4,340 tracks on 576 edges / 0
   * - Router violations
     - 0
   * - Utilisation at the floorplan / routed, without taps
     - 63.07% / 67.75%
   * - Placed cells, of them spares and repair buffers
     - 80,257, 702 and 3,353 (4.2%)
   * - Cell area without taps (um2)
     - 12,812
   * - SLVT share
     - 9.56%
   * - Scan chains
     - eight, seven of 2,158 or 2,159 clk flops and one of 163 hclk flops

The stall-enable and weight-broadcast paths at SS at 680 ps with the
route stage's extraction (``make TOP=wpe_g3 critical_paths``) are listed
below.

.. list-table:: ``make critical_paths`` on plan A
   :header-rows: 1

   * - Path set
     - Worst slack
     - Endpoints
   * - Stall enable, step copies to clock gates
     - +180.2 ps
     - 79
   * - Stall enable, step copies to their own terms
     - +230.4 ps
     - 30
   * - Weight broadcast, table to group registers
     - +279.4 ps
     - 72
   * - Weight broadcast, group registers to rows
     - +334.5 ps
     - 84
   * - Weight copies into the multipliers
     - +52.5 ps
     - 528

``make TOP=wpe_g3 repair_buffers`` classes the buffers that the flow
inserted. The table gives them beside ``wpe`` from the same commit.

.. list-table:: Repair buffers by what they serve
   :header-rows: 1

   * - Class
     - wpe (625 ps)
     - wpe_g3 (680 ps)
   * - D pins fed by registers
     - 725
     - 1,281
   * - D pins fed by input ports
     - 646
     - 852
   * - Scan inputs (SI)
     - 345
     - 373
   * - Scan enables (SE)
     - 3
     - 9
   * - SRAM pins
     - 508
     - 600
   * - Clock gate enables
     - 5
     - 13
   * - Output ports
     - 227
     - 225
   * - Total (share of placed cells)
     - 2,459 (4.1%)
     - 3,353 (4.2%)
   * - Of them hold buffers
     - 1,259
     - 1,860
   * - Area (um2)
     - 192.1
     - 266.0

The spare stage kept its derivation, a group in every grid cell of about
24 x 22 um over the logic band: 10 by 4 cells of 24.97 x 21.87 um over the
band of 249.70 x 87.48 um, 42 groups (35 grid, 4 control, 3 by the register
file) and 702 cells, with every register within 25.8 um of a group.

6 Not run or open
=================

- The place of the first-route overflow was not measured, since the router
  writes no congestion report once none remains. The tightest gcells at
  the end lie at the west edge of group 2's west column, where the
  column's nets come down from M6.
- Hold at FF is +5.9 ps on the route stage's extraction, against +8.8 ps
  for ``wpe`` in the same flow; no sign-off run has read this layout.
- Sign-off, DRC draws, IR drop (the feed points of ``wpe_g3``'s grid,
  ring included) and the hand-off views were not run.
- The seeds and the columns-in-the-middle trial ran in copies of the
  checkout; only plans A and B are in the flow.
