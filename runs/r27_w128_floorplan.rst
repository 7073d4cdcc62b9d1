=====================================================
r27 wpe_w128 floorplan: macro plans at global route
=====================================================

``wpe_w128`` is the G = 2 block on six ``fakeram_256x128`` macros (16.72 x
84 um) in ``wpe``'s slot, with ``wpe``'s die, core, rows, pins and grid
(architecture, section 13). Its first synthesis, of commit 97430af at
680 ps, has 53,081 cells. The floorplan stage counts 7,918.6 um2 of cells
and 8,426.9 um2 of macros by their LEF sizes, 62.44% of the 26,176.6 um2
core, which is below the stage's window of 62.5 to 63.5%, so ``make
TOP=wpe_w128 route`` stops at the floorplan::

    outline: die 244.296 x 113.400 um, core 239.976 x 109.080 um, cells 7918.6 um2, macros 8426.9 um2, starting utilisation 62.44%
    Error: floorplan.tcl, 67 floorplan: starting utilisation 62.44% is outside 62.5 to 63.5% of the core

The runs below were made in copies of the checkout in which that one stop
was lifted, from the same netlist and otherwise with the flow as committed,
at 8 threads. Every run places the same netlist, so the plans compare as
they would at 62.5%, and the utilisation stays a miss until the netlist
fills the window.

1 The two plans
===============

The core is 109.08 um tall, so above an 84 um macro and its halo 88 rows
(23.76 um) remain. Both plans put the macros on the south edge at the
core's lowest row, on the site grid, with ``wpe``'s halo of 1.08 um and a
hard blockage over each shared pin channel of 3.24 um.

- Plan A puts the six together in the south-east under the record pins, in
  three mirrored pairs (group 0's slots 0 and 1, group 0's slot 2 with
  group 1's slot 0, group 1's slots 1 and 2), the backs two halos apart.
  The block spans 114.36 um, from x = 127.76 um to the core's east edge.
- Plan B puts each group's three at its own end of the south edge, group 0
  in the south-west. A mirrored pair stands in the corner and the group's
  third macro beside it faces its pins towards the logic, behind its halo
  alone. Each group spans 55.56 um.

Only the macros are placed by hand. The grid is ``wpe``'s: the feed points
that ``scripts/feed_points.py`` reads from the routed plan B layout equal
``signoff/wpe.feed.toml`` line for line, and every macro's M4 supply pins
reach the M9 straps through the macro grid (``check_power_grid`` finds
every shape of VDD and VSS connected).

2 Spare grid
============

The spare stage took the lowest row's x range as its band and stopped on
rows that end elsewhere (design review, W2). It now keeps the rows as lines
of one y with their segments, lays its grid of about 24 x 22 um over the
box around them, gives no group to a grid cell whose centre lies over a
macro or a pin channel, moves a control or register group whose place lies
over a macro to the nearest row room, and fills each group's four rows in
the segments that hold its site. ``wpe`` and ``wpe_g3`` keep the same
``spares.csv``, and ``make TOP=wpe route`` and ``make TOP=wpe_g3 route``
still give the routed DEFs 33b00fa3 and cc083e2b (SHA-256) after every
change of this record. The place stage now also reports the reach once the
cells are legal, because beside 84 um macros the global placement still
lays registers over them.

The table below gives the spare figures of both plans (default seed) beside
those of the released blocks, from the place stage's log.

.. list-table:: Spare groups and reach
   :header-rows: 1

   * - Figure
     - ``wpe``
     - ``wpe_g3``
     - ``wpe_w128`` A
     - ``wpe_w128`` B
   * - Grid, cells
     - 10 x 3 of 24.00 x 21.96 um
     - 10 x 4 of 24.97 x 21.87 um
     - 10 x 5 of 24.00 x 21.82 um
     - 10 x 5 of 24.00 x 21.82 um
   * - Grid cells over macros, no group
     - 0
     - 0
     - 20
     - 16
   * - Groups, spare cells
     - 32, 552
     - 42, 702
     - 32, 543
     - 36, 612
   * - Reach over every register, global / legal placement (um)
     - 24.4 / 24.5
     - 27.4 / 27.2
     - 109.9 / 29.5
     - 34.7 / 24.1
   * - Reach over the register file, legal placement (um)
     - 21.2
     - 22.7
     - 11.3
     - 17.9

The spare reach of ``wpe_w128`` on plan B is 24.1 um on the legal
placement, at group 1's macro address register ``macro_addr[2][6]``. The
groups within 15 um of the register file hold 18 flops and 33 gates, above
the 16 and 16 that the stage requires.

