=============
Release notes
=============

Baddeck-WPE is delivered as flat ASAP7 hard macros built from one RTL:
``wpe`` with two lane groups since release 1.0, signed off at a second
grade of 1.6 GHz since release 2.0, its derivative ``wpe_g3`` with three
lane groups since release 3.0, and ``wpe_w128`` with two lane groups on
128-bit SRAMs since release 4.0. A release is a commit from which ``make
release``, in a clean clone beside the specification's lock, rebuilds the
routed layouts and signs them off under the release bars. Each section
below gives one release, the newest first, with its commit, what changed
and why, its figures and the runs that measured them.

1 Release 4.2
=============

Release 4.2 mends one simulation property of the RTL, adds a check of the
RTL from random power-on states and states five values of the
specification and interface as the RTL has them. Synthesis does not read
the property, so the synthesized netlists, the layouts and the hand-off
views of release 4.1 are unchanged. Release 4.2 is commit 15c32ec (run
record `r43 <../runs/r43_powerup_property.rst>`_).

The property ``fit_within_budget`` read the beat bus 256/G steps back, also
across a compute reset, and after a legal power-up from some power-on
states it failed with no traffic at all: at 6, 8 and 3 of 2,000 drawn
states at ``wpe``, ``wpe_g3`` and ``wpe_w128``. It is now judged only where
``core_rst`` stayed low over that window, so it reads only state taken
after a reset. ``make powerup`` runs each block's RTL from drawn states,
idle and streaming, and fails on any assertion from ``clk`` edge A+3 on and
on any wrong record; it failed on the RTL of release 4.1 at every block and
passes on 4.2, and with the fit budget cut the property still fails. CI
runs it for each block, and so do ``make signoff`` and ``make release``
among the own checks.

The five values (run record `r44 <../runs/r44_documented_values.rst>`_):
the SATD saturation flag is set where a mean exceeds 2047 before the
limit; the step at which a record is loaded (specification, section 3)
and the step at which an RR's classification samples the thresholds
(interface, section 6.2) are stated, counted from the edge at which a beat
is taken at the port; SYNC_BUSY reads 0 by a stated edge after a write or
either reset; and after a fabric reset the held error flag takes no record
sent before the second ``clk`` edge after the first ``hclk`` edge with
``hresetn`` high (the third where its synchroniser resolves late).

``make release`` in a clean clone of 15c32ec beside the specification's
lock, with an empty HOME and build link, ended with exit 0 after 6,281 s.
It rebuilt the synthesized netlists and the routed DEFs of release 4.1
byte for byte (DEFs 33b00fa3, cc083e2b and 25463fb8, GDS 51167e49,
412409ca and fbd190aa), proved each routed netlist equal to the new RTL,
and signed the blocks off with SIGNOFF PASS under the release bars in all
four configurations (30 checks each, every committed view rebuilt equal),
with the figures of release 4.1: setup +11.4, +66.4, +13.7 and +11.4 ps,
hold +8.5, +8.5, +8.4 and +8.4 ps, power 82.30, 77.08, 110.07 and
68.36 mW (``wpe_1g6``, ``wpe``, ``wpe_g3``, ``wpe_w128``). Every own
check, ``make powerup`` among them, and every check of the views passed
(r43).

Open at 4.2, besides what 4.1 left open: from a drawn power-on state,
four other assertions can fail before edge A+3, while no reset has yet
acted, because their disable condition reads ``core_rst``, which powers up
at 0 or 1 (r43). The interface asks them to hold once the reset has acted,
and ``make powerup`` lists such runs without failing them.

The lock is that of release 4.1, so section 2's table of the earlier
releases' lock misses still holds.

2 Release 4.1
=============

Release 4.1 turns the hand-off views of the three blocks into a set that a
chip team can take as it stands, with the layouts of release 4.0 unchanged
(routed DEFs 33b00fa3, cc083e2b and 25463fb8, SHA-256). Release 4.1 is
commit 33b3246 (run record `r41 <../runs/r41_release_4_1.rst>`_).

The hand-off set. Each block's LEF, timing models at SS, TT and FF and SDC
files (one a mode, grade and corner) are committed in ``views/<top>/``
with a manifest that names every view by its SHA-256, the GDS, netlist,
DEF and SPEF by their hash only (integration notes, section 1). The
committed sets hold 7.9 MB (``wpe``), 6.3 MB (``wpe_g3``) and 6.3 MB
(``wpe_w128``). Every view rebuilds byte for byte: the GDS is written
without time stamps, and the SPEF copy leaves the extractor's date empty.
The views are built from an extraction-only sign-off run before the whole
runs, whose ``rebuilt`` check compares them with the committed ones and
whose extraction ``make same_spef`` compares with the hand-off SPEF.

