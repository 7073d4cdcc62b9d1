==================================================
r35 DRC draws of the logic band, wpe and wpe_w128
==================================================

The DRC draws of run records r28 and r34 left windows of the logic band
undrawn: four of ``wpe`` and fourteen of ``wpe_w128``. Further seeds were
chosen here to draw exactly those windows, on the released layouts, routed
DEFs 33b00fa3 (``wpe``) and 25463fb8 (``wpe_w128``), SHA-256, and their GDS
as released (2ccc47c8 and ec9e9042). The GDS writer of release 4.1 drops
the timestamps of the header records and leaves the shapes alone, so the
draws stand for its GDS too. The first stopped runs were made from commit 80aae88 and
the rest from d379d1d, which changes only the hand-off's rules and
scripts. Every draw passed with no violation. The 18 rules that stock
blocks break too are not judged, and their markers are given for
completeness.

Both blocks have a die of 244.296 x 113.4 um, cut into 25 x 12 windows of
9.772 x 9.450 um, and each draw takes 60 of them. ``make drc_windows`` now
tells the windows over the SRAM macros from the logic band (section 5):
125 windows lie over ``wpe``'s twelve macros (rows 0 to 4) and 108 over
``wpe_w128``'s six (columns 0 to 5 and 19 to 24 in rows 0 to 8), as r28
and r34 counted them.

1 Earlier draws
===============

The run folders of r28 and r34 were not kept. Their draws were taken again
from stopped runs, as r28, section 2, describes: each ran as ``signoff run
signoff/<block>.toml --only drc [--seed N] -j 1 --out
build/signoff/probe-<block>-seedN``, two at a time, and was stopped when the
deck's first window log appeared, 77 to 103 s after its start. ``make
TOP=wpe drc_windows DRC_STOPPED=1 DRC_RUNS="full=... seed1=... ...
seed12=..."`` gave r28's table line by line (60, 41, 27, 23, 12, 7, 11, 5,
3, 8, 5, 3 and 4 new windows, 209 in all) and the same four logic-band
windows undrawn. ``make TOP=wpe_w128 drc_windows DRC_STOPPED=1
DRC_RUNS="sign-off=... seed4=... seed5=... seed10=... seed12=... seed3=...
seed7=..."`` gave r34's table (60, 48, 29, 20, 19, 13 and 9, 198 in all)
and r34's map, with the same fourteen windows undrawn. The run without a
seed drew exactly the windows of the last whole sign-off run of
``wpe_w128`` on this layout. The two CSV files that those commands wrote
are kept as ``runs/signoff/r28_wpe_drc_windows.csv`` and
``runs/signoff/r34_drc_windows.csv``, and the folders of the stopped runs
were then removed.

2 Choosing the seeds
====================

Seeds from 13 upwards were run only to their window files, in the same
way, with one to three cores each and at most six in all, and were stopped
86 to 116 s after their start. The table below gives, for each, the
windows that it would add to the earlier draws, and which of the undrawn
logic-band windows it holds.

