====================
r05 Full sign-off
====================

The sign-off command ran in full, in both modes and at SS, TT and FF, three
times on routed layouts. The third run, on the layout built from commit
28ac67b (frozen RTL of bd75fb6, flow of 5ca2f4f), gave SIGNOFF PASS and
wrote ``runs/signoff.csv``. Its printed summary, the worst setup and hold
paths and the critical-path report are kept in ``runs/signoff/``.

.. list-table:: Full sign-off runs
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop VDD / VSS
   * - 1
     - 5ca2f4f
     - FAIL: structure, record
     - +10.4
     - +8.2
     - 0.44% / 0.35% (every strap fed)
   * - 2
     - 5ca2f4f
     - PASS
     - +10.4
     - +8.2
     - 1.33% / 0.90% (Pad-mesh feed)
   * - 3
     - 28ac67b
     - PASS
     - +10.9
     - +7.7
     - 1.23% / 0.90% (Pad-mesh feed)

The first run failed two checks. Structure found nine ``hrdata`` bits that
no register drives high and 23 AHB inputs that are not read (the byte
offset, ``htrans[0]`` and the write data above bit 11). Each is a property
of a word-wide register file with at most 16-bit fields, so they were
listed under ``[[allow]]`` with their reasons. Record failed because
``runs/signoff.csv`` did not exist yet. That run also fed the grid over
every strap, which the specification's feed model replaced before the
second run. Between the second and third runs the RTL changed once (the
slot-state selection of bd75fb6, see the specification's section 13) and
the layout was rebuilt.

The third run's main figures are listed below.

.. list-table:: Sign-off figures, run 3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +10.9 ps (shift: +493.6 ps)
   * - Hold slack, FF
     - +7.7 ps
   * - Clock latency, skew, slew
     - 251 ps at SS, 12.1 ps, 32.1 ps at TT
   * - Port-register skew
     - 5.5 ps
   * - Power at TT, workload
     - 110.9 mW, of which SRAMs 63.9 mW and leakage 1.6 mW
   * - Static IR drop
     - VDD 1.23% (8.63 mV), VSS 0.90% (6.33 mV), limit 3%
   * - Router and DRC violations
     - 0 and 0 (88,772 markers in 17 rules that stock blocks break too)
   * - Cells
     - 55,168 synthesized, 63,323 placed, area 9,678 um2
   * - Coverage, mutants
     - lines 100%, branches 98.9%, mutants 90% and 90%
   * - Die
     - 244.30 x 113.40 um, 27,703 um2

The own checks of the targets that sign-off does not measure were run on
the same layout with ``make targets feed_points check_floorplan check_route
equivalence xcheck scansim``, and every one passed.

.. list-table:: Own checks, layout of 28ac67b
   :header-rows: 1

   * - Check
     - Figure
   * - ``make vt_share``
     - SLVT 7.28% of cells (limit 32%)
   * - ``make utilisation``
     - 63.07% at the floorplan
   * - ``make port_skew``
     - clk port registers within 7.1 ps (SS) and 5.4 ps (FF) of the mean,
       limit 34 ps; hclk within 1.7 and 2.2 ps
   * - ``make pin_order``
     - 468 north pins in order, 107 west pins on the west edge
   * - ``make check_route``
     - clean, setup +7.1 ps and hold +7.3 ps by the flow's extraction
   * - ``make equivalence``
     - routed netlist equal to the RTL with scan held off, 18 s
   * - ``make xcheck``
     - no unknown control output after reset, RTL and netlist
   * - ``make scansim``
     - eight chains shift a 256-bit pattern (1,606 flops in each of chains
       0 to 6, 160 in chain 7)

The stall-enable and weight-broadcast paths, which the requirements expect
to be critical, were reported by ``make critical_paths`` with this run's SS
parasitics.

.. code-block:: text

   stall enable, step copies to clock gates     worst slack   250.8 ps   endpoints    51   failing 0
   stall enable, step copies to their own terms worst slack   341.7 ps   endpoints    24   failing 0
   weight broadcast, table to group registers   worst slack   315.5 ps   endpoints    48   failing 0
   weight broadcast, group registers to rows    worst slack   351.7 ps   endpoints    56   failing 0
   weight copies into the multipliers           worst slack    50.5 ps   endpoints   352   failing 0

Neither path set is critical in this layout. Each of the eight step copies
forms its enable from four registered terms in two gate levels and serves
only the clock gates of its own region, and the weights cross from the
descriptor table to each group in a register-to-register transfer. The
worst setup path of the block (``runs/signoff/r05_setup_SS.txt``) lies in
a candidate row, from the vertical Hadamard accumulation to its magnitude
stage.

A review of the plan after routing found that the IR analysis held only at
the assumed heights of the top's Pad stripes and that the block had taken
the whole 3% limit. The block's share is now 2%, held by a goal in the
sign-off configuration, and the drop was analysed again with every row of
crossings moved within the 50 um period of the top's mesh
(``FEED_SHIFT_UM`` of ``scripts/feed_points.py``, ``signoff run --only
power,ir`` on the same layout).

.. list-table:: IR drop against the block's place on the top's mesh
   :header-rows: 1

   * - Rows moved by
     - VDD rows (um)
     - VSS rows (um)
     - VDD drop
     - VSS drop
   * - 0 (nominal)
     - 19.2, 69.2
     - 44.2, 94.2
     - 1.23%
     - 0.90%
   * - 5.8 um
     - 25.0, 75.0
     - 50.0, 100.0
     - 0.99%
     - 1.42%
   * - 25 um
     - 44.2, 94.2
     - 19.2, 69.2
     - 0.85%
     - 1.25%
   * - 30.8 um
     - 50.0, 100.0
     - 25.0, 75.0
     - 1.40%
     - 1.01%

The worst case, 1.42% on VSS with its rows at 50 and 100 um, lies at the
east SRAMs of group 0, which hang farthest below the nearest VSS row. Every
placement stays within the block's 2%.

``make signoff`` was then run from a clean checkout of commit c386899 in a
folder of its own: synthesis to GDS, the whole sign-off run and every own
check took 1,311 s and ended in SIGNOFF PASS (record within 2% of
``runs/signoff.csv``), with all own checks passing.

A fourth full run, on the same layout with the configuration that holds the
block's 2% share by a goal, ended in SIGNOFF PASS with the same figures and
both goals met (``runs/signoff/r05_summary.txt``).