What the views were checked against, and the worst figures, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Result at release 4.1
     - Run
   * - ``rebuilt`` in the whole sign-off runs
     - every committed view equal to the one built, in all four
       configurations (17, 17, 11 and 11 views)
     - r41
   * - ``make same_spef``
     - each whole run's extraction equal to the hand-off SPEF, date line
       aside
     - r41
   * - ``make check_models``
     - every port within max(2 ps, 1% of the path) or listed with its
       cause; worst difference 2.8, 2.2 and 3.5 ps; fails on models
       written without parasitics
     - r37, r41
   * - ``make check_views``
     - read-back and trial top of two instances: every pin routed with no
       router violation and no top wire on an obstruction, V9 on every
       M9 strap, power-grid check passing, models and flat timing per
       interface
     - r38, r41
   * - ``make check_gds``
     - GDS equal to the one the sign-off read, top cell, box, cells and
       labels as the LEF gives them; fails on one label moved
     - r39, r41
   * - ``make check_sdc``
     - each SDC file re-times the routed block to the sign-off's own
       constraints per interface and exception, exactly; fails on one
       budget changed
     - r39, r41

Alongside: the tag patch of release 4.0 is folded into the locked bench,
and the project's model of ``fakeram_256x128`` is locked as it stands; the
threshold handshake's surviving mutant at ``wpe_w128`` is caught by a
stated bound on SYNC_BUSY (interface, section 6.3; r40); every logic-band
DRC window of the three blocks is drawn (r35); and ``wpe_w128``'s hold
buffers at the SRAM pins are traced by cause (r36).

Not checked: the trial top's routing against the sign-off's DRC, its IR
drop, and its wires with the sign-off's extraction; the SDC files' minimum
pulse width and period; leakage at the workload's signal probabilities.

Each earlier release is built from its own commit, as its section says;
those builds were not run again at 4.1. Beside the lock of release 4.1
each fails the lock check alone (``signoff run signoff/wpe.toml --only
lock`` in clean clones of their tags, r41), as the table below shows.

======== ======= ==========================================================
Release  Commit  Locked files missing or changed
======== ======= ==========================================================
1.0      606c96f ``signoff/wpe_1g6.limits.toml``, ``signoff/wpe_g3.limits.toml``,
                 ``signoff/wpe_w128.limits.toml``,
                 ``tb/models/fakeram_256x128.v``, ``tb/wpe_tb.sv``
1.1      306beac the same five
1.2      538a871 the same five
2.0      6e11b46 ``signoff/wpe_g3.limits.toml``, ``signoff/wpe_w128.limits.toml``,
                 ``tb/models/fakeram_256x128.v``, ``tb/wpe_tb.sv``
3.0      946cff8 the same four
4.0      a2a14bd ``tb/wpe_tb.sv``, which the lock of 4.1 gives the region-tag
                 runs of 4.0's patch
======== ======= ==========================================================

3 Release 4.0
=============

Release 4.0 adds the derivative ``wpe_w128``: the G = 2 block with each
memory word holding two rows, on six ``fakeram_256x128`` macros in place of
twelve ``fakeram_256x64``, closed at 1.47 GHz in ``wpe``'s slot with
``wpe``'s pins and grid, so that it drops into either instance's place
(specification, section 16). One 128-bit macro a slot gives the macros half
the clock edges and half the leakage. ``wpe`` at both grades and ``wpe_g3``
stay as released and are built and signed off from the same commit. Release
4.0 is commit a2a14bd (run record `r33 <../runs/r33_release_4_0.rst>`_).

At release 4.0 all three blocks sign off. ``wpe_w128``'s layout (routed
DEF 25463fb8, SHA-256) passed ``signoff run signoff/wpe_w128.toml
--record`` with SIGNOFF PASS (28 checks passed, 6 not applicable), and
every own check, the read-back of its views and the comparison of its LEF
pins with ``wpe``'s pass (run record `r32 <../runs/r32_w128_signoff.rst>`_).
``wpe`` and ``wpe_g3`` are the layouts of release 3.0 (routed DEFs
33b00fa3 and cc083e2b), signed off at 3.0 (r24); their benches gained the
tag patch and two runs at 4.0, which passed under all three of their
configurations with coverage, mutants and the netlist simulation (r32).
``make release`` in a clean clone of a2a14bd beside the lock, with an empty
HOME, rebuilt the three DEFs and signed them off under the four
configurations with the release bars, with every own check and the three
read-backs passing, in 6,730 s (run record
`r33 <../runs/r33_release_4_0.rst>`_). The commits after a2a14bd add run
records, documents and the picture, change the DRC window report
``scripts/drc_windows.py``, which no stage of the flow or sign-off reads,
and set the SRAM count a lane group once in the Makefile and share one rule
among the bench copies (0609589), after which the three routed DEFs and the
bench copies came out byte for byte as before.

The table below gives ``wpe_w128``'s figures (run record
`r32 <../runs/r32_w128_signoff.rst>`_) beside ``wpe``'s at 680 ps from the same
commit, whose layout is that of release 3.0 (r24).

