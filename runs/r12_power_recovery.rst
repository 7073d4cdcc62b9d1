======================================================
r12 Release 1.1: power recovery and its sign-off run
======================================================

Release 1.0 draws 110.9 mW for each instance at TT on the workload. Release
1.1 holds the sign-off figure ``power_mw`` to at most 88.7 mW, 20% below,
by a goal in ``signoff/wpe.toml``, in the same outline, with the same pins
and the same function. Every power figure below is the sign-off power check
(``signoff run signoff/wpe.toml --only power``, about 4 minutes) on a routed
layout, whose activity comes from the gate-level run of ``+test=workload``
at 680 ps on every pin, clock pins included. ``[power]`` stays unset.

1 Where the power went
======================

The sign-off power run of the release 1.0 layout (routed DEF f2d23e89,
rebuilt by ``make`` from commit 5a40998) split as below, by the rules of
``scripts/power_breakdown.py`` (``make power_breakdown``). The macros'
Liberty charges 1.345 pJ on each rising and each falling edge of ``clk``
whatever ``ce_in`` is, and each macro's clock gate opened on every step,
which the workload holds high: 2 x 1.345 pJ x 1.47 GHz x 12 = 47.5 mW of
the macros' 49.5 mW. In the gate-level workload run each macro's
registered ``ce_in`` was high 30.7% of the time (0.306961 in the power
run's activity, the same for all twelve) and ``we_in`` 15.3%.

The SRAM line called for one change, stated beforehand: open each macro's
gate only in a step that accesses it. The macro would then see about 30.7%
of the edges, so about 47.5 x 0.693 = 32.9 mW less, 78.0 mW in all. The
registers' 24.3 mW is data and clock pin power of flops that the step
already gates, and leakage is 1.6 mW, 1.55 of it the SRAMs', so nothing
else was changed.

2 The change and its layouts
============================

Commit 0f47802 adds the macro's registered chip enable to the enable of
the one clock gate that stands in front of it in ``wpe_sram_256x64``; no
gate stage is added in the clock path. Assertions in the RTL state the
properties that the design now relies on (section 4). The flow then needed
two corrections, each found on the routed layout, before the sign-off run
passed.

.. list-table:: Layouts of the change, sign-off figures
   :header-rows: 1

   * - Commit
     - What changed
     - power_mw
     - Setup SS (ps)
     - Hold FF (ps)
     - SRAM pin hold FF (ps)
     - Result
   * - 5a40998 (1.0)
     - nothing
     - 110.9
     - +10.9
     - +7.7
     - +8.8
     - release 1.0
   * - 0f47802
     - SRAM gate opens on access
     - 79.0
     - +20.9
     - +0.9
     - +0.9
     - SRAM pin hold worse than 1.0
   * - 2f9804c
     - hold repair asks 15 ps more at the SRAM clock pins
     - 79.2
     - +21.0
     - +6.7
     - +22.0
     - electrical failed: one hold buffer at 322 ps of slew (limit 320)
   * - d95068a
     - setup repair on failing paths only; slew repaired again after hold
     - 78.8
     - +13.7
     - +8.9
     - +26.1
     - SIGNOFF PASS (section 3)

At 0f47802 the worst hold, +0.9 ps at FF, was at an SRAM data pin (write
data to ``wd_in[32]``): the step from global-route estimates to the
extracted wires took up to 9 ps from the paths into the macros. The route
stage now gives the twelve macro clock pins 23 ps of hold uncertainty
instead of the constraints' 8 ps for the hold repair alone, and removes it
before the views and reports. At 2f9804c a hold buffer that drove the write
data of six SRAMs reached 322 ps of slew at SS, which failed the sign-off's
electrical check; that run (28 checks, electrical failed, 27 passed) is
not recorded in ``runs/signoff.csv``. The same layout had 14.5% SLVT cells,
against 7.3% at 1.0: after the clock tree two ends missed setup by 2 ps,
and the repair then sized every cell together, 4,670 of them (3,775 to
another threshold), and 6,631 more at global route. At d95068a the setup
repair changes only the cells of failing paths (13 and 14 cells), and
slew is repaired again after the hold buffers with 10% of each limit in
hand, then hold once more: SLVT 8.4%, routed DEF 7a5bf25f.

3 Sign-off
==========

``signoff run signoff/wpe.toml -j 8 --record`` on the layout and
configuration of commit d95068a ended in SIGNOFF PASS in 849 s, with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record). ``runs/signoff/r12_summary.txt`` holds its printed
summary, ``r12_setup_SS.txt`` and ``r12_hold_FF.txt`` its worst paths. Its
figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  power        4 of 4 items passed, 674 s
   figures: ... power_mw=78.795 period_ns=0.68 setup_slack_ns=0.01372 hold_slack_ns=0.008853 ...
   SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (r08, 1b28e6b)
     - 1.1 (r12, d95068a)
   * - Power at TT (mW, goal 88.7)
     - 110.9
     - 78.8
   * - Workload window (ns) / energy (nJ)
     - 6,805.29 / 754.9
     - 6,805.29 / 536.2
   * - Setup slack at SS (ps)
     - +10.9
     - +13.7
   * - Hold slack at FF (ps)
     - +7.7
     - +8.9
   * - Clock skew (ps)
     - 12.1
     - 15.6
   * - Port-register skew (ps, limit 34)
     - 5.5
     - 5.6
   * - IR drop VDD / VSS (%, goal 2)
     - 1.23 / 0.90
     - 1.29 / 0.54
   * - Cells (limit 110,000)
     - 54,996
     - 54,400
   * - Wire length (um)
     - 329,019
     - 330,440
   * - Die area (um2, goal 27,704)
     - 27,703
     - 27,703
   * - Cycles per region-reference (limit 200)
     - 192
     - 192
   * - Coverage, lines / branches (%)
     - 100 / 98.9
     - 100 / 98.9
   * - Mutants, all / control (%)
     - 90 / 90
     - 93.3 / 90

