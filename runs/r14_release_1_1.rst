=====================================
r14 Release 1.1 built by make release
=====================================

``make release`` ran in a clean clone of commit 306beac, with an empty
``HOME``, in a folder beside the specification's lock so that the lock
check compared it. It rebuilt every stage to GDS (routed DEF SHA-256
7a5bf25f, the same as run r12), ran
``signoff run signoff/wpe.toml -j 8 --release``, every own check (the
kit-model bench among them), and the hand-off views with their read-back,
and wrote the commit beside the views. The sign-off run ended in SIGNOFF
PASS, with 29 checks passed and 5 not applicable (frozen, antenna, rebuilt,
levels, faults); its last check ended 1,084 s after the start, with twelve
DRC draws of run record r13 running on the same machine.
``runs/signoff/r14_release_summary.txt`` holds its printed summary.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=27703 ... power_mw=78.795 period_ns=0.68 setup_slack_ns=0.01372 hold_slack_ns=0.008853 ...
   SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   vt_share: PASS SLVT 8.41% of cells, limit 32%
   check_floorplan: all passed
   check_route: PASS
   eqcheck: PASS  build/wpe/final.v equals the RTL with scan_en = 0 (15 s)
   xcheck: PASS  RTL and build/wpe/final.v: outputs known in 536 clk and 182 hclk cycles after reset, beats taken 244, records sent 1 (1 s)
   scansim: PASS  8 chains of build/wpe/final.v shift a 256-bit pattern, lengths 1606 1606 1606 1606 1606 1606 1606 160 (3 s)
   PASS  bench        13 of 13 items passed, 27 s      (kit_model_bench)
   check_views: clock_SS PASS wpe_SS.lib: clk 195.4 to 227.1 ps, middle 211.2 ps, minimum period 666.3 ps; hclk 71.2 to 78.0 ps, middle 74.6 ps, minimum period 1121.0 ps
   check_views: PASS
   release: built from commit 306beac350a10da180d7d15bd06f645cb028a507

The record check compared the figures with those that r12 wrote to
``runs/signoff.csv``. ``scripts/compare_lef_pins.py`` found the 577 pins of
the released LEF, supplies included, equal to those of release 1.0's LEF.

Release 1.0 still builds from its own commit: ``make release`` in a clean
clone of commit 606c96f beside the same lock (which now holds the
testbench too), with an empty ``HOME``, rebuilt the routed DEF f2d23e89 of
r08 and r11, and its sign-off run ended in SIGNOFF PASS under the release
bars (29 passed, 5 not applicable; lock 3 of 3, record 16 of 16 against
1.0's ``runs/signoff.csv``: power_mw 110.92, setup +10.9 ps, hold +7.7 ps).
Its own checks and the read-back of its views passed, and it wrote commit
606c96f beside the views.

The continuous integration of commit 306beac, from a clean clone with an
environment holding only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` and no
``HOME`` (``.ci/run``), ended with 12 steps passed and 0 failed in 506 s;
the kit-model bench is its new step.

Not part of the release: the acceptance of the north-edge pin list by the
motion-estimation partition's owner, which is open, and the 89 windows of
the die that no DRC draw covered (r13).
