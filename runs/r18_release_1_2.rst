=====================================
r18 Release 1.2 built by make release
=====================================

``make release`` ran in a clean clone of commit 538a871, with an empty
``HOME``, in a folder beside the specification's lock so that the lock
check compared it. It rebuilt the base to GDS (routed DEF 97857178, as in
r15) and the ECO on it (routed DEF 8b36eacb, as in r16), ran both sign-off
runs under the release bars, the own checks of both layouts, and the
hand-off views of the ECO with their read-back, and wrote the commit beside
the views, in 41 minutes. ``runs/signoff/r18_release_summary.txt`` holds
the verdict lines.

.. code-block:: text

   eco_compare: PASS  25 nets changed, 0 of them not listed, 0 listed nets unchanged, of 68909 nets
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 192 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xcheck: PASS  RTL and build/eco/final.v: outputs known in 536 clk and 182 hclk cycles after reset, ...
   scansim: PASS  8 chains of build/eco/final.v shift a 256-bit pattern, lengths 1606 ... 160 (3 s)
   check_views: PASS
   compare_lef_pins: PASS  all 577 pins equal, supplies included
   release: built from commit 538a8711ee48d1a349a1027d90459df14ef50c6a

The record checks compared each run's figures with those that r15 and r16
wrote to ``runs/signoff.csv``. Every own check of the base (Vt share,
utilisation, port skew, pin order, feed points, north pins, floorplan and
chains, routed layout, equivalence, four-state, scan shift, kit-model
bench) and of the ECO (Vt share, utilisation, north pins, routed layout,
stall-enable report, four-state, scan shift, locked bench on the patched
RTL) passed.

A first ``make release`` of commit 2a40512 failed: ``make eco`` did not
build the patched design's synthesis, which the ECO's sign-off reads as its
reference, so size, equiv and gatesim could not run and the record check
missed ``synth_cells``. The base's sign-off had passed under the release
bars in that run (29 passed). Commit 538a871 adds the synthesis to ``make
eco``; the layouts did not change.

Release 1.1 still builds from its own commit: ``make release`` in a clean
clone of commit 306beac beside the same lock, with an empty ``HOME``,
rebuilt the routed DEF 7a5bf25f of r12 and r14, and its sign-off ended in
SIGNOFF PASS under the release bars (29 passed, 5 not applicable; record
16 of 16: power_mw 78.795, setup +13.7 ps, hold +8.9 ps); its own checks and
the read-back of its views passed, and it wrote commit 306beac beside the
views (22 minutes, part of it beside the 1.2 run).

Release 1.0 still builds from its own commit too: ``make release`` in a
clean clone of commit 606c96f beside the lock, with an empty ``HOME``,
rebuilt the routed DEF f2d23e89 of r08 and r11, and its sign-off ended in
SIGNOFF PASS under the release bars (29 passed, 5 not applicable; power_mw
110.92); its own checks and the read-back of its views passed, and it
wrote commit 606c96f beside the views.

The continuous integration of commit 538a871, from a clean clone with an
environment holding only ``PATH`` and ``FLOW_HOME`` and no ``HOME``
(``.ci/run``), ended with 18 steps passed and 0 failed in 760 s, beside the
1.0 release run; the ECO (its routing, the patched bench, the locked bench
on the patched RTL, the routed-layout check, four-state and scan shift) is
its six new steps.

Not part of the release: the acceptance of the north-edge pin list by the
motion-estimation partition's owner, which is open, and the two windows
with rerouted nets and the 88 others that no DRC draw covered (r17).
