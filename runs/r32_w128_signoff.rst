==========================================
r32 Release 4.0: wpe_w128 signed off
==========================================

The layout of ``wpe_w128`` (macro plan B, netlist synthesized at 625 ps,
routed DEF 25463fb8, SHA-256, from commit 0d19a06 and unchanged through
a98892f, whose bench carries the tag patch) was signed off by ``signoff run
signoff/wpe_w128.toml -j 8 --record``. It ended in SIGNOFF PASS with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record), and its figures were committed in a2a14bd. An earlier run
of the same layout with the ten-run bench failed only the mutants (25 of 30
in the whole draw, 83.3% against 85%) and the record, which had no row yet;
the tag patch of run record r30 answered the first.

``wpe`` and ``wpe_g3`` keep release 3.0's layouts, whose synthesized
netlists and routed DEFs (33b00fa3, cc083e2b) the new commit rebuilds byte
for byte. Their benches changed (the tag patch, two runs and the port
check), so ``signoff run CONFIG --only lock,design,bench,coverage,mutants,gatesim
-j 6 --record`` renewed those checks under ``wpe_1g6``, ``wpe`` and
``wpe_g3``. Each passed all six.

1 Sign-off figures
==================

The table below gives the sign-off's figures of ``wpe_w128`` beside those of
``wpe`` at 680 ps at release 3.0 (r24), whose layout is unchanged.

=============================== ====================== ==============================
Figure                          ``wpe_w128``           ``wpe`` at 680 ps
=============================== ====================== ==============================
Setup at SS                     +11.4 ps               +66.4 ps
Hold at FF                      +8.4 ps                +8.5 ps
Power at TT, workload           68.36 mW               77.08 mW
IR drop, VDD / VSS              1.19, 1.00%            1.30, 0.54%
Port-register skew, SS          7.9 ps                 9.7 ps
Synthesized cells               55,813                 55,458
Cell area                       9,450 um2              9,436 um2
Cycles per RR                   192                    192
Lines, branches covered         100, 98.9%             100, 98.9%
Mutants caught, all and control 86.7, 90.0%            93.3, 95.0% (r32, twelve runs)
DRC violations (sign-off draw)  0                      0
=============================== ====================== ==============================

