==========================================
r20 DRC draws on the layout of release 2.0
==========================================

The sign-off's DRC runs the kit's deck on 60 of the die's 300 windows,
drawn at random and weighted by their signal wire. On the layout of
release 2.0 (commit 1c99f6d, routed DEF 6f2414c9) the ``drc`` check was
run with seeds 1 to 12 besides the sign-off run, three at a time, each with
its own folder (``signoff run signoff/wpe_1g6.toml --only drc --seed N -j 4
--out build/signoff/drc-seedN``). Every draw passed with no violation. The
rules that stock blocks break too are not judged, and their markers are
listed for completeness. The sign-off run at 680 ps drew the same windows
as the one at 625 ps, so it is not listed apart.

``make drc_windows DRC_RUNS="full=build/signoff/wpe_1g6 seed1=... ..."``
places each draw's windows on the die's grid of 25 x 12 windows of 9.772 x
9.450 um. ``runs/signoff/r20_drc_windows.csv`` lists the windows of each
draw by column and row from the south-west corner.

.. list-table:: DRC draws on the layout of release 2.0 (routed DEF 6f2414c9)
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered so far
     - Violations
     - Stock markers, not judged
     - Time (s)
   * - Sign-off run r19 (no seed)
     - 60
     - 60
     - 60
     - 0
     - 89,840
     - in the 960 s run
   * - Seed 1
     - 60
     - 43
     - 103
     - 0
     - 95,039
     - 847
   * - Seed 2
     - 60
     - 23
     - 126
     - 0
     - 94,716
     - 845
   * - Seed 3
     - 60
     - 24
     - 150
     - 0
     - 94,659
     - 842
   * - Seed 4
     - 60
     - 12
     - 162
     - 0
     - 93,997
     - 686
   * - Seed 5
     - 60
     - 8
     - 170
     - 0
     - 95,764
     - 690
   * - Seed 6
     - 60
     - 9
     - 179
     - 0
     - 94,996
     - 691
   * - Seed 7
     - 60
     - 4
     - 183
     - 0
     - 91,625
     - 644
   * - Seed 8
     - 60
     - 4
     - 187
     - 0
     - 92,323
     - 653
   * - Seed 9
     - 60
     - 9
     - 196
     - 0
     - 90,001
     - 612
   * - Seed 10
     - 60
     - 7
     - 203
     - 0
     - 90,224
     - 606
   * - Seed 11
     - 60
     - 2
     - 205
     - 0
     - 92,632
     - 618
   * - Seed 12
     - 60
     - 4
     - 209
     - 0
     - 92,419
     - 604

The thirteen draws covered 209 of the 300 windows. Of the 91 windows that
no draw picked, 87 lie in the five rows of the SRAM band (rows 0 to 4),
where the draw's weight by signal wire is low, and four in the logic band:
(0,11) and (19,8) under the north edge, (5,6) and (24,9). The deck did not
check those windows. The router's rule check and the sign-off routing
check cover the whole die.

The earlier releases were also checked beside the current lock, since the
lock gained the 1.6 GHz limits and the bench's ``error_reset`` run. In a
clean clone of each release commit (606c96f, 306beac, 538a871), ``signoff
run signoff/wpe.toml --only lock`` failed on the two files that the lock
gained or changed, ``signoff/wpe_1g6.limits.toml`` and ``tb/wpe_tb.sv``,
and ran nothing after it (``runs/signoff/r20_old_releases_lock.txt``). Each
release was built and signed off beside the lock of its own time (runs
r11, r14 and r18), and no other check of theirs was run again.
