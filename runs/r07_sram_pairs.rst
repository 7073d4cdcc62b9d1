==============================================
r07 SRAM pairs matched to the read multiplexer
==============================================

The picture by unit and run r06 show both groups written from the west and
read in the east: the beat-row registers of both groups sit at about
x = 74 um, and the candidate rows at about x = 165 um (group 0) and
x = 214 um (group 1). This trial looked for an SRAM assignment that
follows that arrangement, and judged it at placement, global route and
after routing against the present floorplan, both from commit ba1fedd with
8 threads.

Within a group all six macros share their writers and their reader. One
bank of 64 write-data registers drives every macro's write data, and every
macro's read data enters one 6:1 multiplexer in front of the group's 64
read registers. Only each macro's ten address and enable registers are its
own, and the placer puts them beside it. Moving the groups' pairs between
the halves, or interleaving them, was estimated from these positions first:
none of the 20 ways to split the six pair positions of the row between the
groups gave shorter buses than the present halves, because a group spread
over more of the row needs longer read and write buses. That was not built.

Synthesis built each bit of the multiplexer as a chain: macros 1 and 2 meet
in its first cell, 3 and 4 join in the second, 0 and 5 in the last, which
drives the read register. The present floorplan pairs macros 2s and 2s+1,
so each joining cell stood 30 to 53 um from one of its macros, and macros 0
and 5 stood at the two ends of the half. The trial kept the outline, the
pins, the halves and the mirrored pairs with their blockages, and changed
only the order of the macros from the west end of each half to
1 2 3 4 0 5, so that the macros that meet in one cell share a channel and
the last stage stands nearest the candidate rows. The trial's floorplan
placed each macro by its position in that order instead of its index:

.. code-block:: tcl

   set row_order {1 2 3 4 0 5}
   ...
   set position [lsearch -exact $row_order $index]
   set pair [expr {$position / 2}]
   ...
   if {$position % 2 == 0} {
       set orient MY

.. list-table:: Present pairs against pairs matched to the multiplexer
   :header-rows: 1

   * - Figure
     - Present
     - Trial
   * - Placement wire length, half perimeter (um)
     - 280,146
     - 270,488 (-3.4%)
   * - Global-route wire length after repair (um)
     - 437,347
     - 429,691 (-1.8%)
   * - First global-route overflow
     - 295 tracks on 197 edges
     - 984 on 674
   * - Setup worst slack at SS after the global-route repair (ps)
     - +2.7
     - +7.3
   * - Routed wire length (um)
     - 329,018
     - 321,250 (-2.4%)
   * - Router violations
     - 0
     - 0
   * - SRAM read data to the read registers, group 0 / 1, global route (um)
     - 26,642 / 25,639
     - 21,824 / 21,487
   * - Read registers to the candidate rows, group 0 / 1, global route (um)
     - 6,096 / 2,212
     - 4,723 / 2,059
   * - Write data to the SRAMs, group 0 / 1, global route (um)
     - 11,928 / 12,876
     - 13,735 / 11,644
   * - Setup slack at SS, sign-off (ps)
     - +10.9
     - +12.5
   * - Hold slack at FF, sign-off (ps)
     - +7.7
     - +7.3
   * - Clock skew, sign-off (ps)
     - 12.1
     - 21.7
   * - Port-register skew, sign-off (ps)
     - 5.5
     - 7.6
   * - Wire capacitance at SS, sign-off (pF)
     - 46.54
     - 45.56
   * - Standard-cell area (um2)
     - 9,678
     - 9,662

The sign-off figures of the present layout are those of run r05. The
trial's come from ``signoff run signoff/wpe.toml --only
parasitics,slack,clocks,electrical`` on its routed layout, which passed all
four checks (68 items)::

   PASS  electrical   13 of 13 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 662 s
   figures: period_ns=0.68 setup_slack_ns=0.012482 hold_slack_ns=0.007288

The read data of both groups became 10.5 mm shorter at global route and the
write buses 0.1 mm longer, so the read registers moved east. The block lost
2.4% of its routed wire and gained 1.6 ps of setup slack. Against that the
first global routes overflowed on three times as many edges, the clock tree
builder balanced the new arrangement less well (clock skew 21.7 ps against
12.1 ps, and 42.7 ps against 35.5 ps in the flow's own report at FF), and
hold and the port-register skew lost 0.4 ps and 2.1 ps. The routed figures
do not improve as a whole, so the slot pairs 2s and 2s+1 were kept. The
trial's order also rests on the multiplexer order of the frozen netlist,
which a new synthesis may change.

Not run for the trial: DRC, LVS, IR drop and the rest of the sign-off. The
place of the added first-route overflow was not measured, since the router
writes no congestion report once no overflow remains.
