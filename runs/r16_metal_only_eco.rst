=========================================================
r16 Release 1.2: the STATUS.ERROR fix as a metal-only ECO
=========================================================

Review finding R16 left a window in which an error record sent just before
or at a compute reset did not set STATUS.ERROR. Release 1.2 closes it by a
change of the register file (specification, section 8.2) delivered as a
metal-only ECO on the spare-cell base of r15 (routed DEF 97857178). The
base's RTL, flow scripts and configuration are unchanged; the change is
``eco/rtl.patch``, with ``eco/tb.patch`` and ``eco/design.patch`` for its
test, and ``make eco`` maps it onto spare cells of the routed base.

1 The change and its test
=========================

``wpe_error_hold`` holds each sent error flag on the ``clk`` side in a flag
that ``core_rst`` leaves alone, and passes it to ``hclk`` by a four-phase
handshake. A first version (eight flops) synchronised ``hresetn`` into
``clk`` to reset the flag. Its path from the port, with the AHB input delay
of 1.0 ns on ``hclk``, missed the 680 ps bound that the constraints give
every ``hclk`` to ``clk`` path by 343 ps in synthesis, and would have
needed a new exception. The version taken holds the acknowledge high
during a fabric reset instead, which clears the flag through the
acknowledge synchroniser: six flops, and no new crossing of ``hresetn``.

``+test=error_reset`` sends an error record at every ``clk`` edge from A-6
to A+1 at 25 phases of ``hclk`` (200 resets, 128 of them with no ``hclk``
edge between A+2 and A+3) and reads STATUS.ERROR after each.

.. list-table:: The new bench run and the locked bench
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - release 1.1 (``rtl/``)
     - patched
     - ``error_reset`` BENCH FAIL (8 failed checks, run stopped); the other
       nine runs pass
   * - patched
     - patched, ten runs
     - all pass (sign-off bench, 34 s)
   * - patched
     - locked, unpatched, nine runs
     - all pass (``make eco_locked_bench``)

2 Mapping
=========

The patch's wrapper, synthesised alone on the masters of the base's
spares, took 16 cells: 6 DFFHQNx1, 5 INVx1, 2 AND2x2, one each of NAND2x1,
OR2x2 and AOI21x1. ``flow/eco.tcl`` placed the ``hclk`` half in the
register file's groups g00 and g01 and the ``clk`` half in g12 and g13, by
the record flop that gives the error flag.

.. list-table:: Patch cells and the spares that took them (``build/eco/map.rpt``)
   :header-rows: 1

   * - Patch cell
     - Master
     - Spare
     - Place (um)
   * - ``u_error_hold.acknowledge$_SDFF_PP1_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g01_dff_4
     - 6.750, 59.265
   * - ``u_error_hold.u_held_sync.stage2$_DFF_P_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g01_dff_5
     - 6.642, 59.535
   * - ``u_error_hold.u_held_sync.stage1$_DFF_P_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g01_dff_0
     - 5.616, 59.265
   * - ``u_error_hold.held$_SDFFE_PP0P_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g12_dff_1
     - 85.806, 56.025
   * - ``u_error_hold.u_acknowledge_sync.stage2$_DFF_P_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g12_dff_0
     - 85.698, 55.755
   * - ``u_error_hold.u_acknowledge_sync.stage1$_DFF_P_``
     - DFFHQNx1_ASAP7_75t_L
     - spare_g13_dff_0
     - 85.698, 77.895
   * - ``_16_``
     - AND2x2_ASAP7_75t_R
     - spare_g01_and2_0
     - 7.830, 59.805
   * - ``_17_``
     - NAND2x1_ASAP7_75t_R
     - spare_g01_nand2_2
     - 7.452, 59.805
   * - ``_18_``
     - AND2x2_ASAP7_75t_R
     - spare_g00_and2_0
     - 7.830, 50.895
   * - ``_19_``
     - OR2x2_ASAP7_75t_R
     - spare_g01_or2_0
     - 7.884, 59.265
   * - ``_20_``
     - INVx1_ASAP7_75t_R
     - spare_g01_inv_5
     - 8.397, 59.265
   * - ``_21_``
     - INVx1_ASAP7_75t_R
     - spare_g01_inv_1
     - 8.181, 59.265
   * - ``_22_``
     - INVx1_ASAP7_75t_R
     - spare_g12_inv_0
     - 86.859, 56.025
   * - ``_23_``
     - AOI21x1_ASAP7_75t_R
     - spare_g12_aoi21_0
     - 85.482, 56.565
   * - ``_24_``
     - INVx1_ASAP7_75t_R
     - spare_g12_inv_1
     - 86.967, 55.755
   * - ``_25_``
     - INVx1_ASAP7_75t_R
     - spare_g13_inv_1
     - 86.967, 77.895

3 Rerouted nets
===============

