===================================================
r28 DRC draws and IR placements on the 3.0 layouts
===================================================

Release 3.0 had one DRC draw on ``wpe``'s layout, the sign-off run of run
record r24, and the six extra draws of run record r25 on ``wpe_g3`` left
sixteen windows of its logic band unchecked. Both layouts were rebuilt
from commit 166c21f with ``make TOP=wpe gds route`` and ``make TOP=wpe_g3
gds route`` at 8 threads, and gave the released routed DEFs 33b00fa3
(``wpe``) and cc083e2b (``wpe_g3``), SHA-256. Every draw below ran on those
layouts with ``-j 4``, two at a time, and every one passed with no
violation. The rules that stock blocks break too (18 rules, as the
sign-off's note lists them) are not judged, and their markers are given
for completeness.

1 DRC draws on wpe
==================

The build held no sign-off run, so the draw without a seed ran first, as
``signoff run signoff/wpe.toml --only drc -j 4 --out
build/signoff/drc-wpe-full``. Seeds 1 to 12 followed, as in run record r20,
each as ``signoff run signoff/wpe.toml --only drc --seed N -j 4 --out
build/signoff/drc-wpe-seedN``. The drc check reads the GDS and the DEF
that ``signoff/wpe.toml`` names and needs no other check run before it.

``make TOP=wpe drc_windows DRC_RUNS="full=build/signoff/drc-wpe-full
seed1=build/signoff/drc-wpe-seed1 ... seed12=build/signoff/drc-wpe-seed12"``
placed each draw's windows on the die's grid of 25 x 12 windows of 9.772 x
9.450 um. The table below gives its counts with the figures of each run's
report.

======  =======  ===  ==============  ==========  =============  ========
Draw    Windows  New  Covered so far  Violations  Stock markers  Time (s)
======  =======  ===  ==============  ==========  =============  ========
full    60       60   60              0           90,372         770
seed1   60       41   101             0           94,718         822
seed2   60       27   128             0           94,330         687
seed3   60       23   151             0           94,437         650
seed4   60       12   163             0           93,204         685
seed5   60       7    170             0           94,441         754
seed6   60       11   181             0           94,593         883
seed7   60       5    186             0           91,249         738
seed8   60       3    189             0           91,662         707
seed9   60       8    197             0           90,289         775
seed10  60       5    202             0           88,398         659
seed11  60       3    205             0           91,988         599
seed12  60       4    209             0           91,550         670
======  =======  ===  ==============  ==========  =============  ========

The thirteen draws covered 209 of the 300 windows, as release 2.0's did on
its own layout (r20). Of the 91 windows that no draw picked, 87 lie in the
SRAM band (rows 0 to 4), where the macros are black boxes taken as their
LEF pins. Four lie in the logic band: (0,11), (5,6), (19,8) and (19,9).
The deck did not check those 91 windows.

2 Finding a draw's windows before its deck runs
===============================================

A draw first exports the layout, then writes one clipped GDS for each of
its windows (``drc/windowN.gds``), and only after the last of them starts
the deck on the first. On ``wpe``'s seed 1 the 60 files were written
between 66 and 85 s after the start, and the deck's first window log
appeared when the last file closed. A run stopped at that moment therefore
holds its whole draw. Its window files were placed by the rule of
``scripts/drc_windows.py`` (its own functions, called on the folder, since
a stopped run writes no ``report.json``), and the folder was then removed.
Such a run took 123 to 162 s on ``wpe_g3``, against about 1,000 s for a
whole draw, and was stopped as its deck started.

The method was first tried on the draws of run record r25. Stopped runs of
``signoff run signoff/wpe_g3.toml --only drc -j 4`` without a seed and with
seeds 1 to 6 gave r25's table exactly (84, 53, 39, 31, 23, 17 and 7 new
windows, 254 in all) and the same sixteen logic-band windows undrawn, so
the draw of a seed is fixed by the seed and the layout. Every seed drawn
in full later (section 3) drew exactly the windows of its stopped run.

3 DRC draws on wpe_g3
=====================

Seeds 7 to 15 were first run only to their window files. The table below
gives, for each, the windows that it would add to r25's 254 on its own and
which of the sixteen it holds.