================  ====  ===  ==========  ===========  ========================================
Block             Seed  New  Logic band  Over macros  Undrawn logic-band windows held
================  ====  ===  ==========  ===========  ========================================
``wpe``           13    3    1           2            (5,6)
``wpe``           14    3    0           3            none
``wpe``           15    5    2           3            (19,8), (19,9)
``wpe``           16    2    1           1            (5,6)
``wpe``           17    5    3           2            (0,11), (5,6), (19,9)
``wpe``           18    4    1           3            (19,9)
``wpe_w128``      13    8    6           2            (8,7), (9,0), (11,11), (13,6), (15,11), (16,5)
``wpe_w128``      14    6    5           1            (5,9), (8,7), (11,11), (23,9), (24,9)
``wpe_w128``      15    2    1           1            (24,11)
``wpe_w128``      16    1    1           0            (0,9)
``wpe_w128``      17    4    2           2            (5,9), (16,5)
``wpe_w128``      18    1    0           1            none
``wpe_w128``      19    3    2           1            (9,0), (11,11)
``wpe_w128``      20    8    4           4            (0,9), (8,7), (11,11), (16,5)
``wpe_w128``      21    8    5           3            (0,9), (5,9), (8,7), (15,11), (17,5)
``wpe_w128``      22    6    5           1            (13,6), (15,11), (16,5), (17,11), (23,9)
``wpe_w128``      23    5    4           1            (9,0), (11,11), (15,11), (23,9)
``wpe_w128``      24    5    5           0            (5,9), (8,7), (13,6), (23,9), (24,11)
``wpe_w128``      25    4    4           0            (8,7), (9,0), (15,11), (24,11)
``wpe_w128``      26    9    4           5            (8,7), (11,11), (15,11), (23,9)
``wpe_w128``      27    6    4           2            (0,9), (8,7), (9,0), (17,5)
``wpe_w128``      28    2    0           2            none
``wpe_w128``      29    8    5           3            (0,9), (5,9), (13,6), (15,11), (17,5)
``wpe_w128``      30    5    4           1            (13,6), (15,11), (17,5), (24,11)
``wpe_w128``      31    5    3           2            (8,7), (16,5), (24,11)
``wpe_w128``      32    6    4           2            (5,9), (9,0), (11,11), (16,5)
``wpe_w128``      33    4    2           2            (5,9), (16,5)
``wpe_w128``      34    5    3           2            (9,0), (15,11), (17,5)
``wpe_w128``      35    7    3           4            (9,0), (13,6), (16,5)
``wpe_w128``      36    6    5           1            (9,0), (11,11), (13,11), (16,5), (24,11)
``wpe_w128``      37    3    3           0            (8,7), (13,11), (24,11)
``wpe_w128``      38    3    2           1            (15,11), (23,9)
``wpe_w128``      39    2    2           0            (5,9), (17,5)
``wpe_w128``      40    7    4           3            (0,9), (8,7), (13,6), (17,5)
``wpe_w128``      41    3    2           1            (5,9), (9,0)
``wpe_w128``      42    9    4           5            (9,0), (13,6), (16,5), (23,9)
``wpe_w128``      43    5    3           2            (5,9), (11,11), (23,9)
``wpe_w128``      44    3    2           1            (15,11), (16,5)
``wpe_w128``      45    2    2           0            (0,9), (5,9)
================  ====  ===  ==========  ===========  ========================================

On ``wpe``, seeds 15 and 17 hold the four windows between them. On
``wpe_w128``, (24,9) lies only in seed 14, (17,11) only in seed 22, and
(13,11) only in seeds 36 and 37, the last window found, after 24 seeds.
No set of three seeds holds all fourteen. Seeds 14, 22 and 36 leave (0,9),
(5,9), (8,7) and (17,5), which seeds 21, 27, 29 and 40 each complete, and
seed 21 adds the most other windows. Seeds 15 and 17 of ``wpe`` and 14, 22,
36 and 21 of ``wpe_w128`` were drawn in full, each as ``signoff run
signoff/<block>.toml --only drc --seed N -j J -v --out
build/signoff/drc-<block>-seedN`` (logs ``drc-<block>-seedN.log``), at most
six cores in all. Every one drew exactly the windows of its stopped run.

3 Draws
=======

``make TOP=wpe drc_windows DRC_BEFORE=r28=runs/signoff/r28_wpe_drc_windows.csv
DRC_RUNS="seed15=build/signoff/drc-wpe-seed15 seed17=build/signoff/drc-wpe-seed17"``
placed the draws of ``wpe`` after r28's thirteen. The table below is its
output, with the figures of each run's report.

======  =======  ===  ===============  ==============  =================  ==========  =============  ===============
Draw    Windows  New  New, logic band  Covered so far  Logic band so far  Violations  Stock markers  Time (s), cores
======  =======  ===  ===============  ==============  =================  ==========  =============  ===============
r28     780      209  171              209             171                -           not repeated   not repeated
seed15  60       5    2                214             173                0           90,444         1,168, 2
seed17  60       4    2                218             175                0           92,743         1,235, 2
======  =======  ===  ===============  ==============  =================  ==========  =============  ===============

``make TOP=wpe_w128 drc_windows DRC_BEFORE=r34=runs/signoff/r34_drc_windows.csv
DRC_RUNS="seed14=build/signoff/drc-wpe_w128-seed14 ... seed21=build/signoff/drc-wpe_w128-seed21"``
placed the four draws of ``wpe_w128`` after r34's seven, in the order in
which they were started. The table below is its output, with the figures of
each run's report.

======  =======  ===  ===============  ==============  =================  ==========  =============  ===============
Draw    Windows  New  New, logic band  Covered so far  Logic band so far  Violations  Stock markers  Time (s), cores
======  =======  ===  ===============  ==============  =================  ==========  =============  ===============
r34     420      198  178              198             178                -           not repeated   not repeated
seed14  60       6    5                204             183                0           92,251         1,147, 2
seed22  60       5    4                209             187                0           93,708         1,172, 2
seed36  60       4    3                213             190                0           93,319         1,198, 2
seed21  60       5    2                218             192                0           92,808         630, 4
======  =======  ===  ===============  ==============  =================  ==========  =============  ===============