.. list-table::
   :header-rows: 1
   :widths: 30 25 22 22

   * - Target
     - Specification
     - ``wpe_w128``
     - ``wpe`` at 680 ps
   * - Setup at SS, 680 ps
     - 0 ps or more, 20 ps uncertainty, 5% OCV
     - +11.4 ps
     - +66.4 ps
   * - Hold at FF
     - 0 ps or more, 8 ps uncertainty
     - +8.4 ps; SRAM pins +20.6 ps, read registers +177.4 ps
     - +8.5 ps
   * - Cycles per region-reference
     - at most 200 (192 by the own check)
     - 192.000
     - 192.000
   * - Power at TT, workload run
     - at most 72 mW (``wpe_w128``), 88.7 mW (``wpe``)
     - 68.36 mW
     - 77.08 mW
   * - Static IR drop, block's share
     - 2% of the 3% per rail
     - 1.19% (VDD)
     - 1.30% (VDD)
   * - Port-register skew, SS
     - within the port budgets (34 ps)
     - 7.9 ps
     - 9.7 ps
   * - Die, starting utilisation
     - ``wpe``'s slot (27,704 um2), 63% +/- 0.5
     - 244.30 x 113.40 um, 63.31%
     - 244.30 x 113.40 um, 63.19%
   * - Size
     - cells setting 113,000 (``wpe_w128``)
     - 55,813 synthesized, 59,916 placed
     - 55,458 and 59,624
   * - SLVT share
     - at most 32%
     - 6.10%
     - 11.00%
   * - Coverage, mutants
     - within the bars
     - 100/98.9%, 86.7/90.0%
     - 100/98.9%, 93.3/95.0%
   * - DRC
     - no violation beyond a stock block's
     - 0 in the sign-off draw and the draws of r34
     - 0 in 13 draws, 209 of 300 windows (r28)

What is new and why:

- ``WORD_ROWS`` of ``wpe`` selects a word of one or two rows, and
  ``rtl/wpe_w128.v`` sets it to 2. A 64-bit staging register holds the even
  row and the macro writes both rows at once; the candidate pass reads one
  word per two rows, and the read register takes its halves at two step
  edges, so each row reaches it at the same step as in ``wpe`` and the
  record latency is unchanged. The high half is taken at the edge at which
  the same macro may be read again, a hold relation that the sign-off times
  at FF (+177.4 ps at the read registers, ``make TOP=wpe_w128 sram_clock``)
  and two RTL assertions hold in simulation (design review W3).
- ``wpe`` and ``wpe_g3`` elaborate as before: their synthesized netlists
  and routed DEFs (33b00fa3, cc083e2b) come out of the new commit byte for
  byte, so their sign-off of 3.0 stands for their layouts.
- At 680 ps the first synthesis left 62.44% starting utilisation, under the
  window, so ``wpe_w128`` is synthesized at 625 ps as ``wpe`` is (63.31%)
  and laid out and signed off at 680 ps (W1; specification, section 16.2).
- The six macros stand three at each end of the south edge (plan B),
  which took 10 to 15% less wire and a third of the overflowing edges of
  the six together in the south-east (r27). The spare stage lays its grid
  over rows that end at different x (W2).
- Every block's bench is the locked bench with ``tb/wpe_tags.patch``,
  which gives the region tags their high bits in two new runs, plus the
  derivative's own patch. It catches the tag-bit mutant that the locked
  cases cannot reach, which took ``wpe_w128`` over the mutant bar (26 of
  30). A bench top ``wpe_bench`` adds a port check of the foreseen pop,
  which catches ``take_ahead`` stuck at 0 (r30).
- The DRC draws, IR with the mesh moved, the step-copy trace and the
  mutant survivors left open at 3.0 are answered in r28 to r30.
- CI adds ``wpe_w128``'s bench with coverage and mutants, its throughput
  and kit-model bench, its flow through routing with early sign-off and
  the own checks, and runs its steps in six lanes side by side. Run one
  after another, the steps would take about 35 minutes. A rehearsal of
  commit 581cf11 (``.ci/run`` in a clean clone, no HOME) passed its 39
  steps in 1,124 s, with the release run of r33 sharing the machine; the
  longest lane was ``wpe_g3``'s flow (r33). A rehearsal of 3765464, after
  the clean-up of 0609589, passed the same 39 steps in 468 s on an
  otherwise idle machine.

Beside the lock of release 4.0, releases 1.0 to 3.0 fail only the lock
check (``signoff run signoff/wpe.toml --only lock`` in clean clones of their
commits): 1.0 to 1.2 on ``signoff/wpe_1g6.limits.toml``,
``signoff/wpe_g3.limits.toml``, ``signoff/wpe_w128.limits.toml`` and
``tb/wpe_tb.sv``, and 2.0 and 3.0 on ``signoff/wpe_g3.limits.toml`` and
``signoff/wpe_w128.limits.toml``.

The picture below (``make TOP=wpe_w128 units``, copied to
``doc/layout_w128.png``) shows ``wpe_w128``'s routed block with every
standard cell coloured by its unit, the spare cell groups in olive, the
SRAMs outlined with their pin edges, and the pins. Routing, fill and taps
are left out.

.. image:: layout_w128.png
   :width: 800
   :alt: Routed wpe_w128 block of release 4.0 with its cells coloured by unit, three tall SRAMs at each end of the south edge

Open at release 4.0:

- The motion-estimation partition's owner has not yet accepted the
  north-edge pin list (``doc/interface.rst``, section 9, and
  ``doc/north_pins.rst``), which the three blocks share.
- ``tb/wpe_tags.patch`` is to be listed for the specification's lock at
  the next release, since it changes what the locked bench checks.
