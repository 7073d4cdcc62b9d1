====================================
r11 Release 1.0 built by make release
====================================

``make release`` ran in a clean clone of commit 606c96f, with an empty
``HOME``, in a folder beside the specification's lock so that the lock
check compared it. It rebuilt every stage to GDS (routed DEF SHA-256
f2d23e89, the same as runs r08 and r10), ran
``signoff run signoff/wpe.toml -j 8 --release``, every own check, and the
hand-off views with their read-back, and wrote the commit beside the
views. The sign-off run ended in SIGNOFF PASS in about 843 s, with 29
checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
faults); ``runs/signoff/r11_release_summary.txt`` holds its printed
summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=27703 ... power_mw=110.92 period_ns=0.68 setup_slack_ns=0.010895 hold_slack_ns=0.007696 ...
   SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: all passed
   eqcheck: PASS  build/wpe/final.v equals the RTL with scan_en = 0 (16 s)
   scansim: PASS  8 chains of build/wpe/final.v shift a 256-bit pattern
   check_views: clock_SS PASS wpe_SS.lib: clk 208.7 to 236.2 ps, minimum period 669.1 ps
   check_views: PASS
   release: built from commit 606c96f29439caedbd5d6de86b798d736fb324b4

The target was first seen to refuse a checkout with a changed Makefile
(exit 2). A first ``make release`` of the same commit in a folder without
the lock also passed, with the lock check not applicable (28 passed).

The continuous integration of commit 606c96f, from a clean clone with an
empty environment and ``HOME`` (``.ci/run``), ended with 11 steps passed
and 0 failed in 498 s.

Not part of the release: the acceptance of the north-edge pin list by the
motion-estimation partition's owner, which is open, and the 138 windows of
the die that no DRC draw covered.
