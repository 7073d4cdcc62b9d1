=====================================
r01 Trial synthesis at G = 1, 2 and 3
=====================================

The full RTL of commit 85d12d8 was synthesized at 680 ps with the SS
libraries of all three threshold flavours, once for each value of
``LANE_GROUPS``. The runs used ``tools/synth.tcl`` unchanged except for the
parameter. Slack is the synthesis tool's figure with ideal clocks and
fan-out wires, before any repair.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - G
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - SRAMs
     - Cycles per region-reference
     - WNS (ps)
   * - 1
     - 32,681
     - 7,524
     - 9,070
     - 6
     - 384
     - -171
   * - 2
     - 55,116
     - 11,402
     - 16,331
     - 12
     - 192
     - -209
   * - 3
     - 76,721
     - 15,280
     - 23,585
     - 18
     - 128
     - -262

Each lane group adds about 21,600 cells, close to the plan's estimate of
23,000. The fit unit came out at about 10,700 cells against 14,000, and the
port, step, buffer manager, record and register file together at about
1,500 against 9,500, so the whole block at G = 2 is 22% under the plan's
71,000.

By count alone G = 3 lies nearest to 71,000. It was not taken. G = 3 needs
eighteen SRAMs where the requirements fix twelve, and the SRAM row of the
floorplan no longer fits the south edge of a 2.2:1 outline (18 x 16.72 um of
macros against a core about 287 um wide). G = 1 misses the throughput
(384 cycles against 200). ``LANE_GROUPS`` therefore stays at 2, which gives
192 cycles per region-reference, twelve SRAMs and 55,116 cells. No logic was
added to approach the estimate.