- Mutant survivors within the bars (r30): ``wpe`` 2 and 20 in the whole
  draw and 94 in the control draw, ``wpe_g3`` 2, 20 and 21 and 101,
  ``wpe_w128`` 1, 19, 20 and 30 and 100 and 110. Each is traced: the
  magnitude sign mutants (``wpe`` 2, ``wpe_w128`` 30) are proved unable to
  change an output by our own SAT runs, the fit-timing ones are never
  reached by the measured schedule, and the reset-value ones left every
  output equal in 48 runs. ``wpe_w128``'s 110 (the threshold handshake's
  acknowledge) makes SYNC_BUSY fall early with every record correct, which
  no stated bound can judge.
- The G = 3 threshold sweep lands over 48 of the classification's 77
  cycles; the late landings are those of the G = 2 sweep (design review D7).
- ``wpe``'s step copies to the clock gates lost 61.6 ps at 625 ps at 3.0,
  traced to synthesis mapping the buffer copies' enable in two stages and
  to the foreseen pop's load on the port copy (r29). No change was made,
  since the mapping follows any netlist change and the set keeps +125.1 ps.
- Two error records less than 21 ns apart, a clear of STATUS.ERROR
  between them and a compute reset at the second can still leave ERROR at
  0, since the second reaches it only through ERRORS; the interface states
  it (section 7), and a ninth register would close it.
- The pixel inputs carry the most hold buffers (491 at ``wpe_w128``, 617
  at ``wpe_g3``), from the minimum input delay of 0 at the mean clock
  arrival and the 5% derate on the capture clock path (r19, r24).
- The port's rule that every open cycle counts as a transfer still costs
  17.7 cycles a run on average under random back-pressure at G = 2 (r23).
- ``wpe_w128`` is synthesized at 625 ps, not at its own 680 ps, because
  the 680 ps netlist starts at 62.44%, under the floorplan's window
  (specification, section 16.2).
- ``wpe_w128``'s LEF view matches ``wpe``'s in every signal pin and in the
  M9 supply straps, but has 8 M8 strap ends at the east and west edges
  where ``wpe`` has 28; the top joins supplies on M9 alone.
- The SRAMs have typical timing and power views only, so their paths are
  estimates with a 10% derate, in the Liberty views too, and their power in
  the IR analysis is their Liberty power plus the 1.2 or 2.4 mW of the
  limits.
- DRC draws leave windows undrawn, most over the SRAMs: ``wpe`` 91 of 300
  (4 in the logic band), ``wpe_g3`` 139 of 420 (none in the logic band)
  (r28), and ``wpe_w128`` as r34 lists.
- The Liberty models cover ``func`` only and carry no power, and leave
  more input margin than the block's own constraints because they give
  clock tree paths rather than the mean register arrival. The GDS view is
  checked for presence only. G = 1 is not built.

4 Release 3.0
=============

Release 3.0 adds the derivative ``wpe_g3``: the same RTL at three lane
groups, eighteen SRAMs and 128 cycles per region-reference, closed at
1.47 GHz, which serves 23 channels of 2160p60 an instance (specification,
section 15). ``wpe`` and its two grades stay in the same slot with the same
pins and are built and signed off from the same commit. Release 3.0 is
commit 946cff8. ``make release`` in a clean clone of it, beside the lock
and with an empty HOME, rebuilt both routed DEFs, ended in SIGNOFF PASS
under the release bars for the three configurations (29 checks passed
each, the record check 16 of 16), and passed both blocks' own checks and
read-backs in 4,098 s (run record `r26 <../runs/r26_release_3_0.rst>`_).

The table below gives the release's figures for both blocks (run record
`r24 <../runs/r24_release_3_0_signoff.rst>`_), with release 2.0's for ``wpe``
(r19).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 20

   * - Target
     - Specification
     - ``wpe_g3`` at 680 ps
     - ``wpe`` at 625 / 680 ps
     - 2.0, 625 / 680 ps
   * - Setup at SS
     - 0 ps or more, 20 ps uncertainty, 5% OCV
     - +13.7 ps
     - +11.4 / +66.4 ps
     - +16.0 / +71.0 ps
   * - Hold at FF, SRAM pins included
     - 0 ps or more, 8 ps uncertainty
     - +8.4 ps, SRAM pins +13.7 ps
     - +8.5 ps, SRAM pins +14.9 ps
     - +8.3 ps
   * - Cycles per region-reference
     - at most 128 (``wpe_g3``), 192.23 (``wpe``)
     - 128.000
     - 192.000
     - 192.000
   * - Power at TT, workload run
     - at most 133 mW (``wpe_g3``), 88.7 mW (``wpe``)
     - 110.1 mW
     - 82.3 / 77.1 mW
     - 81.9 / 76.7 mW
   * - Static IR drop, block's share
     - 2% of the 3% per rail
     - 1.12% (VSS); mesh moved, at most 1.21%
     - 1.41 / 1.30% (VDD)
     - 1.35 / 1.24%
   * - Clock and port-register skew
     - port registers within the port budgets
     - 18.2 and 10.4 ps
     - 16.7 and 9.7 ps
     - 18.8 and 9.3 ps
   * - Outline, starting utilisation
     - 2.2:1 core at 63% +/- 0.5
     - 291.82 x 135.00 um, 62.98%
     - 244.30 x 113.40 um, 63.19%
     - 63.11%
   * - Size
     - cells setting 154,000 (``wpe_g3``), 110,000 (``wpe``)
     - 74,335 synthesized, 79,516 placed
     - 55,458 and 59,624
     - 55,537 and 59,353
   * - SLVT share
     - at most 32%
     - 8.41%
     - 11.00%
     - 11.02%
   * - Coverage, mutants
     - within the bars
     - 100/98.9%, 86.7/95.0%
     - 100/98.9%, 90.0/90.0%
     - 100/98.9%, 93.3/90.0%
   * - DRC
     - no violation beyond a stock block's
     - 0 in 7 draws, 254 of 420 windows
     - 0 in the sign-off draw
     - 0 in 13 draws