====  ===========  ==============================================================
Seed  New to r25   Logic-band windows of r25's sixteen
====  ===========  ==============================================================
7     3            (12,11), (15,7)
8     10           (0,12), (10,6), (19,8), (20,7), (23,9)
9     12           (1,5), (10,6), (18,13), (20,7), (21,9), (23,7)
10    8            (0,12), (0,13), (1,5), (12,11), (20,13)
11    5            (18,13), (20,7)
12    12           (9,13), (10,6), (16,7), (18,13), (19,8), (20,7), (22,13), (23,7)
13    6            (9,13), (16,7), (18,13)
14    7            (1,5), (10,6), (21,9), (23,9)
15    6            (10,6), (15,7), (20,7), (21,9), (23,7)
====  ===========  ==============================================================

Window (15,7) lies only in seeds 7 and 15, (0,13) and (20,13) only in seed
10, and (22,13) only in seed 12. Seeds 7, 10 and 12 leave (21,9) and
(23,9), which seed 14 holds together. Those four seeds were drawn in full,
as ``signoff run signoff/wpe_g3.toml --only drc --seed N -j 4 --out
build/signoff/drc-g3-seedN``, and ``make TOP=wpe_g3 drc_windows
DRC_RUNS="seed7=build/signoff/drc-g3-seed7 ... seed14=build/signoff/drc-g3-seed14"``
placed their windows. The table below counts them after r25's seven draws.

======  =======  ===  ==============  =============  ==========  =============  ========
Draw    Windows  New  Covered so far  Of the 16      Violations  Stock markers  Time (s)
======  =======  ===  ==============  =============  ==========  =============  ========
r25     588      254  254             0              0           not repeated   not repeated
seed7   84       3    257             2              0           136,734        1,194
seed10  84       7    264             4              0           126,965        1,018
seed12  84       12   276             8              0           128,469        1,014
seed14  84       5    281             2              0           132,295        1,023
======  =======  ===  ==============  =============  ==========  =============  ========

All sixteen logic-band windows are now drawn and passed. 281 of the 420
windows have been checked. The 139 that were not all lie over the SRAMs,
in rows 0 to 4 under the south row and in columns 26 to 29 over group 2's
columns. The windows of r25's seven draws were taken from the stopped runs
of section 2, since the folders of r25's runs were not kept.

4 IR drop with the mesh moved on wpe
====================================

``make TOP=wpe ir_placements`` ran the sign-off's power and IR checks of
``signoff/wpe.toml`` (680 ps) on ``wpe``'s 3.0 layout with the top's M9
rows moved by 5.8, 25 and 30.8 um within their 50 um period, one move
after another in copies of the checkout. Each run was given ``-j 4``, and
the three took 1,464 s. Every run passed, at 77.08 mW on the workload
run. The table below gives the worst drop of each rail, with r24's
sign-off figures for the rows as placed.

============== ======================== ========================
Rows moved by  VDD                      VSS
============== ======================== ========================
0 (r24)        1.30%                    0.54%
5.8 um         1.06%, 7.43 mV           0.70%, 4.92 mV
25 um          0.62%, 4.34 mV           1.24%, 8.70 mV
30.8 um        0.69%, 4.80 mV           1.00%, 6.98 mV
============== ======================== ========================

The worst drop is 1.30% on VDD with the rows as signed off, and 1.24% on
VSS with the rows moved by 25 um, within the 3% limit that the runs judged
and within the block's 2% share, which ``--only power,ir`` does not judge.
Release 2.0's layout gave 1.24% on VDD as signed off and 1.23% on VSS at
25 um (r24). The worst places are clock buffers near the north edge, the
clock's root buffer at the west edge and two SRAMs of the south row.
Some lines of the reports:

.. code-block:: text

   5.8 um:  pass drop/VDD: 1.0614 % (at most 3), 7.43 mV at clkbuf_leaf_1__012186_ (66.582, 102.33)
   25 um:   pass drop/VSS: 1.2424 % (at most 3), 8.7 mV at clkbuf_leaf_1__012190_ (68.526, 102.6)
   30.8 um: pass drop/VDD: 0.68529 % (at most 3), 4.8 mV at group[0].u_lane_group.sram[3].u_sram.u_macro (72.134, 23.328)

5 Not checked
=============

The deck has not run on the 91 windows of ``wpe`` and the 139 of
``wpe_g3`` listed above. The four logic-band windows of ``wpe`` were not
sought by further seeds. The SRAM power in the IR runs is the sign-off's
estimate from Liberty and the macro power of the configuration.
