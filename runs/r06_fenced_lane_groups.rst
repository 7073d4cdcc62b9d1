==========================================
r06 Lane groups fenced to their halves
==========================================

The plan places each lane group over its own half of the SRAM row, with its
statistics lanes and histograms in the middle band and its candidate rows
between those and its SRAMs. The placer of r02 did otherwise: both groups'
lanes and histograms sit in the west next to the stream pins and the fit's
merge, and both groups' candidate rows in the east, so group 0's read data
crosses about 90 um. This trial held each group to its half and compared
the result with the unchanged flow, both on the layout of commit 28ac67b
and with 8 threads.

The layout tool has no soft placement guide: every region is a hard fence.
Synthesis is flat, so only registers keep their group's name. Each fence
therefore took the group's registers, clock gates and SRAM logic, and every
gate that drives only that group, 18,600 cells a group, and the rest stayed
outside. Variant 1 gave each group its half of the core below a north band
of 21 um for the ports, fit, record and register file. Variant 2 added a
54 um column in the centre for the fit.

.. list-table:: Fenced against unfenced placement
   :header-rows: 1

   * - Figure
     - Unfenced
     - Variant 1
     - Variant 2
   * - Routed wire length (um)
     - 329,018
     - 456,640 (+39%)
     - 446,576 (+36%)
   * - First global-route overflow
     - 295 tracks on 197 edges
     - 944 on 787
     - 1,804 on 1,305
   * - Setup WNS at SS (ps)
     - +6.8
     - +10.5
     - +9.7
   * - Hold WNS at FF (ps)
     - +7.3
     - -3.9 (TNS -9.7)
     - -4.4 (TNS -8.1)
   * - clk skew at FF (ps)
     - 35.5
     - 100.7
     - 81.8
   * - Port-register skew, clk SS / FF (limit 34 ps)
     - 7.1 / 5.4
     - 35.0 / 41.9, fails
     - not run
   * - Group 0 read data to its rows, routed (um)
     - 5,636
     - 2,192
     - 2,321
   * - Histogram bins to the fit, routed (um)
     - 14,694
     - 73,566
     - 62,985
   * - Stream port to the groups, routed (um)
     - 19,325
     - 42,661
     - 44,768
   * - Standard-cell area (um2)
     - 9,678
     - 9,796
     - 9,733

The fences shortened group 0's read data by 3.4 mm, as intended, but the
wide buses into the shared fit (two 704-bit histograms and two sets of lane
sums) and the two copies of the 256-bit beat bus then cross the die, which
added about 120 mm of wire. The clock tree builder also balanced the fenced
layout poorly, so hold failed at FF and the port registers left the 34 ps
window. The unfenced run and variant 1 were repeated and gave the same figures.

The unfenced placement was kept. The specification's floorplan section now
describes the placement that the placer finds, with this run as its reason.