Margin given away: the clock skew rose from 12.1 to 15.6 ps, and the clock
tree from 376 to 463 buffers (10.2 to 10.8 mW with the gates). The tree is
built before any repair, from the placement of the new netlist; its growth
was not traced to a cause. The step copies' slack to the clock gates fell
from +250.8 to +200.0 ps at SS (``runs/signoff/r12_critical_paths.txt``),
since the SRAM gates' enables now take the chip enable too. Setup, hold and
the SRAM pins gained.

The power check of this version of the sign-off command prints two notes
(no glitch power; the macro's power is only what Liberty and
``power.macro_mw`` state) and none on the window. The window is given by
its figure ``workload_ns``: 6,805.29 ns, the whole gate-level run from 0 to
its end, at 1.0 and at 1.1, with ``[power]`` unset in both configurations,
so the saving comes from the design and not from the run.

4 Breakdown, SRAM clocks and assertions
=======================================

``make power_breakdown POWER_RUNS="1.0-run 1.1-run"``, with the 1.0 power
run on DEF f2d23e89 and the 1.1 sign-off run on DEF 7a5bf25f:

.. code-block:: text

   ====================================  =============  ========  =========  =============  ========  =========
   Class                                 Instances (1)  mW (1)    Share (1)  Instances (2)  mW (2)    Share (2)
   ====================================  =============  ========  =========  =============  ========  =========
   SRAM macros                           12             49.5      51%        12             16.6      26%
   Registers                             11,402         24.3      25%        11,402         24.3      38%
   Clock tree buffers and clock gates    427            10.2      11%        514            10.8      17%
   Other logic                           44,343         9.4       10%        43,904         9.5       15%
   Repair buffers                        7,151          3.1       3%         7,098          3.2       5%
   Fill and taps                         218,963        0.0       0%         219,265        0.0       0%
   Sum of the instances                  282,298        96.5      100%       282,195        64.4      100%
   Added to the macros (power.macro_mw)                 14.4                                14.4
   power_mw                                             110.9                               78.8
   Window from 0 to the run's end, ns                   6,805.29                            6,805.29
   Energy over the window, nJ                           754.87                              536.22
   ====================================  =============  ========  =========  =============  ========  =========