What is new and why:

- ``rtl/wpe_g3.v`` instantiates ``wpe`` with ``LANE_GROUPS`` = 3, and
  ``make TOP=wpe_g3`` builds it; every stage, own check and view follows
  ``TOP``. Its sign-off configuration includes the locked
  ``signoff/wpe_g3.limits.toml``, the shared ports, crossings and IR share,
  and feed points from its own grid; the G = 2 power goal moved to
  ``signoff/wpe.power.toml``.
- The port's ``px_ready`` flop now counts the next cycle's pop. Without
  it G = 3 takes three beats in five cycles (158.94 cycles per RR on the
  workload), and G = 2 lost cycles after every stall: the back-pressure
  run with seed 1 now ends at cycle 6,661 at 625 ps, against 6,868 at
  release 2.0. Because the rule holds at G = 2 too, ``wpe`` was laid out
  and signed off again at both grades (r23, r24).
- The fit keeps its schedule. An RTL assertion holds its budget of 256/G
  steps from an RR's last beat, which it meets in 61 steps at G = 3 (r23).
- The derivative's bench is the locked bench with ``tb/wpe_g3.patch``
  (module, ID, cycle limit and the beat offsets of the reset and threshold
  runs), built by ``make bench_g3``; its ten runs pass at G = 3 (r23).
- ``wpe_g3``'s floorplan keeps ``wpe``'s north pins to the micrometre,
  groups 0 and 1 in the south row and group 2 in two columns at the east
  edge, with a supply ring in the margin (r22).
- CI adds the G = 3 bench with coverage and mutants, its exact throughput,
  and ``wpe_g3``'s flow through routing with its early sign-off and own
  checks. A rehearsal of commit 9f4d9c4 passed its 26 steps in 1,359 s
  (r26).

The picture below (``make TOP=wpe_g3 units``, copied to
``doc/layout_g3.png``) shows ``wpe_g3``'s routed block of release 3.0 in
the same way as that of ``wpe_w128`` in section 2. The picture of ``wpe``'s
block of release 3.0 (``make units``, ``doc/layout.png``) is in the README.
Release 4.0 rebuilds both layouts byte for byte.

.. image:: layout_g3.png
   :width: 800
   :alt: Routed wpe_g3 block of release 3.0 with its cells coloured by unit, SRAM row and two SRAM columns at the east edge

5 Release 2.0
=============

Release 2.0 is the block's next full-layer revision: the compute clock goes
from 680 ps to 625 ps in release 1.2's slot, pins, grid and function, so
that one instance serves 17 channels of 2160p60 instead of 15, and the same
layout is signed off at both grades. Release 2.0 is commit 6e11b46. ``make
release`` in a clean clone of it, beside the lock and with an empty HOME,
rebuilt the routed DEF 6f2414c9, ended in SIGNOFF PASS under the release
bars for both configurations (29 checks passed each, the record check 16 of
16), and passed every own check and the read-back of the views in 2,429 s
(run record `r21 <../runs/r21_release_2_0.rst>`_). A CI rehearsal of that
commit passed its 15 steps in 582 s. The commits after it add run records and
documents and rewrite two scripts whose outputs stay byte-identical (the
repair-buffer table on the 2.0 and 1.2 layouts, every hand-off view);
``make release`` was not run again on them.

What changed and why. Timed at 625 ps, release 1.2's layout missed setup
by 42.8 ps over 635 endpoints, in the candidate rows' SATD adders, the
stream port's queue, the lanes' sums and a few smaller classes. Synthesis
at 625 ps builds the adders faster, which closed every class but one, at
142 um2 more cells. The exception was the pixel inputs, whose 300 ps
budget is fixed in ns and whose push and identifier compare no layout
setting could shorten. Those inputs now go straight into a port register
with no logic in front of it, clocked through gates that ``px_ready``
enables, which is the beat queue's second entry; the tail entry and the
head's multiplexer went, which took the starting utilisation from 63.59%
back to 63.11%, and a beat reaches the head one cycle later. A retiming
of the candidate rows and the lanes was built and not taken: it gained no
setup at sign-off and took the utilisation below the window. In the flow,
the scan chains are now ordered along the clock tree's gates and leaves
after it is built, hold is repaired once on global routes with the kit's
delay cells, the SRAM pins' extra hold margin follows the measured
estimate-to-extraction step, and the placer's trial buffers are taken
back. That took the repair buffers from 9,366 to 2,459 (run record r19
gives each class and cause). Release 1.2's held error flag moved from
the ECO's patch into ``rtl/``, so ``eco/`` holds no patch, and the ECO
stage stays in the Makefile for a later change; it last ran at release
1.2.

