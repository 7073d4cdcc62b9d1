=====================================
r34 DRC draws on wpe_w128
=====================================

The sign-off's DRC runs the kit's deck on a draw of 60 of the die's 300
windows. ``wpe_w128`` has ``wpe``'s die, cut into 25 x 12 windows of 9.772
x 9.450 um. Its layout was rebuilt from commit 6c136d6 with ``make
TOP=wpe_w128 gds route`` at 8 threads and gave the routed DEF 25463fb8
(SHA-256), the layout of run record r27, section 8, and of the sign-off
run of run record r32. The GDS differs from the one that sign-off run read
only in the dates of its library and cell headers (259 records), so the
sign-off run's draw stands for this layout. Every draw below passed with
no violation. The 18 rules that stock blocks break too are not judged, and
their markers are given for completeness.

The six macros stand at x = 2.16 to 57.71 um (group 0) and 186.57 to
242.12 um (group 1), from y = 2.16 to 86.16 um. A window is taken to lie
over the macros when its centre lies in one of those two boxes, which
holds for columns 0 to 5 and 19 to 24 in rows 0 to 8 (108 windows). The
other 192 windows form the logic band, rows 9 to 11 across the die and
columns 6 to 18 below them. The draws favour the logic band. The
sign-off draw holds only 3 windows over the macros, and no stopped run of
section 1 more than 8.

1 Choosing the seeds
====================

Seeds 1 to 12 were first run only to their window files, as in run record
r28, section 2. Each ran as ``signoff run signoff/wpe_w128.toml --only drc
--seed N -j 3 --out build/signoff/probe-w128-seedN``, two at a time, and
was stopped when the deck's first window log appeared, 86 to 101 s after
its start. The table below gives the windows that each seed would add to
the sign-off draw on its own.

====  ===========  =============  ============
Seed  New windows  In logic band  Over macros
====  ===========  =============  ============
1     42           38             4
2     43           43             0
3     44           37             7
4     48           45             3
5     42           41             1
6     40           35             5
7     44           40             4
8     45           38             7
9     48           46             2
10    39           37             2
11    40           36             4
12    40           37             3
====  ===========  =============  ============

Of the 924 sets of six seeds, seeds 3, 4, 5, 7, 10 and 12 add the most
logic-band windows, 121 of the 135 that the sign-off draw leaves. Taking
one seed at a time by the most windows added (9, 4, 5, 1, 8, 2) would have
added 118. Seeds 4, 5, 10 and 12 are also the best set of four. The six
were drawn in full, two at a time in the order 4 and 5, 10 and 12, 3 and
7, each as ``signoff run signoff/wpe_w128.toml --only drc --seed N -j 3 -v
--out build/signoff/drc-w128-seedN``. Every one drew exactly the windows
of its stopped run.

2 Draws
=======

The windows were placed as section 4 describes (the script's rule at the
time stopped on these draws). The table below gives each draw's
windows with the figures of its report. The sign-off draw's time is that
of the whole sign-off run's drc check, which shared the machine with the
other checks.

========  =======  ===  =============  ==============  ==========  =============  ========
Draw      Windows  New  New, logic     Drawn so far,   Violations  Stock markers  Time (s)
                        band           logic band
========  =======  ===  =============  ==============  ==========  =============  ========
sign-off  60       60   57             60, 57          0           93,595         1,227
seed4     60       48   45             108, 102        0           93,497         680
seed5     60       29   28             137, 130        0           92,571         685
seed10    60       20   18             157, 148        0           93,290         688
seed12    60       19   16             176, 164        0           93,234         701
seed3     60       13   8              189, 172        0           87,847         669
seed7     60       9    6              198, 178        0           91,904         720
========  =======  ===  =============  ==============  ==========  =============  ========

The report of seed 12 reads as every other draw's does, with its own
count of markers:

.. code-block:: text

   pass deck: ran 258 rules; markers in .../drc-w128-seed12/drc/violations.txt
   note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
   note: the deck ran on 60 of the die's 300 windows; --seed draws others
   note: 93234 markers lie in 18 rules that stock blocks break too, and are not judged

3 Windows drawn
===============

The seven draws reach 198 of the 300 windows, 178 of the 192 in the logic
band and 20 of the 108 over the macros. The map below marks them, with
row 11 at the top and column 0 at the left (``#`` drawn and ``.`` not
drawn in the logic band, ``M`` drawn and ``-`` not drawn over the macros).

