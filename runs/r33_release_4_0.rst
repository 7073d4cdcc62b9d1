================================
r33 Release 4.0 by make release
================================

``make release`` ran in a clean clone of commit a2a14bd beside the
specification's lock, with an empty environment apart from ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, a ``HOME`` with nothing in
it, and ``build/`` a link to an empty folder. It ended with exit 0 after 6,730 s and wrote ``release: built from commit
a2a14bde1969aed5f72cf0c3fa45b5deb93441e0``.

It built the three blocks from synthesis to GDS. The routed DEFs came out
as 33b00fa3 (``wpe``), cc083e2b (``wpe_g3``) and 25463fb8 (``wpe_w128``),
SHA-256: the first two are release 3.0's layouts (r24, r26) and the third
is the layout that run record r32 signed off. ``signoff run`` with
``--release`` under the four configurations ended as the table below
shows, each with the lock compared and the record check against
``runs/signoff.csv``. The verdict lines are in
``runs/signoff/r33_release_summary.txt``.

============== ============ ========= ========= =========== ========= ========
Configuration  Verdict      Checks    Setup SS  Hold FF     Power TT  Record
============== ============ ========= ========= =========== ========= ========
``wpe_1g6``    SIGNOFF PASS 29 passed +11.4 ps  +8.5 ps     82.30 mW  16 of 16
``wpe``        SIGNOFF PASS 29 passed +66.4 ps  +8.5 ps     77.08 mW  16 of 16
``wpe_g3``     SIGNOFF PASS 29 passed +13.7 ps  +8.4 ps     110.07 mW 16 of 16
``wpe_w128``   SIGNOFF PASS 29 passed +11.4 ps  +8.4 ps     68.36 mW  16 of 16
============== ============ ========= ========= =========== ========= ========

Five checks were not applicable in each run (frozen, antenna, rebuilt,
levels, faults). The cycles per RR were 192, 192, 128 and 192, and the
figures equal those of runs r24 and r32.

The own checks of each block passed, ``kit_model_bench`` with each block's
bench and macro model included, ``check_views`` passed on the three
blocks' views, and ``make lef_pins`` found ``wpe_w128``'s 577 pins equal to
those of ``wpe``'s view with the supplies compared on M9.

The earlier releases were checked beside the current lock by ``signoff run
signoff/wpe.toml --only lock`` in clean clones of their tags. Each fails
the lock check alone and runs nothing after it, as the table below shows.

======== ======= ==========================================================
Release  Commit  Locked files missing or changed
======== ======= ==========================================================
1.0      606c96f ``signoff/wpe_1g6.limits.toml``, ``signoff/wpe_g3.limits.toml``,
                 ``signoff/wpe_w128.limits.toml``, ``tb/wpe_tb.sv``
1.1      306beac the same four
1.2      538a871 the same four
2.0      6e11b46 ``signoff/wpe_g3.limits.toml``, ``signoff/wpe_w128.limits.toml``
3.0      946cff8 the same two
======== ======= ==========================================================

CI was rehearsed on commit 581cf11, which differs from a2a14bd in run
records and documents only, by ``.ci/run`` in a clean clone with no HOME,
while the release ran beside it. Its 39 steps passed in 1,124 s. The steps
run in six lanes side by side; the longest lanes were ``wpe_g3``'s flow
(1,123 s: flow 268 s, routed-layout check 550 s, early sign-off 227 s) and
``wpe_g3``'s bench with coverage and mutants (1,015 s). Run one after
another, the steps would take about 2,100 s by the step times of r31,
above CI's 30 minutes, which is why they run side by side.

The commits after a2a14bd add run records, documents and the layout
picture, change ``scripts/drc_windows.py`` (run record r34), which no
stage of the flow or sign-off reads, and in 0609589 set the SRAM count a
lane group once in the Makefile, where three scripts had kept the same
table, and give the three bench copies one rule. After 0609589 every flow
stage of the three blocks ran again and gave the routed DEFs 33b00fa3,
cc083e2b and 25463fb8, the bench copies were byte-identical, and
``check_floorplan``, ``vt_share``, ``port_skew``, ``sram_clock``,
``critical_paths`` and ``kit_model_bench`` gave the same results. CI was
rehearsed again on 3765464 in the same way: 39 steps passed in 468 s, with
nothing else running. ``make
release`` was not run again on them.