.. list-table:: Release 2.0 against release 1.2, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.2 (r16, 680 ps)
     - 2.0 at 625 ps (r19)
     - 2.0 at 680 ps (r19)
   * - Setup at SS / hold at FF (ps)
     - +12.2 / +3.5
     - +16.0 / +8.3
     - +71.0 / +8.3
   * - Power at TT (mW), goal at most 88.7
     - 78.0
     - 81.9
     - 76.7
   * - Energy over the workload run (nJ)
     - 531.0
     - 513.7
     - 522.1
   * - Clock skew / port-register skew (ps)
     - 19.1 / 8.4
     - 18.8 / 9.3
     - 18.8 / 9.3
   * - Starting utilisation
     - 62.88%
     - 63.11%
     - 63.11%
   * - Placed cells / repair buffers
     - 63,268 / 7,548
     - 59,353 / 2,459
     - the same layout
   * - SLVT share
     - 8.24%
     - 11.02%
     - 11.02%
   * - SS model's minimum period
     - 667.9 ps
     - 609.0 ps
     - 609.0 ps

The hand-off views are written from the 2.0 layout, with the SDC of each
grade (``wpe_1g6_func.sdc`` and ``wpe_1g6_shift.sdc`` at 625 ps beside
``wpe_func.sdc`` and ``wpe_shift.sdc`` at 680 ps). Their pins equal release
1.2's (the LEF's 577 pins, supplies included), the ``clk`` tree reaches
the registers 8 to 12 ps earlier, and the integration notes give the
grade, the latency, the clock insertion and the power of each grade.

Targets and results
-------------------