Each net that gained or lost a pin was rerouted, with every other net held,
and no other. The trial and the final run rerouted the same 25 nets.

.. list-table:: Rerouted nets (``build/eco/changed_nets.rpt``)
   :header-rows: 1

   * - Net
     - Why it changed
   * - ``_011118_``
     - inverted output of u_record.record_error: the patch AOI21 joined it
   * - ``_044841_``
     - error_flag's old next state: error_flag/D left it for the patch OR2
   * - ``clknet_leaf_2_hclk``
     - clock leaf net: 3 taken flops joined it
   * - ``clknet_leaf_43_clk``
     - clock leaf net: 3 taken flops joined it
   * - ``net1937``
     - hresetn behind its input buffer: two patch gates joined it
   * - ``spare_g00_low``
     - tie net: 2 pins of taken spares left it
   * - ``spare_g01_low``
     - tie net: 14 pins of taken spares left it
   * - ``spare_g12_low``
     - tie net: 9 pins of taken spares left it
   * - ``spare_g13_low``
     - tie net: 3 pins of taken spares left it
   * - ``eco__07_``
     - new: a net of the patch
   * - ``eco__08_``
     - new: a net of the patch
   * - ``eco__09_``
     - new: a net of the patch
   * - ``eco__10_``
     - new: a net of the patch
   * - ``eco__11_``
     - new: a net of the patch
   * - ``eco__12_``
     - new: a net of the patch
   * - ``eco__13_``
     - new: a net of the patch
   * - ``eco__14_``
     - new: a net of the patch
   * - ``eco__15_``
     - new: a net of the patch
   * - ``eco_error_flag_d``
     - new: the patch OR2 into error_flag/D
   * - ``u_ahb_regs.u_error_hold.acknowledge_n``
     - new: a net of the patch
   * - ``u_ahb_regs.u_error_hold.held_n``
     - new: a net of the patch
   * - ``u_ahb_regs.u_error_hold.u_acknowledge_sync.stage1_n``
     - new: a net of the patch
   * - ``u_ahb_regs.u_error_hold.u_acknowledge_sync.stage2_n``
     - new: a net of the patch
   * - ``u_ahb_regs.u_error_hold.u_held_sync.stage1_n``
     - new: a net of the patch
   * - ``u_ahb_regs.u_error_hold.u_held_sync.stage2_n``
     - new: a net of the patch

4 Runs
======

Every step ran in the project's router and layout tool; no open tool
stood in. ``make eco`` takes about 40 s after the base: patch synthesis
under a second, mapping 1 s, the route of the 25 nets 7 s, the router's
rule check on the whole spliced DEF 1 s, the net-by-net comparison 5 s,
database, netlist and reports 6 s, GDS 10 s.

.. list-table:: Runs of the ECO on the base of r15
   :header-rows: 1

   * - Run
     - What changed
     - Nets rerouted
     - Setup SS, hold FF (ps)
     - Result
   * - 1, full sign-off (91b1e89)
     - first mapping: each flop on the leaf whose buffer stood nearest
     - 26
     - +12.2, -24.3
     - FAIL slack: hold from ``spare_g13_dff_0`` to ``spare_g12_dff_0``
       (the acknowledge synchroniser's two stages), at SS, TT and FF, in
       both modes; stopped after 300 s
   * - 2, trial of slack and frozen (3300591)
     - each flop on the leaf of the nearest register of its clock
     - 25
     - +12.2, +3.5
     - PASS; the goal on ``nets_rerouted`` set to 25
   * - 3, full sign-off ``--record`` (3300591)
     - none
     - 25
     - +12.2, +3.5
     - SIGNOFF PASS

In run 1 the synchroniser's first stage had joined ``clknet_leaf_0_clk``,
whose buffer hangs two levels higher in the tree and reaches its sinks at
75 ps, against 130 ps at the second stage's leaf:

::

    0.0746 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    0.0751 ^ spare_g13_dff_0/CLK (DFFHQNx1_ASAP7_75t_L)
    0.1188   data arrival time
    0.1237 ^ clkbuf_leaf_10_clk/Y (BUFx12f_ASAP7_75t_L)
    0.1303 ^ spare_g12_dff_0/CLK (DFFHQNx1_ASAP7_75t_L)
    -0.0243   slack (VIOLATED)

Leaves of that kind feed clock gates and a few early sinks. The binding
now takes the leaf of the nearest register of the flop's clock, so the
three ``clk`` flops share ``clknet_leaf_43_clk`` and the three ``hclk``
flops ``clknet_leaf_2_hclk``. The worst hold of the ECO is then the path
from ``hresetn`` through its input buffer and the patch's NAND2 into the
acknowledge flop, +3.5 ps at FF, which the base does not have; the
DFFHQNx1's hold time (10.7 ps at FF) is twice the scan flop's.

5 Sign-off of the ECO
=====================

``signoff run signoff/wpe_eco.toml -j 8 --record`` on the ECO's layout
(routed DEF 8b36eacb, GDS 8e8ff3e2) ended in SIGNOFF PASS, 29 checks
passed and 5 not applicable (antenna, rebuilt, levels, faults, record), in
896 s. Equivalence ran against the patched design synthesised whole, the
rtl check against the patched RTL, and the bench, coverage, mutants and
gatesim with the patched bench's ten runs.

::

    PASS  frozen       8 of 8 items passed, 213 s
    PASS  bench        14 of 14 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 688 s
    PASS  gatesim      20 of 20 items passed, 839 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25 ...
    SIGNOFF PASS wpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The base (r15) and the ECO
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup at SS, hold at FF (ps)
     - +12.2, +8.2
     - +12.2, +3.5
   * - Clock skew, port-register skew (ps)
     - 14.7, 7.2
     - 19.1, 8.4
   * - power_mw; energy over 6,805.29 ns
     - 78.01; 530.9 nJ
     - 78.03; 531.0 nJ
   * - Leakage at TT (mW)
     - 1.635
     - 1.635
   * - IR drop VDD, VSS
     - 1.24%, 0.56%
     - 1.24%, 0.56%
   * - Wire length (um)
     - 330,675
     - 330,978
   * - Lines, branches covered
     - 100%, 98.9% (988, 451)
     - 100%, 98.9% (995, 454)
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%, the same four survivors
   * - Registers, crossings
     - 11,402
     - 11,408, 62 crossings

The frozen check found no change to the base's cells, fill, pins, pin
order or outline, and none on M8, M9, V7 or V8. The clock skew rose by
4.4 ps with the six flops on two leaf nets and those nets rerouted; which
sinks set the new figure was not traced. The clocks check and the port
budgets pass.

6 Own checks on the ECO
=======================

On the ECO's layout (``make eco_vt_share eco_utilisation eco_north_pins
eco_check_route eco_xcheck eco_scansim eco_locked_bench``, then ``make
eco_critical_paths check_views lef_pins``):