3 Figures at global route
=========================

Each run was ``make TOP=wpe_w128 MACRO_PLAN=A`` (or ``B``) ``route
port_skew unit_wires``. The global-route figures are the route stage's own
reports after its repairs: the wire is the sum of
``route_global_wires.txt``, the use of M5 to M7 over the macros is the new
``route_global_macros.rpt`` (tracks used over tracks in the 24,696 and
25,137 gcells that lie inside the macros), the bus wire is
``scripts/unit_wires.py`` on the global routes, and the clock figures are
``scripts/port_skew.tcl`` on the routed layout with the stage's extraction,
as in r22. The table below gives both plans on r06's figures with the
default placement seed.

.. list-table:: Plans A and B, default placement seed
   :header-rows: 1

   * - Figure
     - Plan A
     - Plan B
   * - Setup WNS at SS after placement, ideal clocks (ps)
     - +20.8
     - +21.4
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - +15.7 / 0
     - +13.8 / 0
   * - Global-route wire after repair (um)
     - 479,812
     - 430,747
   * - First global-route overflow
     - 4,169 tracks on 2,229 edges
     - 1,127 on 766
   * - Extra rounds to no overflow
     - 5
     - 3
   * - Tightest gcells at the end of global route
     - 112% at (127.7, 1.1) um
     - 101% at (54.7, 12.5) um
   * - Use of M5 / M6 / M7 over the macros
     - 36.7 / 44.4 / 38.5%
     - 28.9 / 43.7 / 30.8%
   * - Setup WNS at SS after the route stage's repair (ps)
     - +12.7
     - +8.7
   * - Hold WNS at FF after the repair (ps)
     - +10.2
     - +10.0
   * - Spread of clk arrival over 11,299 registers, SS / FF (ps)
     - 16.5 / 14.9
     - 16.1 / 16.5
   * - Port-register offset from the mean, SS / FF (limit 34 ps)
     - 6.3 / 3.5
     - 4.7 / 7.0
   * - Beat bus wire, driver to groups 0 / 1 (um)
     - 4,461; 2,813 / 2,387
     - 6,131; 3,939 / 4,008
   * - Histogram bins to the fit, groups 0 / 1 (um)
     - 4,801 / 5,157
     - 4,794 / 5,362
   * - SRAM write data, groups 0 / 1 (um)
     - 21,047 / 22,045
     - 13,425 / 17,071
   * - SRAM read data, groups 0 / 1 (um)
     - 20,649 / 31,320
     - 15,812 / 16,079
   * - Routed wire (um), router violations
     - 374,494, 0
     - 326,844, 0
   * - Routed setup at SS / hold at FF (ps)
     - +15.9 / +6.4
     - +13.3 / +9.4

The units' places come from ``make units`` on each routed layout. In plan
A the lanes, histograms and fit took the west half under the stream pins,
as the first floorplan intended, and both groups' candidate rows stood
between them and the macro block (centroids at x = 103.4 and 148.0 um),
group 1's also in the band above the block. Group 1's read data therefore
crosses group 0's macros (31.3 mm against 20.6 mm for group 0), and every
data pin of the six macros lies in three channels over 114 um of edge,
twice the pin density of ``wpe``'s row. In plan B the lanes and fit took
the centre and each group's rows stood in the south between them and its
own macros (x = 103.8 and 162.2 um). The first routes of plan A were also
run alone with no extra rounds: the 27 edges that the main rounds left
over were all horizontal, 7 at the block's west edge (x = 127.7 um), 19
over group 0's first macro up to its channel (x = 134 to 144 um, y = 14 to
31 um) and one above the block. In plan B the 8 such edges lie at the pin
edge of group 0's single macro (x = 54.7 to 56.4 um) and one at group 1's.
Plan B's beat bus is longer, 6.1 against 4.5 mm, since its lanes stand
further east (centroids at x = 107.1 and 137.2 um against 77.4 and 45.2
um) while the stream port stays under its pins.

4 Placement seeds
=================

Both plans were also placed with seeds 2 and 3 (``-random_seed`` added to
the global placement in a copy of the checkout, as in r22, not committed).
The table below gives the figures over the three seeds (default, 2, 3).

