======================================
r04 Clock trees, routing and own checks
======================================

The flow of commit 5ca2f4f took the placed design of r02 through the clock
trees, repair at two corners, global and detailed routing, fill and the GDS
stream. The same stages were run again on the frozen RTL of bd75fb6, with
the figures in the last column. Slack is the flow's own, from its
extraction at SS for setup and FF for hold.

.. list-table:: Routed layout
   :header-rows: 1

   * - Item
     - 5ca2f4f
     - bd75fb6
   * - Setup at SS after routing
     - +7.8 ps, TNS 0
     - +6.8 ps, TNS 0
   * - Hold at FF after routing
     - +8.2 ps
     - +7.3 ps
   * - Global route overflow, first routes
     - 194 tracks on 154 edges
     - 295 tracks on 197 edges
   * - Global route overflow, final
     - 0
     - 0 (tightest spot 89%)
   * - Detailed route violations
     - 3,668 in the first pass, 0 after six
     - 0
   * - Standard cells after routing
     - 62,779
     - see r05
   * - Run time, RTL to GDS
     - about 90 s
     - 91 s

The grid of r02 had M8 straps over the SRAM row only. The grid generator
does not stack a rail's vias up through an M8 strap, even one of the rail's
own net, because M8 runs parallel to the M2 rails. The M8 straps are now
0.12 um wide and lie midway between two rails, so that both nets' stacks
clear them, with a pitch of 10.8 um over the whole core, and the M9 straps
are 0.8 um wide with one of each net in every 2.7 um. The stacks from M2 to
M9 are three cuts wide, because a two-cut stack lands on an M8 pad below the
layer's minimum area. ``check_power_grid`` passes on both nets.

Both clock trees are built from LVT BUFx12f with the clock wires estimated
on M5 and a skew bound of 30 ps. The clk tree has 11,254 sinks behind 51
clock gates and 384 buffers, and every gated branch but the two weight
banks of 24 flops is buffered. After the tree the SDC is read again and
setup and hold are repaired with a hold margin of 10 ps at FF. About 3,950
hold buffers went in after the tree and 1,500 more after global routing,
mostly at SRAM inputs, scan inputs and flop data pins.

The project's own checks were run on the routed layout of 5ca2f4f.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``make vt_share``
     - SLVT 9.0%, LVT 38.2%, RVT 52.8% of 62,779 cells (limit 32% SLVT)
     - pass
   * - ``make utilisation``
     - 63.0% at the floorplan, 69.0% after routing (taps aside)
     - pass
   * - ``make port_skew``
     - clk: insertion 238.6 ps at SS, port registers within 6.3 ps of the
       mean (limit 34 ps); hclk: 87.1 ps, within 1.3 ps
     - pass
   * - ``make pin_order``
     - 468 north pins in the listed order, 107 west pins on the west edge
     - pass
   * - ``make check_route``
     - no unmatched constraint, unconstrained endpoint, illegal placement,
       unconnected supply, unrouted net or router violation; setup +7.8 ps,
       hold +8.2 ps
     - pass
   * - ``make equivalence``
     - routed netlist equal to the RTL with scan held off, 20 s
     - pass
   * - ``make xcheck``
     - no unknown control output in 536 clk and 182 hclk cycles after reset,
       RTL and routed netlist
     - pass
   * - ``make scansim``
     - eight chains (seven of 1,606 flops, one of 160) shift a 256-bit
       pattern
     - pass

Each own check was seen to fail on a bad input: an SLVT rename (58.8%), a
placed DEF taken as the floorplan, a port register moved onto the clock
root, two north pins swapped, a router report with one violation, one gate
changed in the netlist (NOT-EQUIVALENT at ``px_ready``), a ``px_ready``
flop without reset (unknown at cycle 13), and two chains crossed and one
cut. The equivalence target's first netlist with a gate changed deep in the
datapath ended undecided after its 1,200 s budget, which also fails.

The feed points of the IR analysis are generated from this grid
(``make feed_points``). The chip top's Pad-layer stripes cross the M9 straps
at 19.2 and 69.2 um (VDD) and 44.2 and 94.2 um (VSS), 354 points in all.
