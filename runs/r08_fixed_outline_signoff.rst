=====================================================
r08 Fixed outline and sign-off under the final limits
=====================================================

The specification's final limits bound the cell count at 110,000, twice the
trial synthesis's size, and add a goal that holds the die to the chip top's
slot, ``die_area_um2`` at most 27,704. The floorplan no longer derives the
outline from the netlist. It draws a core of 4444 sites by 404 rows
(239.976 x 109.080 um) inside a margin of 2.16 um, prints the starting
utilisation and stops outside 62.5 to 63.5%. The floorplan check holds the
die and the core to the slot.

From the frozen netlist the new floorplan stage printed the line below, and
its DEF equalled the previous one byte for byte, so every later stage and
the routed DEF stayed the same (SHA-256 of ``final.def`` f2d23e89 before and
after).

.. code-block:: text

   outline: die 244.296 x 113.400 um, core 239.976 x 109.080 um, cells 8081.9 um2, macros 8426.9 um2, starting utilisation 63.07%

Both bounds were seen to fail once. A floorplan with the core narrowed to
4300 sites stopped the stage, and a floorplan DEF with the die 0.27 um
taller failed the check.

.. code-block:: text

   Error: floorplan_narrow.tcl, 47 floorplan: starting utilisation 65.18% is outside 62.5 to 63.5% of the fixed core
   fixed outline              FAIL  die {0.000 0.000 244.296 113.670}, core {2.160 2.160 242.136 111.510} um

1 Sign-off
==========

``signoff run signoff/wpe.toml -j 8 --record`` on the layout and
configuration of commit 1b28e6b ended in SIGNOFF PASS in 906 s, with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record). ``runs/signoff/r08_summary.txt`` holds its printed summary,
and ``r08_setup_SS.txt`` and ``r08_hold_FF.txt`` its worst paths. The
figures that it wrote to ``runs/signoff.csv`` equal those of r05.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
           note: the design has 54996 of the 110000 cells planned
   figures: ... die_area_um2=27703 ... setup_slack_ns=0.010895 hold_slack_ns=0.007696 ...
   SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures before and after the final limits
   :header-rows: 1

   * - Figure
     - r05 (28ac67b)
     - r08 (1b28e6b)
   * - Setup slack at SS (ps)
     - +10.9
     - +10.9
   * - Hold slack at FF (ps)
     - +7.7
     - +7.7
   * - Port-register skew, clk SS (ps, limit 34)
     - 5.5
     - 5.5
   * - Clock skew (ps)
     - 12.1
     - 12.1
   * - Power at TT (mW)
     - 110.9
     - 110.9
   * - IR drop VDD / VSS (%, goal 2)
     - 1.23 / 0.90
     - 1.23 / 0.90
   * - Die area (um2, goal 27,704)
     - 27,703, no goal
     - 27,703
   * - Cells against the limit
     - 54,996 of 142,000
     - 54,996 of 110,000
   * - Coverage, lines / branches (%)
     - 100 / 98.9
     - 100 / 98.9
   * - Mutants, all / control (%)
     - 90 / 90
     - 90 / 90

2 DRC draws
===========

The sign-off's DRC runs the kit's deck on 60 of the die's 300 windows. The
``drc`` check was run again with seeds 1 to 4, each with its own folder
(``signoff run signoff/wpe.toml --only drc --seed N -j 6 --out
build/signoff/drc-seedN``). Every draw passed with no violation. The 17
rules that stock blocks break too are not judged, and their markers are
listed for completeness.

.. list-table:: DRC draws on the layout of commit 1b28e6b
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
     - Stock markers, not judged
     - Time (s)
   * - Full run (no seed)
     - 60
     - 0
     - 89,350
     - 792
   * - Seed 1
     - 60
     - 0
     - 93,098
     - 456
   * - Seed 2
     - 60
     - 0
     - 94,117
     - 424
   * - Seed 3
     - 60
     - 0
     - 94,046
     - 475
   * - Seed 4
     - 60
     - 0
     - 93,109
     - 415

The five draws covered 162 distinct windows of the 300 (54%). Each window
was told apart by the centre of the shapes in its clipped GDS, and every
draw gave 60 distinct centres. Two draws shared 14 to 26 windows. The
other 138 windows were not checked by the deck.

3 Own checks
============

The own checks ran on the same layout after the sign-off run (``make
targets feed_points north_pins check_floorplan check_route equivalence
xcheck scansim``) and all passed.

.. code-block:: text

   fixed outline              pass  die {0.000 0.000 244.296 113.400}, core {2.160 2.160 242.136 111.240} um
   utilisation                pass  63.1% of the core (cells 8082 um2, macros 8427 um2)
   check_floorplan: all passed
   north_pins: PASS  468 pins on M5, 0.480 to 0.528 um apart, written to build/wpe/north_pins.rst

The floorplan review's other points are recorded apart: the picture by
unit in the specification's placement section, and the SRAM-assignment
trial in run record r07.
