==========================================
r13 DRC draws on the release 1.1 layout
==========================================

The sign-off's DRC runs the kit's deck on 60 of the die's 300 windows.
Release 1.0 left 138 windows unchecked after five draws (r08). On the
layout of release 1.1 (commit d95068a, routed DEF 7a5bf25f) the ``drc``
check was run again with seeds 1 to 12, each with its own folder
(``signoff run signoff/wpe.toml --only drc --seed N -j 4 --out
build/signoff/drc-seedN``, three at a time). Every draw passed with no
violation. The 17 rules that stock blocks break too are not judged, and
their markers are listed for completeness.

The output of a draw names no window: it holds one clipped GDS for each
(``drc/windowN.gds``). ``make drc_windows`` (``scripts/drc_windows.py``)
places each on the die's grid of 25 x 12 windows of 9.772 x 9.450 um by
the overlap of its layers' extents, and checks that every draw gives 60
distinct windows. ``runs/signoff/r13_drc_windows.csv`` lists the windows
of each draw by column and row from the south-west corner.

.. list-table:: DRC draws on the layout of release 1.1 (routed DEF 7a5bf25f)
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered so far
     - Violations
     - Stock markers, not judged
     - Time (s)
   * - Sign-off run r12 (no seed)
     - 60
     - 60
     - 60
     - 0
     - 89,437
     - 748
   * - Seed 1
     - 60
     - 42
     - 102
     - 0
     - 93,338
     - 540
   * - Seed 2
     - 60
     - 25
     - 127
     - 0
     - 93,777
     - 544
   * - Seed 3
     - 60
     - 24
     - 151
     - 0
     - 94,537
     - 542
   * - Seed 4
     - 60
     - 11
     - 162
     - 0
     - 92,671
     - 575
   * - Seed 5
     - 60
     - 7
     - 169
     - 0
     - 93,844
     - 579
   * - Seed 6
     - 60
     - 9
     - 178
     - 0
     - 93,422
     - 584
   * - Seed 7
     - 60
     - 6
     - 184
     - 0
     - 89,903
     - 563
   * - Seed 8
     - 60
     - 5
     - 189
     - 0
     - 90,159
     - 568
   * - Seed 9
     - 60
     - 9
     - 198
     - 0
     - 89,234
     - 551
   * - Seed 10
     - 60
     - 7
     - 205
     - 0
     - 87,127
     - 738
   * - Seed 11
     - 60
     - 2
     - 207
     - 0
     - 92,886
     - 778
   * - Seed 12
     - 60
     - 4
     - 211
     - 0
     - 90,850
     - 761

The thirteen draws covered 211 of the 300 windows. The draws fall mostly
on the standard cells: of the 175 windows of rows 5 to 11 (above 47 um)
171 were drawn, and of the 125 windows of rows 0 to 4, which hold the SRAM
row along the south edge, 40. The last six draws added 2 to 9 windows
each, so covering the rest by more draws would take far more than the
time of a session; the draws were stopped after seed 12. The 89 windows
not checked are 85 in rows 0 to 4, where the macros have no layout of
their own (the deck sees their LEF pins and the grid over them), and
(5,6), (19,8), (19,9) and (0,11) among the cells.

Not part of this record: what the deck would find in the 89 windows.