.. code-block:: text

   11  ###########.#.#.#.######.
   10  #########################
    9  .####.#################..
    8  ------#############--M---
    7  ---MM-##.##########M---M-
    6  ------#######.#####------
    5  ------##########..#--MM--
    4  -----M#############------
    3  --M---#############------
    2  --M--M#############-MM---
    1  --M--M#############M--M--
    0  -----M###.#########-M-M--

The 14 logic-band windows that no draw picked are (0,9), (5,9), (8,7),
(9,0), (11,11), (13,6), (13,11), (15,11), (16,5), (17,5), (17,11), (23,9),
(24,9) and (24,11). Five lie in the top row, four in row 9 above the macro
blocks, whose tops reach 1.11 um into that row, and five among columns 6
to 18 below it. The windows drawn over the macros are (2,1), (2,2), (2,3),
(3,7), (4,7), (5,0), (5,1), (5,2), (5,4), (19,1), (19,7), (20,0), (20,2),
(21,2), (21,5), (21,8), (22,0), (22,1), (22,5) and (23,7). The other 88
windows over the macros were not drawn.

4 Placing windows at the macros' outer edges
============================================

``make TOP=wpe_w128 drc_windows DRC_RUNS="full=build/signoff/wpe_w128
seed4=build/signoff/drc-w128-seed4 ... seed7=build/signoff/drc-w128-seed7"``
stops on the sign-off draw, and without it on seed 10:

.. code-block:: text

   drc_windows: FAIL  .../wpe_w128/drc/window57.gds and .../wpe_w128/drc/window38.gds fall on one tile (6, 2)
   drc_windows: FAIL  .../drc-w128-seed10/drc/window58.gds and .../drc-w128-seed10/drc/window47.gds fall on one tile (6, 0)

Window 57 of the sign-off draw lies on tile (5,2), over group 0's third
macro, whose pins face the logic. Over the black box only M4 to M9 and
their vias hold shapes, and their boxes span the tile. The cell layers
hold only the cells of the first column beyond the halo (x = 58.81 to
60.48 um), which the clip keeps whole across the tile's east edge, and M1
and M2 hold rails that start there and run east. Those layers have 50
shapes or more, so the boxes have no common overlap. The script's fallback
then keeps the boxes around the median centre, which are the cells', and
the window falls on the sliver at x = 58.85 to 59.19 um in tile (6,2). The
same happens at the west edge of group 1's block (column 19 taken as 18).
Where the neighbouring tile is not also drawn, the script places the
window there without a message. Alone, ``make TOP=wpe_w128 drc_windows
DRC_RUNS="seed5=build/signoff/drc-w128-seed5"`` passes and lists tile
(18,7) in the logic band for seed 5's window 59, which lies on (19,7) over
the westmost macro of group 1.

Every window in this record was therefore placed on the tile that the most
of its layers of 50 shapes or more (the boundary layer left out) span over
at least half of the tile's area. On the 780 window files of the sign-off
draw and the twelve stopped runs, that tile leads the next by 6 layers or
more, and it equals the script's tile on every window but 16. All 16 lie
on column 5 or 19 and went to column 6 or 18 by the script's rule. Of the
420 windows of the seven draws, 7 are such windows (one in the sign-off
draw, one each in seeds 4, 5 and 10, three in seed 3). The rule was run
outside the repository first.

``scripts/drc_windows.py`` has since taken this rule in place of the
overlap and its fallback, so the table of section 2 and the map of section
3 now come from ``make TOP=wpe_w128 drc_windows
DRC_RUNS="full=build/signoff/wpe_w128 seed4=build/signoff/drc-w128-seed4
seed5=build/signoff/drc-w128-seed5 seed10=build/signoff/drc-w128-seed10
seed12=build/signoff/drc-w128-seed12 seed3=build/signoff/drc-w128-seed3
seed7=build/signoff/drc-w128-seed7"``, which gives 198 of 300 windows
and the same windows undrawn.

5 Not checked
=============

The deck has not run on the 14 logic-band windows and the 88 windows over
the macros listed in section 3. Seeds above 12 were not sought.
The new placement was compared with the old on wpe's and wpe_g3's draws of
r28 (the same tables and CSV files), not on r25's seed 2 nor on the ECO's
draws of r17, whose folders were not kept.