Each target of the requirements is listed below with the figure measured
on the routed layout of release 2.0 (commit 1c99f6d, routed DEF 6f2414c9)
and the run that gave it. Where a figure depends on the grade, the 1.6 GHz
figure comes first. Release 1.2's figure (runs r15 and r16) is given where
it differs.

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Compute clock, setup at SS 0.63 V 100 C
     - 625 ps at 1.6 GHz, 680 ps at 1.47 GHz
     - +16.0 ps at 625 ps, +71.0 ps at 680 ps (1.2: +12.2 at 680)
     - r19 (sign-off slack, both)
   * - Hold at FF
     - 0 ps or more with 8 ps uncertainty, SRAM pins included
     - +8.3 ps worst slack (1.2: +3.5, base +8.2); SRAM pins +22.3 ps
     - r19 (sign-off slack, make sram_clock)
   * - Fabric clock
     - 2 ns, asynchronous
     - met in every mode and corner
     - r19 (sign-off slack)
   * - Uncertainty, OCV
     - 20 ps setup, 8 ps hold, 5%
     - in the SDC, judged by sign-off
     - r19 (sdc)
   * - Modes
     - func, and shift at 200 MHz
     - both timed at SS, TT and FF, at both grades
     - r19 (slack)
   * - Port budgets
     - stream 300 ps, record 270 ps, AHB 1.0 ns
     - set at the mean clock arrival; port skew 9.3 ps (1.2: 8.4); clock
       skew 18.8 ps (1.2: 19.1); pixel inputs +43.0 ps setup at 625 ps
       under the block's SDC (1.2: +16.3 at 680)
     - r19 (sdc, clocks, make port_margins)
   * - Throughput
     - at most 192 cycles per region-reference at 1.6 GHz (exactly at
       most 192.23), 200 at 1.47 GHz
     - 192; 9,024 cycles over 47, 192.000
     - r19 (bench workload, make throughput)
   * - STATUS.ERROR for every error record
     - every record with the error flag sets it
     - also for records sent up to edge A+1 of a compute reset, now in
       the RTL
     - r19 (bench ``+test=error_reset``)
   * - Outline
     - fixed slot, die at most 27,704 um2; 2.2:1 core at 63% starting
       utilisation
     - die 244.30 x 113.40 um, 27,703 um2; core 239.98 x 109.08 um
       (2.200), 63.11% at the floorplan (1.2: 62.88%)
     - r19 (goals, make utilisation, check_floorplan)
   * - Pins
     - stream and record north, in the partition's order; AHB, clocks
       and scan west
     - 468 north pins in order, 107 west; ``doc/north_pins.rst``
       unchanged; the LEF's 577 pins equal 1.2's
     - r19 (make north_pins, pin_order, lef_pins)
   * - Layers
     - signals M1 to M7, grid on M8 and M9
     - no signal above M7; mesh on M8 and M9
     - r19 (routing)
   * - Static IR drop
     - 3% per rail with 1.2 mW per SRAM, 2% of it the block's share
     - VDD 1.35%, VSS 0.59% at 625 ps; 1.24%, 0.54% at 680 ps
     - r19 (ir, goals)
   * - Power at TT, whole workload run, 1.2 mW added per SRAM
     - at most 88.7 mW at each grade
     - 81.9 mW at 625 ps (513.7 nJ over 6,273.29 ns), 76.7 mW at 680 ps
       (522.1 nJ); 1.2: 78.0 mW, 531.0 nJ
     - r19 (power, goals)
   * - Threshold mix
     - SLVT at most 32% of cells
     - SLVT 11.02% (1.2: 8.24%)
     - r19 (make vt_share)
   * - Size
     - at most 110,000 cells (twice the trial synthesis's 55,000),
       twelve SRAMs
     - 55,537 synthesized; 59,353 placed, 552 of them spare cells (1.2:
       63,268); 2,459 repair buffers (1.2: 7,548); twelve SRAMs
     - r19 (size, placement, make repair_buffers)
   * - Stall enable and weight broadcast
     - report at SS with worst slack and endpoint count
     - see the report below
     - r19 (make critical_paths)
   * - Random back-pressure on both streams
     - record for record against the model
     - passes (two seeds) at both grades
     - r19 (bench)
   * - DRC
     - no violation of the kit's rules beyond a stock block's
     - 0 in each of thirteen draws of 60 windows (the sign-off draw and
       seeds 1 to 12), 209 of the 300 windows covered
     - r19 (drc), r20 (seeds 1 to 12, make drc_windows)
   * - Hand-off views
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both
       grades
     - read back in a two-instance top at 625 ps; SS model's minimum
       period 609.0 ps (1.2: 667.9); every port margin positive
     - r19 (make check_views)

Stall-enable and weight-broadcast paths
---------------------------------------

The report below was made by ``make critical_paths`` (r19) on the routed
layout of release 2.0 with the sign-off run's SS parasitics, at 625 ps in
func mode. Release 1.2's figures at 680 ps (r16) were +174.4, +321.4,
+308.0, +343.9 and +60.3 ps. The five clock gates of the stream port's
head take the pop, so the first set has five more endpoints.

.. code-block:: text

   stall enable, step copies to clock gates     worst slack   186.7 ps   endpoints    56   failing 0
   stall enable, step copies to their own terms worst slack   172.0 ps   endpoints    24   failing 0
   weight broadcast, table to group registers   worst slack   244.6 ps   endpoints    48   failing 0
   weight broadcast, group registers to rows    worst slack   261.4 ps   endpoints    56   failing 0
   weight copies into the multipliers           worst slack    44.7 ps   endpoints   352   failing 0

6 Release 1.2
=============

Release 1.2 makes the block ready for changes in metal alone and closes
review finding R16 by such a change, under the requirements' rule for
ECOs: the frozen design's RTL and scripts stay as they are, the ECO is a
script on its routed database, and the RTL and test changes are patches in
``eco/`` that make applies to a copy. Release 1.2 is commit 538a871, where
``make release`` in a clean clone built the base and the ECO and signed
both off under the release bars (29 and 30 checks passed), with every own
check and the read-back of the views passing (run record
`r18 <../runs/r18_release_1_2.rst>`_); the commits after it change run records
and documents only.

What changed and why. An error record sent at edge A+1 of a compute reset
advances the error count one ``clk`` period before the reset clears it,
and in most phases no ``hclk`` edge samples the new count, so STATUS.ERROR
could stay 0; the interface stated that window. No scheme on the ``hclk``
side of the count can close it, so the error is now also held on the
``clk`` side in a flag that the compute reset leaves alone, passed to
``hclk`` by a four-phase handshake of its own (specification, section
8.2). The change is six flops and ten gates. The base first received 552
spare cells in 32 groups, denser by the register file and the control
units, with non-scan flops outside the chains (specification, section
9.8), and was signed off (r15). ``make eco`` then synthesises the patch
onto the spares' masters, maps it onto the nearest spares of the routed
base, and routes only the 25 nets that it changed, with every other net
held (specification, section 14).

.. list-table:: Release 1.2 against release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - 1.2 base (r15)
     - 1.2 (r16)
   * - Error record at edge A+1 sets STATUS.ERROR (``+test=error_reset``)
     - no, fails
     - no, the same RTL
     - yes, passes
   * - Cells added, removed, moved, resized by the ECO
     - n/a
     - n/a
     - 0, 0, 0, 0
   * - Nets rerouted by the ECO (goal at most 25)
     - n/a
     - n/a
     - 25
   * - Power at TT (mW), goal at most 88.7
     - 78.8
     - 78.0
     - 78.0
   * - Setup at SS / hold at FF (ps)
     - +13.7 / +8.9
     - +12.2 / +8.2
     - +12.2 / +3.5
   * - Clock skew / port-register skew (ps)
     - 15.6 / 5.6
     - 14.7 / 7.2
     - 19.1 / 8.4
   * - Clock tree buffers
     - 463
     - 372
     - 372
   * - Placed cells, spares included
     - 62,918
     - 63,268
     - 63,268
   * - IR drop VDD / VSS (%)
     - 1.29 / 0.54
     - 1.24 / 0.56
     - 1.24 / 0.56

Costs. The hold margin at FF fell to +3.5 ps on the path from ``hresetn``
into the handshake's acknowledge flop, because the spare DFFHQNx1 asks
twice the scan flop's hold time; the first mapping, which clocked one
flop from a leaf high in the tree, missed hold by 24 ps and was corrected
(r16). The clock skew rose by 4.4 ps. The spares cost 64.6 um2 of cell
area and no measurable power. The clock tree's growth at release 1.1 was
traced to a spread of the tree builder between trees that hold and ease
its slew aim, which follows the placement; the base landed on an eased
tree (r15).

The hand-off views are written from the ECO's layout. Their pins equal
release 1.1's (the LEF's 577 pins, supplies included); the ``clk`` tree
reaches the registers 9 to 16 ps later; the AHB inputs keep +2.9 ps of
hold at FF under the block's own constraints, on the path from ``hresetn``
into the ECO's acknowledge flop; and the integration notes give the
figures and the behaviour change.

