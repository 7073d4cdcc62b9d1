===============
r10 Release 1.0
===============

Release 1.0 is the layout and configuration of commit 75e267a, the routed
DEF of run r08 (SHA-256 f2d23e89), which a clean clone rebuilt byte for
byte. ``signoff run signoff/wpe.toml -j 8 --release`` applied the release
bars, under which no item may be open, and compared the run's figures with
those recorded in ``runs/signoff.csv`` by run r08. It ended in SIGNOFF PASS
in 849 s, with 29 checks passed and 5 not applicable (frozen, antenna,
rebuilt, levels, faults). ``runs/signoff/r10_release_summary.txt`` holds
its printed summary.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=27703 ... power_mw=110.92 period_ns=0.68 setup_slack_ns=0.010895 hold_slack_ns=0.007696 ...
   SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the run, ``make check_views`` wrote the hand-off views again from
this run's extraction and passed, with the same figures as run r09 (SS
model minimum period 669.1 ps).

The continuous integration of the same commit was run from a clean clone
with an empty ``HOME`` (``.ci/run``) and ended with 11 steps passed and 0
failed in 457 s.

Not part of the release: the acceptance of the north-edge pin list by the
motion-estimation partition's owner, which is open, and the 138 windows of
the die that no DRC draw covered.