The draws shared the machine with other work, so their times are longer
than r28's and r34's at the same number of cores.

The report of each draw reads as that of ``wpe``'s seed 17, with its own macro
and count of markers:

.. code-block:: text

   pass deck: ran 258 rules; markers in .../drc-wpe-seed17/drc/violations.txt
   note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   note: the deck ran on 60 of the die's 300 windows; --seed draws others
   note: 92743 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: drc_violations=0 drc_stock_markers=92743

4 Windows left undrawn
======================

Every window of both logic bands has now been drawn and passed. The maps
below come from the same commands, with row 11 at the top and column 0 at
the left (``#`` drawn and ``.`` not drawn in the logic band, ``M`` drawn
and ``-`` not drawn over the macros).

.. code-block:: text

   wpe                              wpe_w128
   11  #########################    #########################
   10  #########################    #########################
    9  #########################    #########################
    8  #########################    ------#############--M---
    7  #########################    ---MMM#############M---M-
    6  #########################    ------#############------
    5  #########################    ------#############--MM--
    4  --MMMMMMMMM--MMMMMMMMMMM-    -----M#############------
    3  --M---M-MM-----M--MM-----    --M---#############M-----
    2  --M--MMM------M-M--M--M--    --M--M#############-MM---
    1  ----MM--M------M---------    --MM-M#############MMMM--
    0  M------MM-------M--------    ----MM#############-M-M--

The windows that stay undrawn all lie over the SRAM macros, and the ``-``
marks of the maps are exactly those windows: 82 of ``wpe``'s 125 and 82
of ``wpe_w128``'s 108. The script lists them by column and row as well.
The macros are black boxes in the GDS, taken as their LEF pins, so these
windows hold only the macros' pins, the power grid and the routing over
them, and never the macros' own layout. The draw weights windows by their
signal wire (the design review, E5), and a further seed adds none to five
of them (section 2), so they were not sought. The windows over the macros
that were drawn, 43 of ``wpe`` and 26 of ``wpe_w128``, passed.

5 Telling the macros from the logic band
========================================

``scripts/drc_windows.py`` takes the LEF of the block's SRAM macro
(``DRC_MACROS``, by default the kit's LEF of ``SRAM_MACRO``) and counts a
window over the macros when the macro instances of the DEF cover a quarter
of its area or more. A window at the band's edge that holds the gap
between two macros is still 0.28 covered or more (row 4 of ``wpe_g3``),
while the tops of ``wpe_w128``'s macros, which reach 1.11 um into row 9,
cover at most 0.11 of a window there. The rule gives
``wpe``'s 125 windows, ``wpe_w128``'s 108, and ``wpe_g3``'s 186 (rows 0
to 4 and columns 26 to 29, as r25 and r28 describe them). ``DRC_BEFORE``
names the CSV of earlier draws, whose windows must lie on the die's grid,
and ``DRC_STOPPED=1`` places stopped runs, which write no report, with the
script's own rule. Window placement is unchanged. Each new input fails
when it is wrong:

.. code-block:: text

   $ make TOP=wpe drc_windows DRC_STOPPED=1 DRC_RUNS="seed15=build/signoff/drc-wpe-seed15"
   drc_windows: FAIL  build/signoff/drc-wpe-seed15 holds a report, so its run was not stopped
   $ make TOP=wpe drc_windows DRC_MACROS=.../fakeram_256x128.lef DRC_RUNS="seed15=..."
   drc_windows: FAIL  build/wpe/final.def places no fakeram_256x128
   $ python3 scripts/drc_windows.py --before r28=bad.csv build/wpe/final.def seed15=...
   drc_windows: FAIL  cannot read bad.csv: 'row'
   $ python3 scripts/drc_windows.py --before g3=grid.csv build/wpe/final.def seed15=...
   drc_windows: FAIL  grid.csv names a window outside the 25 x 12 grid

6 Not checked
=============

The deck has not run on the windows over the macros listed in section 4,
82 of ``wpe`` and 82 of ``wpe_w128``. The earlier draws' windows come
from stopped runs on the same layouts, which reproduced r28's and r34's
tables exactly, not from those records' own folders. The GDS written
without timestamps was not compared with the released one here. ``wpe_g3`` was not drawn
again, since r28 left none of its logic band undrawn.