Releases 1.2, 1.1 and 1.0 are built from their own commits: ``git
checkout 538a871``, ``306beac`` or ``606c96f`` in a clean clone, then
``make release``, as sections 5 to 7 say (runs r18, r14 and r11). Beside
the lock of release 2.0 (r20), the sign-off of each of them fails only its
lock check, on the two files that the lock gained or changed since,
``signoff/wpe_1g6.limits.toml`` and ``tb/wpe_tb.sv`` with the
``error_reset`` run, and it runs no further check after that failure
(``signoff run signoff/wpe.toml --only lock`` in clean clones of the three
commits, ``runs/signoff/r20_old_releases_lock.txt``). Each builds as
was built and signed off beside the lock of its own time.

7 Release 1.1
=============

Release 1.1 brings the power of each instance down in release 1.0's slot,
with the same pins, the same function and the same locked testbench, and
stays signed off. Release 1.1 is built from commit 306beac (run record
`r14 <../runs/r14_release_1_1.rst>`_), where ``make release`` in a clean clone
ended in SIGNOFF PASS under the release bars (29 checks passed, 5 not
applicable), with every own check and the read-back of the views passing;
the commits after it change documents and run records only.

What changed and why. The sign-off power run of release 1.0 gave 49.5 of
its 96.5 mW of instances to the SRAM macros, 47.5 mW of it the internal
energy that the macro's Liberty charges on every clock edge whatever
``ce_in`` is, while each macro's clock gate opened on every step. Release
1.1 adds each macro's registered chip enable (high 30.7% of the workload's
time) to the enable of that one gate, so the macro is clocked only when
accessed; no gate stage is added in front of it. Assertions in the RTL
hold the properties that this relies on, and the locked bench also passes
with the kit's own macro model. The flow gives the hold repair 15 ps more
at the SRAM clock pins, repairs setup on failing paths only, and repairs
slew again after the hold buffers (run record r12).

.. list-table:: Release 1.1 against release 1.0, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0 (r08)
     - 1.1 (r12)
   * - Power at TT (mW), goal at most 88.7
     - 110.9
     - 78.8
   * - of it the SRAM macros, with the 1.2 mW each (mW)
     - 63.9
     - 31.0
   * - Energy over the whole 6,805.29 ns workload run (nJ)
     - 754.9
     - 536.2
   * - Setup at SS / hold at FF (ps)
     - +10.9 / +7.7
     - +13.7 / +8.9
   * - SRAM clock insertion SS / FF, mean (ps)
     - 251.0 / 152.0
     - 239.0 / 143.0
   * - Worst hold at the SRAM pins, FF (ps)
     - +8.8
     - +26.1
   * - Clock skew (ps)
     - 12.1
     - 15.6
   * - IR drop, worst over the mesh placements (%)
     - 1.42
     - 1.30
   * - SLVT share (%)
     - 7.3
     - 8.4

The power saving on the macros is a figure of the kit's SRAM model, whose
views are typical only. Release 1.1 gives away 3.5 ps of clock skew and
50.8 ps of the step enable's slack to the clock gates (still +200.0 ps).
The hand-off views keep their pins (the LEF's 577 pins equal 1.0's), and
their clock insertion moved: ``clk`` about 10 ps earlier, ``hclk`` 14 to
22 ps later; the integration notes give the figures and 78.8 mW per
instance.

``make release`` in a clean checkout of the release commit builds every
stage to GDS, runs the sign-off under the release bars (which compare the
figures with those that run record r12 wrote to ``runs/signoff.csv``),
every own check, and the hand-off views with their read-back.

8 Release 1.0
=============

Release 1.0 is built from commit 606c96f (run record r11), where
``make release`` ended in SIGNOFF PASS under the release bars (29 checks
passed, 5 not applicable). An earlier release sign-off of commit 75e267a,
run by hand, is run record `r10 <../runs/r10_release.rst>`_. Release 1.0 is
still built from its own commit, whose configuration, flow and
``runs/signoff.csv`` are those of 1.0: ``git clone`` the repository, ``git
checkout 606c96f`` and ``make release``, in a folder beside the
specification's lock so that the lock check compares it. ``make release``
in a clean checkout of that commit builds every stage to GDS, runs the
sign-off under the release bars, every own check, and writes the hand-off
views to ``build/wpe/handoff/``: ``wpe.gds``, ``wpe.lef``, ``wpe.v``,
``wpe_SS.lib``, ``wpe_TT.lib``, ``wpe_FF.lib``, the SPEF of each corner
from the sign-off extraction, ``wpe_func.sdc`` and ``wpe_shift.sdc``; it
reads them back in a two-instance top and writes the commit to
``build/wpe/handoff/commit``. ``make handoff`` writes the views alone after
a sign-off run on the same layout. The integration notes describe each
view.

Open at the release:

- the motion-estimation partition owner's acceptance of the north-edge pin
  list;
- the SRAM's typical-only timing and power view, so paths and power
  through it are estimates;
- the five mutants that survive, each shown to change no output (r03);
- the ``STATUS.ERROR`` window before a compute reset (review finding R16);
- the 138 of 300 die windows that no DRC draw covered;
- the other open items of the README's status at that release.
