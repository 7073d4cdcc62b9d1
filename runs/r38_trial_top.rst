==========================================
r38 Release 4.1: pin windows and trial top
==========================================

The hand-off views of the three blocks were built by ``make TOP=<top>
THREADS=4 handoff`` from the routed DEFs 33b00fa3 (``wpe``), cc083e2b
(``wpe_g3``) and 25463fb8 (``wpe_w128``), SHA-256, with the SPEF copies
taken from each block's extraction-only sign-off run with the date line
cleared. No view was committed yet, so ``make check_views`` read the
committed views from the hand-off folder and its manifest, which ``make
handoff`` writes there (``VIEWS_DIR=build/<top>/handoff``). The commands
below ran at commit febe1ec with the logs in the check folder of each
block.

.. code-block:: text

   make TOP=<top> THREADS=4 VIEWS_DIR=build/<top>/handoff check_views
   make TOP=wpe_w128 lef_pins LEF_REFERENCE=build/wpe/handoff/wpe.lef LEF_PIN_OPTIONS="--supply-layers M9"

The read-back and the trial top passed on all three blocks, and ``make
lef_pins`` found the 577 pins of ``wpe_w128`` equal to those of ``wpe``
with the supplies compared on M9. Each block took 69 to 95 s in all, of
which the trial top took 7 to 12 s and the read-back the rest.

1 Pin windows
=============

The abstract of release 4.0 blocks M1 to M8 over the whole die, so each
M4 and M5 pin lies inside an obstruction of its own layer (design review,
H3). The abstract step now cuts a window at each signal pin on the pin's
layer: the pin's depth and one routing pitch (0.048 um) beyond each side
across the layer's direction. The first trial top with the windows left
2,653 router violations, 1,872 of them Metal Spacing on M5 and 429 on M4,
all between a pin and the obstruction beside it. The obstruction counts as
wide metal, which asks 0.072 um of spacing, and the window leaves 0.048 um.
The opened obstructions now carry the layer's minimum width (0.024 um) as
their design-rule width. The block's route keeps its own spacing to each
pin, and the top's wire lies on the pin's track.

The router reached the pins even under the 4.0 abstract, with no violation.
The trial top therefore judges the top's wires against the obstructions
itself, and it found every piece of wire inside an instance on an
obstruction. The three abstracts of ``wpe`` compare as below.

=============================== ============== ============== ==============
Abstract of ``wpe``             Router         Top's pieces   Trial top
                                violations     on an          verdict
                                               obstruction
=============================== ============== ============== ==============
Release 4.0, whole-die          0              2,086 of 2,086 FAIL
Windows, drawn as metal         2,653          not reached    FAIL
Windows, minimum rule width     0              0 of 2,086     PASS
=============================== ============== ============== ==============

The read-back requires M1 to M8 covered over the die except exactly those
windows, slab by slab along x. Each block gave the line below.

.. code-block:: text

   check_views: lef_obstructions PASS 244.296 x 113.4 um, M1 to M8 blocked over the die except the pin windows (M1 0, M2 0, M3 0, M4 107, M5 468, M6 0, M7 0, M8 0)

2 Trial top
===========

``scripts/trial_top.tcl`` builds two instances side by side in an outline
of their size, feeds their M9 straps from Pad stripes at the heights of the
specification, section 9.5, routes every block pin to a top port on M2 to
M7 and times the top. The results are listed below.

=============================== =============== =============== ===============
Figure                          ``wpe``         ``wpe_g3``      ``wpe_w128``
=============================== =============== =============== ===============
Outline (um)                    518.40 x 123.12 613.44 x 144.72 518.40 x 123.12
Ports                           1,147           1,147           1,147
M9 straps, VDD and VSS          88, 89          106, 106        88, 89
V9 arrays                       708             864             708
Router violations               0               0               0
Pins joined, on nets            2,297, 1,147    2,297, 1,147    2,297, 1,147
Pieces on an obstruction        0 of 2,086      0 of 2,086      0 of 2,086
Power-grid check, VDD and VSS   PASS            PASS            PASS
Worst setup, models at SS       +35.3 ps        +67.5 ps        +87.6 ps
Worst hold, models at FF        +15.1 ps        +16.0 ps        +13.1 ps
=============================== =============== =============== ===============

Some lines of ``wpe``'s run:

.. code-block:: text

   trial_top: grid PASS 708 V9 arrays; VDD stripes at 19.20 and 69.20 um, 176 of 176 straps joined from each, 0 arrays of the other net; VSS stripes at 44.20 and 94.20 um, 178 of 178 straps joined from each, 0 arrays of the other net
   trial_top: power_grid_VDD PASS VDD: every shape joined to the Pad stripes, wpe_0/VDD and wpe_1/VDD reached
   trial_top: route PASS 1147 signal nets routed on M2 to M7, 0 violations
   trial_top: pins PASS 2297 pins on 1147 nets, each net's pins joined by its own wires
   trial_top: obstructions PASS 2086 wire and via pieces of the top inside the instances, 0 of them on an obstruction
   trial_top: annotation_func PASS flat func: the SPEFs of both instances and the top's wires annotate every loaded net, 1796 drivers without a load left out
   trial_top: PASS in 7 s

The first trial top shared one port of each clock between both instances,
and hold at FF read -45.3 ps on ``wpe``'s pixel inputs, the clock reaching
the east instance through the whole top. With clock ports of each
instance's own, the east instance's west pins still all went to the south
edge, and the wire from there to ``wpe_g3_1``'s ``hclk`` pin near its north
corner took 32.7 ps at FF: hold on ``wpe_g3``'s scan chain 7 read -19.1 ps.
The channel's pins now go to the nearer of the south and north edges. Hold
at FF on scan chain 7 then read +15.2 ps (``wpe``) and +19.1 ps
(``wpe_g3``), against +14.8 and +18.7 ps in the read-back without top
wires.

3 Models against the flat netlists
==================================

Each mode was timed with the models at SS and FF, and flat at SS with each
instance's netlist and SPEF under its instance and the top's own wires. The
flat reading takes the block's derates from its SDC. Every interface was
timed on the same ports in both readings. The spread of the flat slack
less the model's, over both modes and both checks, is listed below.

=============================== =============== =============== ===============
Ports                           ``wpe``         ``wpe_g3``      ``wpe_w128``
=============================== =============== =============== ===============
Inputs                          -0.7 to +0.8    -1.1 to +1.2    -3.7 to +3.2
Outputs, setup                  -22.3 to -12.5  -24.7 to -13.0  -24.2 to -14.1
Outputs, hold                   -20.4 to -9.6   -21.9 to -9.5   -19.1 to -9.2
=============================== =============== =============== ===============

The outputs read worse flat than on the models. On the path from ``wpe_0``'s
reset synchroniser to ``rec_valid`` at SS the model gives an arrival of
436.2 ps at the port, the flat netlist 457.7 ps with the derates and
435.9 ps without them. The models' clock-to-output arcs hold no derate,
while their input arcs agree with the derated flat reading. This was passed
to the model writer's setup. The trial top reports the differences and does
not judge them.

4 Checks seen to fail
=====================

Each bad input below was set in a copy of ``wpe``'s hand-off folder with a
manifest written for it, and the trial top (and, for the first, the
read-back) run on it directly.

=========================================== ====================================================
Bad input                                   Verdict
=========================================== ====================================================
LEF with ``clk``'s window closed on M4      ``lef_obstructions FAIL ... wrong in {M4 1 slabs}``;
                                            ``obstructions FAIL ... 2 of them on an obstruction:
                                            {wpe_0_clk on M4 in wpe_0} {wpe_1_clk on M4 in wpe_1}``
LEF with one VDD strap removed              ``straps FAIL ... VDD 87 with gaps after 99.61 um``
No manifest                                 ``manifest FAIL views_manifest: FAIL no manifest``
LEF changed, manifest as built              ``manifest FAIL ... wpe.lef differs from the manifest``
V9 arrays removed over the east instance    ``grid FAIL ... 88 of 176 straps joined``;
                                            ``power_grid_VDD FAIL`` with PSM-0039, unconnected
                                            instance ``wpe_1/VDD``
Wire of ``wpe_0_clk`` removed after routing ``pins FAIL ... apart on 1 nets: {wpe_0_clk
                                            (wpe_0_clk)}``
=========================================== ====================================================

The last two cases ran in copies of the script that delete the VDD arrays
over the east instance after the grid is built, or the routed wire of one
net before the DEF is written. With the block connection left out of the
grid's definition instead, the layout tool joined the stripes to the straps
on its own, so that case cannot fail.

5 Unchecked
===========

The top's routing is judged on the router's rules and the obstruction
check, not on the sign-off's DRC, and its IR drop is not analysed. The top's
wires are timed on the layout tool's extraction. A strap missing at either
end of a block would not show in the strap check. The views were read from
the hand-off folder and its manifest, since ``views/`` was not yet
committed, so the run with the committed views and their manifest is left
to the release.