The macros lost 32.9 mW, as expected. The other classes together rose by
0.8 mW (clock tree 0.6, other logic 0.1, repair buffers 0.1). The saving
on the macros is a figure of the kit's macro model, whose views are
typical only.

``make sram_clock SRAM_PARASITICS=...`` with the sign-off extraction of each
layout (``runs/signoff/r12_sram_clock.txt``; the 1.0 parasitics come from
``signoff run --only slack`` on the 1.0 layout in a checkout of 5a40998,
which gave +10.9 and +7.7 ps as r08 did):

.. list-table:: SRAM clock pins and data pins
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Insertion at SS, min / mean / max (ps)
     - 248.0 / 251.0 / 255.2
     - 236.7 / 239.0 / 241.9
   * - Insertion at FF, min / mean / max (ps)
     - 149.5 / 152.0 / 155.7
     - 138.9 / 143.0 / 145.4
   * - Worst hold at the SRAM pins, FF (ps)
     - +8.8
     - +26.1
   * - Worst setup at the SRAM pins, SS (ps)
     - +186.2
     - +165.2

The RTL of 0f47802 asserts three properties, checked in every bench run
(the sign-off's bench, gate-level and four-state runs): a macro gets a
clock edge only in a step with its chip enable high, outside reset and
shift (``macro_clocked_on_access``); a macro that reads at a step edge is
selected into the read register at the next edge
(``word_selected_after_read``); and in a stall that selection holds
(``selection_held_in_stall``), so the word is taken at the first step edge
after the read, the first edge at which the macro can be clocked again.
Each was seen to fail on a changed copy of the RTL, with
``signoff run --only bench`` (the locked bench): the gate enabled by the
chip enable alone (3 runs failed, backpressure and reset_compute), the
selection register on the ungated clock (3 failed) and the selection one
stage early (8 failed). The sign-off's mutant check runs the RTL without
its assertions, and its control mutant 99 (macro 4 of a group enabled on
every read) survives as at 1.0, where it made only extra reads; applied by
hand to the RTL with the assertions kept, it failed
``word_selected_after_read`` in 8 of the 13 runs.

``make kit_model_bench`` ran the locked bench with the kit's behavioural
model of the macro (``$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v``)
in place of the project's: it loaded, and 13 of 13 runs passed. That model
drives its output to x on an edge with ``ce_in`` low. The kit's file ORs a
written word into the old one; the copy that the sign-off command compiles
(``bench/models.sv`` of its output folder) stores the word itself, and that
copy is what ran.

5 IR drop at the mesh placements
================================

``make ir_placements`` ran the sign-off's power and IR checks with the
top's Pad stripes moved within their 50 um period, as the specification
asks:

.. list-table:: IR drop of release 1.1 against the block's place on the top's mesh
   :header-rows: 1

   * - Rows moved by
     - VDD drop
     - VSS drop
   * - 0 (nominal, sign-off run)
     - 1.29%
     - 0.54%
   * - 5.8 um
     - 1.04%
     - 0.70%
   * - 25 um
     - 0.56%
     - 1.30%
   * - 30.8 um
     - 0.69%
     - 1.05%

The worst, 1.30% on VSS, lies at a clock leaf buffer at the north edge,
within the block's 2% at every placement (1.0: 1.42%).

6 Own checks and views
======================

After the sign-off run, on the same layout: ``make targets feed_points
north_pins check_floorplan check_route equivalence xcheck scansim
kit_model_bench`` all passed (SLVT 8.41%, utilisation 62.88% at the
floorplan, port skew 5.7 of 34 ps at SS, 468 north pins in order,
``doc/north_pins.rst`` unchanged, routed netlist equal to the RTL in 18 s,
outputs known after reset, eight chains shift), and ``make check_views``
passed on the views written from it (``runs/signoff/r12_check_views.txt``,
with ``make port_margins``: the block's own SDC leaves +23.9 ps of setup on
the pixel inputs at SS and +8.4 ps of hold on the AHB inputs at FF, where
the Liberty models leave +50.5 and +14.4 ps). ``scripts/compare_lef_pins.py`` found
all 577 pins of the new LEF, supplies included, equal to those of 1.0's
LEF written from the layout of 5a40998.
