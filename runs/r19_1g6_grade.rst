=====================================================
r19 Release 2.0: the 1.6 GHz grade in the same slot
=====================================================

Release 2.0 takes the compute clock from 680 ps to 625 ps in the slot,
pins and function of release 1.2, with release 1.2's held error flag in
``rtl/``. The layout of commit 1c99f6d (routed DEF 6f2414c9, SHA-256) was
signed off by ``signoff run signoff/wpe_1g6.toml -j 8 --record`` and by
``signoff run signoff/wpe.toml -j 8 --record``. Synthesis, the layout flow
and the own checks work at 625 ps, the SDC's default.

1 Starting point
================

The routed layout of release 1.2's base (r15, DEF 97857178), timed at
625 ps at SS with its sign-off parasitics, missed setup by 42.8 ps with a
TNS of -9,208 ps over 635 endpoints. The classes that failed are listed
below with their worst slack, beside the same classes on the 2.0 layout
with its own sign-off parasitics (openroad over the DEF and SS.spef in
func mode with the block's SDC, every endpoint within 30 ps listed). A dash marks a class whose
endpoints all keep more than 30 ps.

.. list-table:: Worst setup slack by endpoint class at SS, 625 ps
   :header-rows: 1

   * - Class
     - 1.2 layout at 625 ps
     - 2.0 layout
   * - Candidate rows, magnitude partials
     - -42.8 ps (91 failing)
     - +17.4 ps
   * - Candidate rows, vertical totals
     - -40.0 ps (154)
     - +16.0 ps
   * - Stream port queue (head, tail)
     - -38.7 ps (123)
     - gone; port register inputs, section 2
   * - Candidate rows, horizontal transform
     - -37.0 ps (61)
     - +22.4 ps
   * - Candidate rows, plane sums
     - -34.9 ps (42)
     - +27.4 ps
   * - Lanes, held square and product sums
     - -28.6 ps (106)
     - +24.7 ps
   * - Lanes, sums Sxy, Sxx, Sy, Sx
     - -22.8 ps (36)
     - --
   * - Full fit, difference
     - -13.6 ps (7)
     - +25.4 ps
   * - Histogram counts
     - -9.3 ps (8)
     - +28.4 ps
   * - Fit merge, record totals
     - -5.9 ps (7)
     - +26.1 ps

The adders of every class but the stream port were ripple chains of
FAx1 cells in the 1.2 netlist, because synthesis had worked at 680 ps.
Synthesis at 625 ps builds them faster. On the same RTL the flow then met
setup at route (+8.9 ps) with 142 um2 more cells, so the stream port was
the one class that synthesis and layout could not close, since its 300 ps
budget is fixed in ns.

2 RTL
=====

Two RTL changes went in, and one was tried and left out.

- The held error flag of release 1.2 (``wpe_error_hold``) moved from
  ``eco/rtl.patch`` into ``rtl/``, and ``+test=error_reset`` into both
  design files. On its own this took the starting utilisation from
  62.88% to 63.59% at 625 ps, over the window, since synthesis at the
  shorter period grew the adders.
- The pixel inputs go to flops with no logic in front (commit 61bb28d).
  The port register's five banks are clocked through clock gates that
  ``px_ready`` enables, so the register holds its beat without a data
  multiplexer, and it is the queue's second entry. The head loads from it
  alone. The tail entry, the head's data multiplexer and the last
  identifier register went, and the new-RR flag compares the port
  register with the head. ``px_ready`` stays a flop, and the empty terms of
  the step copies now start at registers. A beat reaches the head one
  cycle later. Flops 563 to 548 and 10 clock gates (61 in all), cells
  8,217.9 to 8,093.8 um2, starting utilisation 63.59% to 63.11%. The
  workload keeps 9,024 cycles for 48 records, and the bench logs match
  record for record.
- A retiming of the candidate rows (the rounded half of the SATD taken
  exactly from the transform's parity, negate carry-ins folded into the
  totals, the plain rows' alignment stage dropped) and of the lanes (the
  carry-save square and product joined to the accumulator in one sum) was
  built on a branch. It saved 266 um2 and 2.2 mW, and passed the bench,
  coverage, mutants and equivalence. At sign-off its magnitude class moved
  from +12.2 to +12.9 ps and its vertical class from +16.2 to +15.5 ps,
  since synthesis at 625 ps had already built those adders for speed.
  With the port register it gave 62.03% (candidate rows alone 62.42%),
  below the window of 62.5% to 63.5%, so it was not taken.

3 Repair buffers
================

``make repair_buffers`` (scripts/repair_buffers.tcl) reads a routed DEF and
its synthesized netlist and classes every cell that the flow inserted by
the step that made it and the pins that it serves. It fails when a cell
cannot be classed or a file is missing. The flow changes below took the
625 ps layout from 9,366 to 2,459 repair buffers.

.. list-table:: Repair buffers by what they serve
   :header-rows: 1

   * - Class
     - 1.2 base (680 ps)
     - 61bb28d (625 ps)
     - 2.0 (1c99f6d)
   * - D pins fed by registers
     - 1,374
     - 2,386
     - 725
   * - D pins fed by input ports
     - 1,020
     - 1,201
     - 646
   * - Scan inputs (SI)
     - 3,912
     - 4,311
     - 345
   * - Scan enables (SE)
     - 5
     - 74
     - 3
   * - SRAM pins
     - 1,001
     - 1,151
     - 508
   * - Clock gate enables
     - 9
     - 11
     - 5
   * - Output ports
     - 227
     - 232
     - 227
   * - Total (share of placed cells)
     - 7,548 (11.9%)
     - 9,366 (14.2%)
     - 2,459 (4.1%)
   * - Of them hold buffers
     - 5,588
     - 6,277
     - 1,259
   * - Area (um2)
     - 608.5
     - 738.8
     - 192.1

The causes and fixes, in the order that they went in:

- Scan order (e3227fd). The chains were stitched after global placement,
  in bands sorted by x, so consecutive flops sat under different clock
  gates and leaves. 5,291 of the 11,400 shift paths crossed a leaf, and the
  5% derates on the clock paths that two leaves do not share cost about
  10 ps at FF, so 3,600 of them took a hold buffer. ``flow/scan_reorder.tcl``
  now orders each chain's flops by gate, then by leaf, right after the
  tree, keeping each chain's ends. Leaf crossings fell to 1,046 and the
  scan-input hold buffers from 4,175 to 331. The shift wires grew from
  22.4 to 25.0 mm.
- Hold repaired once (7b6148f). The tree stage repaired hold on placement
  estimates and the route stage again on global routes. The global-route
  estimate lay within a few ps of the extracted slack (median 0, worst
  -12 ps over 23,000 endpoints), while the first buffers stayed where they
  overshot. The tree stage now repairs setup only.
- Delay cells (c891dc0). Hold delay was built of BUFx2 and BUFx4 at about
  14 ps a cell at FF, since the dont-use list bars every xp cell. The route
  stage frees the HB1xp67 to HB4xp67 delay cells for its two hold repairs:
  hold buffers 2,083 to 1,565 and their area 174.2 to 103.3 um2.
- SRAM hold margin (db334cc). The route stage asked 15 ps more hold at the
  SRAM clock pins than elsewhere. The largest step from global-route
  estimates to extracted wires at those pins was 11.1 ps, as elsewhere,
  so the extra margin is now 5 ps. SRAM pin hold buffers 583 to 469.
- Placer's trial buffers (1c99f6d). Timing-driven global placement kept
  the buffers and sizes that it tried under ideal clocks while the cells
  still spread: 1,741 stood in the routed layout, 876 on paths with over
  100 ps of setup slack. They are now taken back, and the repairs at the
  end of placement buffer the placement as it ends. Setup buffers 1,738 to
  346, slew and load buffers 8 to 411.

The pixel inputs hold 646 buffers, mostly hold buffers on the 273 port
register inputs. Their minimum input delay is 0 at the mean clock arrival,
and the 5% derate falls on a capture clock path that the port shares with
nothing. Clocking the port registers earlier would cost the same inputs
setup, so they stay. Two other suspects did not hold: the SRAMs are
clocked 2 to 5 ps earlier than the registers that feed them, and taking
out the clock buffer in front of each SRAM clocked it later and doubled
its hold buffers, so it was put back. The port buffers stay, since
sign-off asks a buffer at every port.

4 Sign-off at 1.6 GHz
=====================

``signoff run signoff/wpe_1g6.toml -j 8 --record`` ended in SIGNOFF PASS
with 28 checks passed and 6 not applicable (frozen, antenna, rebuilt,
levels, faults, record), its last check ending at 960 s. The verdict lines are in
``runs/signoff/r19_summary_1g6.txt``.

::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  ir           2 of 2 items passed, 765 s
    figures: ... cell_area_um2=9394.8 power_mw=81.887 period_ns=0.625 setup_slack_ns=0.016038 hold_slack_ns=0.008294 ...
    SIGNOFF PASS wpe_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check notes that 61 of its 35,322 compare points (bits of the
magnitude partials and plane sums) rest on 20,000 random cycles rather
than a proof, and it passes by its own rule. The equiv check of sign-off
and ``make equivalence`` (20 s) passed on the same netlist.

5 Sign-off at 1.47 GHz
======================

``signoff run signoff/wpe.toml -j 8 --record`` read the same synthesis,
DEF and GDS at 680 ps and ended in SIGNOFF PASS with 28 checks passed and
the same 6 not applicable, its last check ending at 1,258 s (``runs/signoff/r19_summary_680.txt``).

::

    PASS  slack        36 of 36 items passed, 176 s
    figures: ... power_mw=76.704 period_ns=0.68 setup_slack_ns=0.071038 hold_slack_ns=0.008294 ...
    SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, under ``wpe_1g6``
and ``wpe``. The rows of the 1.2 ECO's configuration, which release 2.0
no longer has, were taken out of the file.

6 Figures
=========

The table gives both grades of 2.0 beside release 1.2 (base r15, ECO
r16), from the sign-off runs and the own checks on the same layout.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.2 (680 ps)
     - 2.0 at 625 ps
     - 2.0 at 680 ps
   * - Setup at SS (ps)
     - +12.2
     - +16.0
     - +71.0
   * - Hold at FF (ps)
     - +3.5 (base +8.2)
     - +8.3
     - +8.3
   * - Power at TT, whole workload run (mW)
     - 78.0
     - 81.9
     - 76.7
   * - Workload run (ns) and its energy (nJ)
     - 6,805.29, 531.0
     - 6,273.29, 513.7
     - 6,807.29, 522.1
   * - Clock power, SRAM macros with 1.2 mW each (mW)
     - 10.0, 31.0
     - 10.9, 32.3
     - 10.1, 31.0
   * - Clock skew / port-register skew (ps)
     - 19.1 / 8.4
     - 18.8 / 9.3
     - 18.8 / 9.3
   * - IR drop VDD / VSS (%)
     - 1.24 / 0.56
     - 1.35 / 0.59
     - 1.24 / 0.54
   * - Synthesized cells, cell area at the floorplan (um2)
     - 54,617, 8,033.0
     - 55,537, 8,093.8
     - same
   * - Starting utilisation
     - 62.88%
     - 63.11%
     - same
   * - Placed cells (spares), cell area (um2)
     - 63,268 (552), 9,704.6
     - 59,353 (552), 9,394.8
     - same
   * - SLVT share (``make vt_share``)
     - 8.24%
     - 11.02%
     - same
   * - Pixel inputs, setup SS / hold FF (``make port_margins``, ps)
     - +16.3 / +10.4 (680 ps)
     - +43.0 / +11.9
     - +98.0 / +11.9
   * - AHB inputs, hold FF (ps)
     - +2.9
     - +12.4
     - +12.4
   * - SRAM pins, worst hold FF / setup SS (``make sram_clock``, ps)
     - +24.5 / n/a
     - +22.3 / +124.9
     - +22.3 / n/a
   * - Cycles per RR (``make throughput``)
     - 192
     - 192.000
     - 192.000

The SS timing model of the hand-off views gives a minimum period of
609.0 ps (1.2: 667.9 ps), and the views pass ``make check_views`` at
625 ps. The LEF's 577 pins equal release 1.2's (``make lef_pins`` with
1.2's LEF as ``LEF_REFERENCE``).

The spare-cell stage ran on the new placement with the same derivation:
552 cells in 32 groups, the farthest register 26.2 um from its nearest
group (1.2: 23.4 um), and within 15 um of the register file 20 flops and
42 gates (23 inverters, 4 AND2, 11 NAND2, 4 OR2, 4 AOI21 among them),
more than twice the 6 flops and 10 gates of release 1.2's change
(``spares:`` lines of the place stage's log).

The stall-enable and weight-broadcast report at SS at 625 ps is below,
beside release 1.2's at 680 ps (r16).

.. list-table:: ``make critical_paths``, worst slack and endpoints
   :header-rows: 1

   * - Path set
     - 1.2 at 680 ps
     - 2.0 at 625 ps
     - Endpoints (2.0)
   * - Stall enable, step copies to clock gates
     - +174.4 ps
     - +186.7 ps
     - 56
   * - Stall enable, step copies to their own terms
     - +321.4 ps
     - +172.0 ps
     - 24
   * - Weight broadcast, table to group registers
     - +308.0 ps
     - +244.6 ps
     - 48
   * - Weight broadcast, group registers to rows
     - +343.9 ps
     - +261.4 ps
     - 56
   * - Weight copies into the multipliers
     - +60.3 ps
     - +44.7 ps
     - 352

The five clock gates of the head take the pop, so the first set gained
five endpoints. Own checks on this layout, all passing: ``make throughput
vt_share utilisation port_skew pin_order check_route equivalence xcheck
scansim kit_model_bench feed_points north_pins check_floorplan``,
``make critical_paths``, ``make check_views`` and ``make lef_pins``.

7 Not run or open
=================

- The pixel inputs carry 646 repair buffers, most of them hold buffers
  in front of the port register (section 3).
- A further scan-order change that lets a clock gate's group spread four
  times as far as a leaf's gave 2,624 repair buffers against 2,743 in a
  trial at four threads, with 4 mm more shift wire. It came after this
  layout was signed off and was not taken.
- ``make power_breakdown`` files the kit's delay cells and the slew
  buffers under other logic, so its repair-buffer line reads low on this
  layout. It was not run for 2.0.
- The clock skew rose from 14.7 ps (1.2 base) to 18.8 ps, and the step
  copies' own terms lost 149 ps of their 1.2 slack; neither was traced.
- The retiming branch of section 2 is not in the design. A later change
  that adds area could take it back.
- The random back-pressure runs pass at both grades, but seed 1 now ends
  at cycle 6,868 against 6,661 before the port register; the cause was not
  traced beyond ruling out the ``px_ready`` rule.
- IR drop over the placements of the top's mesh (``make ir_placements``)
  was not run at 2.0.
