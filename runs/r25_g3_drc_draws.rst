==============================
r25 DRC draws on wpe_g3
==============================

The sign-off's DRC runs the kit's deck on a draw of the die's windows. The
die of ``wpe_g3`` is cut into 30 x 14 = 420 windows of 9.727 x 9.643 um, and
each draw takes 84 of them. The sign-off run of run record r24 drew the
first set, and six more draws ran on the same routed DEF, three at a time,
as ``signoff run signoff/wpe_g3.toml --only drc --seed N -j 4 --out
build/signoff/drc-g3-seedN`` for N = 1 to 6. Every draw passed with no
violation outside the rules that stock blocks break too.

``make TOP=wpe_g3 drc_windows`` placed each draw's window files on the
grid. The table below gives the windows that each draw added.

=====  =======  ===  ==============  ==========
Draw   Windows  New  Covered so far  Violations
=====  =======  ===  ==============  ==========
full   84       84   84              0
seed1  84       53   137             0
seed2  84       39   176             0
seed3  84       31   207             0
seed4  84       23   230             0
seed5  84       17   247             0
seed6  84       7    254             0
=====  =======  ===  ==============  ==========

254 of the 420 windows were drawn. Of the 166 that were not, 150 lie over
the SRAMs (rows 0 to 4 under the south row, and columns 26 to 29 over group
2's columns), where the windows hold mostly the macros' abstracts and the
grid. The 16 in the logic band were never drawn: (0,12), (0,13), (1,5),
(9,13), (10,6), (12,11), (15,7), (16,7), (18,13), (19,8), (20,7), (20,13),
(21,9), (22,13), (23,7) and (23,9).

The window placement of ``scripts/drc_windows.py`` first failed on seed 2's
window 80, which lies over group 2's pin channel: there a few layers hold
only the channel's or one tap cell's shapes, so the layers' boxes had no
common overlap. Where they have none, the script now keeps the boxes that
hold the median of all centres (at least three), and the window falls on
tile (27,10). Windows whose boxes overlap are placed as before, so earlier
tables are unchanged.