.. list-table:: Plans A and B over three placement seeds
   :header-rows: 1

   * - Figure
     - Plan A
     - Plan B
   * - Global-route wire after repair (mm)
     - 479.8, 495.7, 489.6
     - 430.7, 422.9, 427.3
   * - First overflow, gcell edges
     - 2,229, 3,166, 2,965
     - 766, 894, 808
   * - Use of M5 / M7 over the macros (%)
     - 36.7 / 38.5, 35.5 / 37.8, 37.0 / 38.8
     - 28.9 / 30.8, 28.8 / 30.8, 29.5 / 31.5
   * - Use of M6 over the macros (%)
     - 44.4, 49.1, 47.4
     - 43.7, 43.3, 43.3
   * - SRAM write + read data (mm)
     - 95.1, 105.0, 92.3
     - 62.4, 61.3, 65.4
   * - Setup at SS after the tree stage (ps)
     - +15.7, +13.8, +14.8
     - +13.8, -46.1, +12.0
   * - Setup at SS after the route stage's repair (ps)
     - +12.7, +12.0, +11.0
     - +8.7, +7.1, +11.0
   * - Routed setup at SS / hold at FF (ps)
     - +15.9 / +6.4, +14.9 / +8.8, +17.1 / +9.5
     - +13.3 / +9.4, +9.2 / +8.4, +15.9 / +8.5
   * - Spread of clk arrival, SS (ps)
     - 16.5, 18.0, 25.3
     - 16.1, 17.5, 17.6
   * - Port-register offset, SS / FF (ps)
     - 6.3 / 3.5, 5.7 / 6.5, 11.3 / 5.9
     - 4.7 / 7.0, 7.1 / 6.6, 9.0 / 6.5

Seed 2 of plan B missed setup by 46.1 ps after the tree stage on the
increment of the register file's Gray error count, from
``errors_gray[13]`` to ``errors_gray[15]``, whose first flop (SDFHx1)
drove 28.6 fF at 363 ps of slew. The route stage's repair recovered it
(+7.1 ps), and no other run had a failing end after the tree.

5 Choice
========

Plan B was taken, and ``make TOP=wpe_w128`` builds it (``MACRO_PLAN`` now
defaults to B for this block). Over three seeds it needed 10 to 15% less
global-route wire, overflowed at the first routes on a third as many
edges, used M5 and M7 over the macros a fifth less, and carried the SRAM
write and read data on about two thirds of plan A's wire. Routed hold at FF
was +8.4 to +9.4 ps against +6.4 to +9.5 ps. Plan A kept 0 to 5 ps more
setup after the route stage's repair and 1 to 6 ps more on the routed
layout, and a shorter beat bus. With all six macros together, the data of
the macros furthest from the logic must cross the others on M5 to M7, which
no order of the slots avoids. Plan A stays buildable with
``MACRO_PLAN=A``.

6 Routed layout of plan B
=========================

The routed layout is plan B with the default seed, from a copy of commit
57201dc with the utilisation stop lifted, by ``make TOP=wpe_w128 route
gds`` (routed DEF 7eaba454, SHA-256, the same as the plan B run of section
3 from commit 97430af), then ``utilisation check_floorplan north_pins vt_share check_route
sram_clock critical_paths repair_buffers port_skew unit_wires units``. The
table below gives its figures from the flow's own timer and extraction.

.. list-table:: wpe_w128, plan B, routed
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS, 680 ps (ps)
     - +13.3 / 0 (placement +21.4, tree stage +13.8, global route +8.7)
   * - Hold WNS at FF (ps)
     - +9.4 (SRAM input pins +12.1)
   * - Global-route overflow, first / final
     - 1,127 tracks on 766 edges / 0 after 3 extra rounds
   * - Router violations
     - 0
   * - Utilisation at the floorplan / routed, without taps
     - 62.44% (fails 63% +/- 0.5) / 67.58%
   * - Placed cells, of them spares, repair buffers and tree buffers
     - 57,441, 612, 3,019 (5.3%) and 422
   * - SLVT share
     - 9.52%
   * - North pins
     - 468 in order, equal to ``doc/north_pins.rst``
   * - Scan chains
     - eight, seven of 1,614 or 1,615 clk flops and one of 163 hclk flops
   * - GDS
     - 268 cells, ``fakeram_256x128`` a black box

``check_floorplan`` passes every item but the utilisation (outline, aspect
2.200, SRAM row 0 0 0 1 1 1, orientation MY R0 MY R0 MY R0 with two macros
alone, keep-outs, pins, chains, layers). Judged as plan A, the same layout
fails the orientation item ("2 alone"), as it must. ``check_route`` passes with no
unmatched constraint, no unconstrained end, no unconnected supply and no
unrouted net. The worst setup ends are the candidate rows' SATD adders
(``candidate[1].u_row.vertical[3].column[3].total[12]``, +13.3 ps), as in
``wpe``, and the worst hold ends are scan inputs (+9.4 ps).

