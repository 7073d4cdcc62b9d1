==========================================
r17 DRC draws on the layout of release 1.2
==========================================

The sign-off's DRC runs the kit's deck on 60 of the die's 300 windows,
drawn at random and weighted by their signal wire. On the ECO's layout of
release 1.2 (commit 3300591, routed DEF 8b36eacb) the ``drc`` check was run
with seeds 1 to 12 besides the sign-off run, three at a time, each with its
own folder (``signoff run signoff/wpe_eco.toml --only drc --seed N -j 4
--out build/signoff/eco-drc-seedN``), which is the most that the plan
allows (review case E5). Every draw passed with no violation. The rules
that stock blocks break too are not judged, and their markers are listed
for completeness.

``make drc_windows DRC_LAYOUT=build/eco/final.def
DRC_NETS=build/eco/changed_nets.txt DRC_RUNS="full=... s1=... ..."`` places
each draw's windows on the die's grid of 25 x 12 windows of 9.772 x 9.450
um and lists the windows that the wiring of the 25 rerouted nets crosses,
with the draws that picked each. ``runs/signoff/r17_drc_windows.csv`` lists
the windows of each draw by column and row from the south-west corner.

.. list-table:: DRC draws on the layout of release 1.2 (routed DEF 8b36eacb)
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered so far
     - Violations
     - Stock markers, not judged
     - Time (s)
   * - Sign-off run r16 (no seed)
     - 60
     - 60
     - 60
     - 0
     - 89,805
     - in the 896 s run
   * - Seed 1
     - 60
     - 42
     - 102
     - 0
     - 94,520
     - 585
   * - Seed 2
     - 60
     - 25
     - 127
     - 0
     - 94,235
     - 584
   * - Seed 3
     - 60
     - 23
     - 150
     - 0
     - 94,821
     - 588
   * - Seed 4
     - 60
     - 11
     - 161
     - 0
     - 92,295
     - 554
   * - Seed 5
     - 60
     - 7
     - 168
     - 0
     - 94,164
     - 566
   * - Seed 6
     - 60
     - 10
     - 178
     - 0
     - 92,868
     - 570
   * - Seed 7
     - 60
     - 6
     - 184
     - 0
     - 90,481
     - 575
   * - Seed 8
     - 60
     - 5
     - 189
     - 0
     - 90,490
     - 580
   * - Seed 9
     - 60
     - 9
     - 198
     - 0
     - 89,497
     - 567
   * - Seed 10
     - 60
     - 6
     - 204
     - 0
     - 88,125
     - 544
   * - Seed 11
     - 60
     - 3
     - 207
     - 0
     - 92,140
     - 569
   * - Seed 12
     - 60
     - 3
     - 210
     - 0
     - 91,050
     - 555

The thirteen draws covered 210 of the 300 windows; 90 were not drawn, 86
of them in the rows of the SRAM band along the south edge (rows 0 to 4), as
for release 1.1 (r13). The wiring of the 25 rerouted nets crosses 37 windows. 35 of
them were drawn, by one to seven draws each, and two were not, so the ECO's
wiring in them is unchecked by the deck:

.. list-table:: Windows with rerouted nets that no draw picked
   :header-rows: 1

   * - Window (column, row)
     - Place (um)
     - Rerouted nets in it
   * - (0, 11)
     - x 0 to 9.8, y 103.9 to 113.4
     - ``net1937`` (``hresetn`` behind its input buffer, from its pin)
   * - (5, 6)
     - x 48.9 to 58.6, y 56.7 to 66.2
     - ``u_ahb_regs.u_error_hold.held_n`` and ``_011118_``

The router's own rule check of the whole spliced DEF (``make eco``) found
no violation there or elsewhere, and the sign-off routing check passed on
the whole layout, so those windows miss only the kit's deck. The register
file's lowest rows, where the spare groups g00 and g01 stand, were drawn
(window (0,5) by four draws and (0,6) by five).