``wpe_w128`` is laid out at 680 ps, where the flow's repair stops once the
period is met, while ``wpe`` is laid out at 625 ps for both its grades, so
its setup at 680 ps keeps the 1.6 GHz grade's margin. The worst setup path
of ``wpe_w128`` runs inside a candidate row (``negate_h`` to a vertical
total), and the worst hold at FF from ``hwdata[10]`` into the flash
threshold register. Some lines of the run (``runs/signoff/r32_summary_w128.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 498 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wpe_w128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals passed as follows: 192 cycles per RR (at most 200), 68.356 mW (at
most 72), 27,703 um2 of die (at most 27,704) and 1.19% of IR drop (at most
2).

The renewed function checks of the other configurations gave the scores
below, from ``mutants/mutants.csv`` of each run.

=============== ====================== ==================== ===============
Configuration   Whole draw             Control draw         Survivors
=============== ====================== ==================== ===============
``wpe_1g6``     28 of 30, 93.3%        19 of 20, 95.0%      2, 20; 94
``wpe``         28 of 30, 93.3%        19 of 20, 95.0%      2, 20; 94
``wpe_g3``      27 of 30, 90.0%        19 of 20, 95.0%      2, 20, 21; 101
``wpe_w128``    26 of 30, 86.7%        18 of 20, 90.0%      1, 19, 20, 30; 100, 110
=============== ====================== ==================== ===============

2 Own checks
============

Every own check of ``wpe_w128`` passed on this layout (``make TOP=wpe_w128
targets feed_points north_pins check_floorplan check_route throughput
equivalence xcheck scansim kit_model_bench``): SLVT 6.10% of cells,
starting utilisation 63.31%, port registers within 7.5 ps of the mean
arrival at SS, 468 north pins at doc/north_pins.rst's places, the feed
points equal to ``signoff/wpe.feed.toml``, every check of the floorplan and
the routed layout, 192.000 cycles per RR, the routed netlist equal to the
RTL (17 s), outputs known after reset in the four-state run, eight chains
shifting (1,614 to 1,615 flops and 163 on ``hclk``), and the bench with the
kit's model of the wide macro. The views read back in a top of two
instances (``make TOP=wpe_w128 check_views``: PASS, SS minimum period
668.6 ps), and ``make TOP=wpe_w128 lef_pins`` found all 577 pins equal to
``wpe``'s view with the supplies compared on M9. Compared whole, VDD and
VSS differ, since ``wpe``'s M8 straps reach the east and west edges at 28
places and ``wpe_w128``'s at 8; the comparison on M9 failed on a copy of the
view with one M9 rectangle moved by 0.1 um.

3 Reports
=========

``make TOP=wpe_w128 critical_paths`` with the sign-off's SS parasitics
gives the stall-enable and weight-broadcast sets below
(``runs/signoff/r32_reports_w128.txt``).

.. code-block:: text

   stall enable, step copies to clock gates     worst slack   154.0 ps   endpoints    50   failing 0
   stall enable, step copies to their own terms worst slack   295.2 ps   endpoints    24   failing 0
   weight broadcast, table to group registers   worst slack   306.4 ps   endpoints    48   failing 0
   weight broadcast, group registers to rows    worst slack   319.7 ps   endpoints    56   failing 0
   weight copies into the multipliers           worst slack    48.4 ps   endpoints   352   failing 0

The first set has six endpoints fewer than ``wpe``'s 56, because the six
wide macros have six clock gates where the twelve narrow ones had twelve.

``make TOP=wpe_w128 port_margins`` on the sign-off extraction gives the
pixel inputs +84.2 ps of setup at SS and +16.2 ps of hold at FF, and the
AHB inputs +609.8 and +8.5 ps. ``make TOP=wpe_w128 sram_clock`` gives the
macros' clock insertion at SS as 251.0 to 258.7 ps, hold at their pins of
+94.1 ps at SS and +20.6 ps at FF, and, from their clock pins into the 128
read registers of each group, the relation of design review W3, hold of
+181.2 ps at SS and +177.4 ps at FF with setup of +187.9 ps at SS. The
macro's clock-to-output takes the new word well past the edge at which the
read register takes the high half.

``make TOP=wpe_w128 repair_buffers`` counts 2,786 repair buffers (4.6% of
the 59,916 placed cells, 217.2 um2), 1,343 of them for hold: 491 at D pins
fed by input ports and 440 at the SRAM pins, whose 715 buffers in all
serve 6 macros of 128 data pins each.

``make TOP=wpe_w128 ir_placements`` ran the sign-off's power and IR checks
with the top's Pad-layer rows moved within their 50 um period, in copies of
the checkout whose ``signoff/wpe.feed.toml`` (the feed file of
``wpe_w128``'s configuration) took the moved points. Every run passed; the
drops are listed below, beside the signed-off figures.

================ ============== ==============
Rows moved by    VDD            VSS
================ ============== ==============
0 (sign-off)     1.19%          1.00%
5.8 um           0.97%          1.20%
25 um            0.99%          1.27%
30.8 um          1.22%          1.04%
================ ============== ==============

The script wrote the moved points into ``signoff/TOP.feed.toml`` before,
which ``wpe_w128``'s configuration does not read, so it now takes the feed
file that the block's configuration names (commit 78c5cf7).

4 Beside wpe at 680 ps
======================

The power of both blocks by class (``make power_breakdown
POWER_RUNS="RELEASE/build/signoff/wpe build/signoff/wpe_w128"``, where
RELEASE is the clean clone of run record r33, whose ``wpe`` run at 680 ps
read the layout 33b00fa3) is given below, from
``runs/signoff/r32_power_breakdown.txt``.

====================================  ===========  ============  ==================
Class                                 ``wpe`` mW   ``wpe_w128``  Instances
====================================  ===========  ============  ==================
SRAM macros                           16.6         8.4           12, 6
Registers                             24.0         24.0          11,478, 11,554
Clock tree buffers and clock gates    10.4         10.2          471, 477
Other logic                           11.3         11.1          47,365, 47,645
Repair buffers                        0.4          0.3           310, 234
Added to the macros (power.macro_mw)  14.4         14.4
power_mw                              77.1         68.4
Energy over the workload run          524.73 nJ    465.32 nJ
====================================  ===========  ============  ==================

The SRAM class falls by half, 8.2 mW, as the plan derived: six macros take
one access per two rows, so they see half the clock edges, and they leak
half as much; the kit's view gives each edge the same energy at either
width. The registers gain 76 flops (128 staging flops less the control
registers of six macros) at the same power, because the staging registers
load once per two rows. The clock tree and clock gates lose 0.2 mW, with
six SRAM clock gates fewer, and the other logic 0.2 mW; neither shift was
traced further. The 14.4 mW that the limits add for the
macros is the same for both, 1.2 mW for each of twelve and 2.4 mW for each
of six. In all ``wpe_w128`` takes 8.7 mW less on the same workload.

The stall-enable and weight-broadcast sets of ``wpe`` at 680 ps, from
``scripts/critical_paths.tcl`` with ``CLK_PERIOD_PS=680`` on the same
extraction, are given below beside ``wpe_w128``'s.

============================================ ============== ==============
Set                                          ``wpe``        ``wpe_w128``
============================================ ============== ==============
Step copies to clock gates                   +180.1, 56     +154.0, 50
Step copies to their own terms               +261.8, 24     +295.2, 24
Weight broadcast, table to group registers   +348.6, 48     +306.4, 48
Weight broadcast, group registers to rows    +327.5, 56     +319.7, 56
Weight copies into the multipliers           +102.3, 352    +48.4, 352
============================================ ============== ==============

Each set is positive. ``wpe_w128`` keeps less margin in most sets because
it was laid out at 680 ps, where repair stops once the period is met,
while ``wpe`` was laid out at 625 ps.