.. list-table:: Own checks on the ECO's layout
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share, utilisation at the floorplan
     - 8.24% (limit 32%); 62.88% (target 63% within 0.5 point)
   * - North pins
     - 468 pins, identical to ``doc/north_pins.rst``
   * - Routed-layout check
     - pass: nothing unconstrained, 0 unrouted nets, 0 violations in the
       router's check of the whole DEF, flow slack setup 9.3, hold 3.2 ps
   * - Four-state run, RTL and netlist
     - pass; a copy of the netlist with the acknowledge flop's reset cut
       (the NAND2 input from ``hresetn`` tied high) fails with ``hrdata``
       0000000X at 24.25 ns
   * - Scan shift
     - 8 chains of 7 x 1,606 + 160 flops; the six flops of the ECO and the
       78 unused spare flops are in none
   * - Locked bench on the patched RTL
     - 13 of 13 items (nine runs) pass
   * - Stall-enable and weight-broadcast paths at SS
     - +174.4, +321.4, +308.0, +343.9, +60.3 ps; none failing
   * - Views read back in a two-instance top
     - pass; SS model's minimum period 667.9 ps; worst margins +37.3 ps
       setup on the pixel inputs at SS, +10.3 ps hold on the AHB inputs at
       FF
   * - LEF pins
     - the 577 pins of the ECO's abstract equal the base's (``make
       lef_pins``) and release 1.1's (``build/wpe/handoff/wpe.lef`` of the
       r14 clone), supplies included
   * - SRAM clocks with the sign-off extraction (``scripts/sram_clock.tcl``)
     - insertion mean 259.9 ps at SS and 155.3 ps at FF (1.1: 239.0,
       143.0); worst SRAM pin hold at FF +24.5 ps (1.1: +26.1)
   * - Input margins under the block's SDC (``scripts/port_margins.tcl``)
     - pixel inputs setup +16.3 ps at SS, hold +10.4 ps at FF; AHB inputs
       setup +564.9 ps at SS, hold +2.9 ps at FF (1.1: +8.4), the path from
       ``hresetn`` into the acknowledge flop

The view read-back first failed on 63 missing arcs: it read the allowed
unread inputs and constant outputs from ``signoff/wpe.toml``, whose
``[[allow]]`` entries had moved to ``signoff/wpe.common.toml``. It reads the
shared file now (commit 9b40044).

7 Not checked
=============

- The DRC deck's draws on the ECO's layout are recorded in r17, with the
  windows that hold rerouted nets and those that no draw picked.
- The RTL half of the four-state run cannot see a patch register without a
  reset; only its netlist half can.
- Two error records less than 21 ns apart, a clear of ERROR between them
  and a compute reset at the second can leave ERROR at 0; the interface
  states it, and no test covers it.
- IR drop over the placements of the top's mesh was not run again.
- Which sinks set the ECO's clock skew of 19.1 ps was not traced.
