==================================================
r15 Release 1.2 base: spare cells and its sign-off
==================================================

Release 1.2 is built as a metal-only ECO on a frozen base. The base is
release 1.1 with 552 spare cells in 32 groups, placed by a new stage,
``flow/spares.tcl``, after global placement and scan stitching
(specification, section 9.8). RTL, pins, outline, floorplan, grid and every
target are release 1.1's. The run below is ``signoff run signoff/wpe.toml
-j 8 --record`` on the layout of commit 0fb9a10 (routed DEF 97857178), in
700 to 780 s a check.

1 Sign-off
==========

The run ended in SIGNOFF PASS with 28 checks passed and 6 not applicable
(frozen, antenna, rebuilt, levels, faults, record), under the locked
limits and the power goal of 88.7 mW.

::

    PASS  slack        36 of 36 items passed, 148 s
    PASS  drc          3 of 3 items passed, 685 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 778 s
    figures: ... power_mw=78.014 period_ns=0.68 setup_slack_ns=0.01218 hold_slack_ns=0.008248 ...
    SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Cost of the spares
====================

The table gives the base beside release 1.1 (run r12, the same figures as
the release run r14), both from the sign-off run and its power check at TT
on the whole workload run (6,805.29 ns).

.. list-table:: Release 1.1 and the spare-cell base
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - Base (r15)
   * - Placed instances, fill and taps included
     - 282,195
     - 281,614
   * - Standard cells without fill and taps
     - 62,918
     - 63,268
   * - Spare cells
     - 0
     - 552 (84 flops, 436 gates, 32 tie cells)
   * - Cell area (um2)
     - 9,669.2
     - 9,704.6 (spares 64.6)
   * - Utilisation at the floorplan
     - 62.88%
     - 62.88%
   * - Leakage at TT (mW)
     - 1.636
     - 1.635
   * - power_mw
     - 78.8
     - 78.0
   * - Clock tree buffers
     - 463
     - 372
   * - Setup at SS, hold at FF (ps)
     - +13.7, +8.9
     - +12.2, +8.2
   * - Clock skew, port-register skew (ps)
     - 15.6, 5.6
     - 14.7, 7.2
   * - IR drop VDD, VSS
     - 1.29%, 0.54%
     - 1.24%, 0.56%
   * - SLVT share
     - 8.41%
     - 8.24%

Every input of a spare is tied and no spare flop is clocked, so the spares
add no dynamic power. The power analysis of the routed database gives their
leakage as about 0.25 uW, far below the run's resolution. ``make
power_breakdown`` on both runs puts the registers at 24.3 and 24.4 mW (84
more instances, the spare flops) and other logic at 9.5 mW in both (463
more instances). The power fell by 0.8 mW because the clock tree came out
with 91 fewer buffers (10.8 to 10.0 mW), which section 3 explains. The area
of the spares is 0.7% of the routed cell area, and the net growth is 35.4
um2, since the smaller tree and 106 fewer repair buffers gave some back.

3 Clock tree of releases 1.0 and 1.1
====================================

Release 1.1 built 463 tree buffers where release 1.0 built 376, with the
same options. The cts stages of both were built again from checkouts of
606c96f and 306beac, each in its own folder, and gave the same trees.

.. list-table:: The cts stage of releases 1.0 and 1.1, built again
   :header-rows: 1

   * - Figure
     - 1.0 (606c96f)
     - 1.1 (306beac)
   * - Tree buffers (clk + hclk)
     - 376 (369 + 7)
     - 463 (455 + 8)
   * - Leaf buffers of clk
     - 325
     - 404
   * - Sinks of clk, of hclk
     - 11,254, 160
     - 11,254, 160
   * - Largest slew at a register
     - 44.9 ps
     - 38.1 ps
   * - Skew of clk
     - 12.1 ps
     - 11.5 ps

Both logs print the same slew aim, 37.5 ps at the registers, taken from
the libraries because the tree options give none. Release 1.1 held it and
1.0 eased it to about 45 ps, in every part of the die. The choice follows
the placement: five seeds of the global placement, with the netlists and
options of each release, built these trees.

.. list-table:: Tree buffers by placement seed
   :header-rows: 1

   * - Seed
     - 1.0
     - 1.1
   * - 1 (the releases)
     - 376
     - 463
   * - 2
     - 432
     - 380
   * - 3
     - 377
     - 373
   * - 4
     - 387
     - 387
   * - 5
     - 504
     - 396

Trees that hold the aim have 463 to 504 buffers, eased ones 373 to 396.
The growth at 1.1 is this spread and not the RTL change, which moved the
placement but no sink, and no setting causes it. An explicit aim of 45 ps
(``-max_slew 45`` in the tree options) was tried on five placements: 367
to 423 buffers, skew 13 to 24 ps, the clock group's power at TT 12.1 to
11.5 mW on the 1.1 placement, but 223 more hold buffers, hold 8.6 to 8.1
ps after routing and the worst port register 10.3 ps from the mean arrival
against 5.7. It narrows the spread without lowering its mean, so it was not
adopted. The base landed on an eased tree (372 buffers, 10.0 mW).

4 Own checks
============

On the same layout (``make targets feed_points north_pins check_floorplan
check_route equivalence xcheck scansim kit_model_bench``):

.. list-table:: Own checks on the base layout
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 8.24% of cells (limit 32%)
   * - Utilisation at the floorplan
     - 62.88% without taps (target 63% within 0.5 point)
   * - Port-register skew
     - clk SS 7.9, FF 4.5 of 34 ps; hclk SS 0.9, FF 1.1 of 100 ps
   * - Pin order, north pins, feed points
     - 468 north pins in order and identical to ``doc/north_pins.rst``; 354
       feed points on the M9 straps
   * - Stall-enable and weight-broadcast paths at SS
     - step copies to clock gates +174.4 ps (1.1: +200.0), to their own
       terms +328.2, weights to group registers +308.1, to rows +343.9,
       into the multipliers +60.3; none failing
   * - Floorplan and chains, routed-layout check
     - pass; 0 router violations, flow slack setup 9.3 ps, hold 8.6 ps
   * - Equivalence of the routed netlist with the RTL
     - pass in 20 s
   * - Four-state run
     - pass
   * - Scan shift
     - 8 chains, 7 x 1,606 + 160 flops
   * - Locked bench with the kit's SRAM model
     - 13 of 13 runs pass

The four-state check was corrected before this run (commit 8f91f90): it
had judged a read's data half a cycle after the data phase, when the read
strobe has dropped and ``hrdata`` is 0, so an unknown register could not
fail it. It now judges the data in the middle of the data phase, and fails
on a copy of the ECO's netlist whose acknowledge flop lost its reset.

5 Not checked
=============

The DRC deck ran on the sign-off draw's 60 windows only. The three
register groups stand in the register file's lowest rows, which earlier
draws seldom picked (r13); the ECO's draws are recorded in r17.