``make sram_clock`` gives the clock insertion at the six macros, the worst
slack at their input pins and, new in this release, the worst slack from
each macro's clock pin through its outputs into its group's ``read_word``
register, the relation that a wide macro's next read shares with the high
half's capture. The table below gives the summary lines.

.. list-table:: ``make TOP=wpe_w128 sram_clock``
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Input pins, hold / setup (ps)
     - Into ``read_word``, hold / setup (ps)
   * - SS
     - 245.6 / 252.9 / 255.5
     - +74.5 / +192.0
     - +198.6 / +177.4
   * - FF
     - 144.5 / 148.0 / 151.2
     - +12.1 / +409.2
     - +184.5 / +299.1

The high half's capture keeps 184.5 ps of hold at FF, most of it the
macro's clock-to-output.

The stall-enable and weight-broadcast paths at SS with the route stage's
extraction (``make TOP=wpe_w128 critical_paths``) are listed below.

.. list-table:: ``make critical_paths`` on plan B
   :header-rows: 1

   * - Path set
     - Worst slack
     - Endpoints
   * - Stall enable, step copies to clock gates
     - +196.5 ps
     - 50
   * - Stall enable, step copies to their own terms
     - +283.4 ps
     - 24
   * - Weight broadcast, table to group registers
     - +287.1 ps
     - 48
   * - Weight broadcast, group registers to rows
     - +331.0 ps
     - 56
   * - Weight copies into the multipliers
     - +61.7 ps
     - 352

``make TOP=wpe_w128 repair_buffers`` classes 3,019 repair buffers (232.7
um2): 909 at D pins fed by registers, 680 at D pins fed by input ports,
904 at SRAM pins (623 of them for hold), 242 at scan inputs, 52 at scan
enables, 5 at clock gate enables, 226 at output ports and one idle. The
SRAM pins take 623 hold buffers against 340 in ``wpe`` (at 625 ps, from
the same commit); the cause was not traced. The idle one is a slew buffer in front of the synthesized
buffer at ``scan_out[4]``, which the scan reorder leaves without a load
when it restitches the port; ``wpe``'s released layout holds two such
synthesized buffers without a load, so the reorder was not changed.

7 Not run or open
=================

- The starting utilisation is 62.44%, below the floorplan stage's window
  and the specification's 63% +/- 0.5. The committed flow stops at the
  floorplan on this netlist; every figure above comes from copies with
  that stop lifted.
- ``make lef_pins`` against ``wpe``'s abstract (both written by the flow's
  abstract view) passes every signal pin and fails VDD and VSS. Their 264
  M9 shapes are equal; the difference is 8 of ``wpe``'s 12 M8 strap ends
  at the die's east and west edges, which stop at the 84 um macros in
  plan B. Moving the macros inward brings M8 ends back, but not the set of
  ``wpe``, whose south row stops them at other heights.
- No sign-off run has read this layout. Sign-off, IR drop, DRC draws, the
  hand-off views and their read-back, power and the own checks after
  sign-off were not run.
- The seeds ran in copies of the checkout; only the default seed is in the
  flow.

8 The netlist laid out
======================

The window of section 7 is met by synthesizing ``wpe_w128`` at 625 ps, as
``wpe``'s netlist is for both its grades (commit 9130572; the
specification, section 16.2, gives the derivation). That netlist has 55,819
cells, and the floorplan stage counts 8,146.7 um2 of them, 63.31% of the
core with the macros. The layout and the sign-off stay at 680 ps. Plan B
was kept, since both plans were judged on one netlist and the new one
differs only in the size of its cells. The flow as committed then ran
without a lifted stop at 8 threads (``make TOP=wpe_w128 route gds`` on
commit 4e74ac2 and again on 0d19a06, routed DEF 25463fb8, SHA-256, both
times). The table below gives its figures from the stages' own reports.

=========================================== ======================
Figure                                      Plan B, 625 ps netlist
=========================================== ======================
Starting utilisation                        63.31%
Spare groups, cells                         36, 612
Reach over every register, legal placement  24.3 um
Reach over the register file                17.6 um
First global-route overflow                 1,031 tracks on 799 edges
Setup / hold after global-route repair      +6.8 / +10.0 ps
Routed wire                                 328,663 um
Router violations                           0
Routed setup at SS / hold at FF             +8.5 / +8.4 ps
=========================================== ======================

Sections 6 and 7 stand for the 680 ps netlist. The sign-off of this layout
is run record r32.
