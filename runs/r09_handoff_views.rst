======================================
r09 Hand-off views and their read-back
======================================

The hand-off views were written at commit e942319 from the routed database
of run r08, which the last full sign-off run read (``build/wpe/final.odb``,
with ``final.def`` equal byte for byte to the DEF that the run wrote back).
``make handoff`` writes them into ``build/wpe/handoff`` with
``flow/handoff.tcl`` in six sessions of the layout tool, each pinned to 4 threads: one for the LEF abstract and the netlist, one
for each corner's timing model and one for each mode's SDC. The SPEF files are
copies of the sign-off run's extraction, and the copy stops when that run read
another layout or left no database, DEF or SPEF. ``make check_views`` then
reads every view back in openroad, in a top that holds two instances side by
side.

.. code-block:: text

   make handoff        # about 27 s, 1.3 GB at most
   make check_views    # 48 s

The views are listed below with the session that writes each.

.. list-table:: Hand-off views in build/wpe/handoff
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - ``wpe.gds``
     - copy of ``final.gds``
   * - LEF
     - ``wpe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, M9 obstruction removed
   * - Netlist
     - ``wpe.v``
     - ``write_verilog`` without fill and tap cells (equal to ``final.v``)
   * - Liberty
     - ``wpe_SS.lib``, ``wpe_TT.lib``, ``wpe_FF.lib``
     - ``write_timing_model``, func, sign-off SPEF, no driving cells
   * - SPEF
     - ``wpe_SS.spef``, ``wpe_TT.spef``, ``wpe_FF.spef``
     - copies of the sign-off extraction
   * - SDC
     - ``wpe_func.sdc``, ``wpe_shift.sdc``
     - ``write_sdc`` with all three corners loaded

1 Read-back
===========

The check linked the netlist to the kit (63,335 instances, no fill or tap
cell), found each of the eight scan chains stitched at both ends, loaded each
SPEF on it (every net with a load annotated) and each mode's SDC (clk 680 and
hclk 2000 ps in func, both 5000 ps in shift). The LEF, the netlist and the
three Liberty files name the same 575 ports in the same directions. Its lines
on the views were these.

.. code-block:: text

   check_views: lef_pins PASS 575 signal pins: 107 west M4, 468 north M5
   check_views: lef_supplies PASS VDD POWER on M8, M9, 88 full-height straps, VSS GROUND on M8, M9, 89 full-height straps
   check_views: lef_obstructions PASS 244.296 x 113.4 um, M1 M2 M3 M4 M5 M6 M7 M8 blocked over the die
   check_views: ports PASS 575 ports agree in netlist, LEF, SS, TT and FF
   check_views: arcs_SS PASS wpe_SS.lib: min clock tree path 2, max clock tree path 2, setup 310, hold 309, Reg Clk to Q 225; 38 ports without arcs as allowed
   check_views: top PASS wpe_pair 508.59 x 123.40 um, wpe_0 and wpe_1 R0 side by side, 0 pins unconnected

The 38 ports without arcs are the unread inputs and constant outputs that the
sign-off configuration allows, and ``scan_en``, which func holds at 0.
``rst_n`` has setup arcs only, because it has no hold relation.

The clock insertion delays of the models are listed below, at an ideal rising
edge on the clock pin.

.. list-table:: Clock insertion delay in the Liberty views (ps)
   :header-rows: 1

   * - Corner
     - clk min
     - clk max
     - hclk min
     - hclk max
     - clk minimum period
   * - SS
     - 208.7
     - 236.2
     - 48.5
     - 56.4
     - 669.1
   * - TT
     - 160.6
     - 182.4
     - 37.0
     - 43.7
     - 479.0
   * - FF
     - 133.5
     - 153.2
     - 30.5
     - 36.8
     - 399.9

The worst margins that the models leave within the budgets are listed below,
with 20 ps of setup and 8 ps of hold uncertainty, a BUFx2 driving every data
input and 4 fF on every output. The neighbours are clocked at the middle of
the model's clock tree paths. Each figure is the worst over both instances.

.. list-table:: Port margins of the models (ps), setup at SS and hold at FF
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup SS
     - Hold FF
   * - Pixel stream inputs
     - clk
     - 300
     - +36.3
     - +28.4
   * - ``px_ready``
     - clk
     - 300
     - +195.0
     - +59.9
   * - ``rec_ready``
     - clk
     - 270
     - +176.0
     - +36.0
   * - ``rec_valid``, ``rec_data``
     - clk
     - 270
     - +177.3
     - +37.6
   * - AHB inputs
     - hclk
     - 1000
     - +599.0
     - +15.0
   * - AHB outputs
     - hclk
     - 1000
     - +624.4
     - +53.4
   * - Scan chains 0 to 6, in and out
     - clk
     - 300
     - +121.5, +154.1
     - +37.0, +54.3
   * - Scan chain 7, in and out
     - hclk
     - 1000
     - +853.3, +770.3
     - +27.9, +88.8

With the timer setting of section 2 every line of the check passed:

.. code-block:: text

   check_views: clock_SS PASS wpe_SS.lib: clk 208.7 to 236.2 ps, middle 222.4 ps, minimum period 669.1 ps; hclk 48.5 to 56.4 ps, middle 52.5 ps, minimum period 1133.9 ps
   check_views: margin_SS PASS pixel stream in  clk  budget  300 ps  ends 546 of 546  setup   +36.3 ps  hold   +77.0 ps
   check_views: margin_FF PASS pixel stream in  clk  budget  300 ps  ends 546 of 546  setup  +181.9 ps  hold   +28.4 ps
   check_views: margin_FF PASS AHB in           hclk budget 1000 ps  ends  54 of  54  setup  +796.0 ps  hold   +15.0 ps
   check_views: PASS

2 Minimum period of the SS model
================================

The first views failed the check on the SS model, which asked for a
686.4 ps period. The layout tool's timer, by default, times the inputs of a
gate that carry one signal as switching together, and sign-off's timer
takes them one by one. On the same SPEF the layout tool read the block's
worst setup at SS as -6.4 ps, on a path through a statistics lane's adders
(``hold_sxx[20]``), where sign-off reads +10.9 ps. Three FAx1 cells and an
OR2 on that path were each 5 to 7 ps slower at the same slew and load. The
model's minimum period is the period less that slack.

The hand-off sessions now time the inputs one by one, through the timer
setting that the tools' notes give (section 2 of the tools README). The SS
model then asks for 669.1 ps, 680 ps less the sign-off slack, and no port
margin moves by more than 1.6 ps. The layout stages keep the default, which
errs on the safe side. Written without the setting, the SS model fails the
check again:

.. code-block:: text

   check_views: clock_SS FAIL wpe_SS.lib: clk 208.7 to 236.2 ps, middle 222.4 ps, minimum period 686.4 ps; hclk 48.5 to 56.4 ps, middle 52.5 ps, minimum period 1133.9 ps
   check_views: FAIL (1)

.. list-table:: SS model before and after the timer setting
   :header-rows: 1

   * - Figure
     - Joint inputs (before)
     - Inputs one by one (after)
     - Sign-off
   * - Worst internal setup at SS (ps)
     - -6.4
     - +10.9
     - +10.9
   * - clk minimum period, SS model (ps)
     - 686.4
     - 669.1
     - 669.1 (680 less the slack)
   * - clk minimum period, TT model (ps)
     - 495.8
     - 479.0
     - not timed
   * - Pixel stream inputs, setup at SS (ps)
     - +36.1
     - +36.3
     - +13.5 (block's own SDC)

3 Failure of the check on bad views
===================================

The check was run on copies of the views with one fault each, as
``HANDOFF_DIR=COPY CHECK_DIR=SCRATCH openroad -threads 4 -no_splash -exit
scripts/check_views.tcl``. Each run ended with exit 1.

.. code-block:: text

   (wpe_SS.lib without the setup arc of rec_ready)
   check_views: arcs_SS FAIL wpe_SS.lib: min clock tree path 2, max clock tree path 2, setup 309, hold 309, Reg Clk to Q 225; 38 ports without arcs as allowed; lacking 1: rec_ready setup
   check_views: FAIL (1)

   (wpe.lef without the pin px_data[100])
   check_views: ports FAIL LEF: 1 differ (px_data[100] missing)
   check_views: FAIL (1)

   (wpe_FF.lib with the hold arc of hsel related to clk)
   check_views: arcs_FF FAIL wpe_FF.lib: min clock tree path 2, max clock tree path 2, setup 310, hold 308, Reg Clk to Q 225; 38 ports without arcs as allowed; lacking 1: hsel hold on clk
   check_views: FAIL (1)

   (wpe_TT.spef removed)
   check_views: views FAIL missing or empty in .../bad_missing: wpe_TT.spef
   check_views: FAIL (cannot go on)

The SPEF copy was also seen to stop on a DEF that differs from the one that
sign-off read, and on an empty sign-off folder.

.. code-block:: text

   handoff: the sign-off run read another layout than build/wpe/final.def
   handoff: no build/signoff/wpe/layout/final.odb, run signoff on this layout first

4 What was not checked
======================

- The model's margins rest on the middle of its clock tree paths as the
  neighbours' clock. The mean register arrival that the port-skew check
  measures lies about 6 ps later at SS (251.0 ps with the driver on the clock
  port, about 22 ps of it). The block timed with its own SDC and the same
  SPEF gives less margin on the inputs, for example +13.5 against +36.3 ps on the pixel
  stream at SS and +9.1 against +15.0 ps of hold on the AHB inputs at FF,
  because its input delays start from the late arrival at the reference
  register. The outputs agree within 4 ps.
- The GDS is checked for presence only.
- The SDC views were loaded and their clocks compared, not their other lines.
- The top's own grid was not built, so V9 arrays onto the M9 straps, and
  routing to the edge pins inside the M1 to M8 obstructions, are untried.
- The timing models are of func only, and carry no power.
- The writer warns that it leaves out exceptions with ``-to``, which are the
  clock-crossing bounds of the constraints. No port path crosses the clocks.
