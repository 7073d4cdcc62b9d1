================================
r41 Release 4.1 by make release
================================

``make release`` ran in a clean clone of commit 33b3246 beside the
specification's lock, with an empty environment apart from ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, a ``HOME`` with nothing in
it, and ``build/`` a link to an empty folder. It ended with exit 0 after
5,882 s and wrote ``release: built from commit 33b32464ea10cbd0d02796540d78563c0fc59367``. The three
blocks ran side by side, each with its own log, and took turns at the four
whole sign-off runs.

1 Layouts and views
===================

Each block was built from synthesis to GDS. The routed DEFs came out as
33b00fa3 (``wpe``), cc083e2b (``wpe_g3``) and 25463fb8 (``wpe_w128``),
SHA-256, the layouts of release 4.0, and the GDS files, now written
without time stamps, as 51167e49, 412409ca and fbd190aa, the hashes that
the committed manifests name. The same GDS hashes came from the writes of
run record r39 and from CI's rehearsal (section 5), so clean builds give
one GDS.

Each block's extraction-only sign-off run (``signoff run
signoff/<top>.toml --only parasitics``, in ``build/signoff/<top>-parasitics``)
came before its views, and ``make handoff`` wrote the views from it. The
whole runs then compared the committed views with those just built.

The blocks took 2,366 s (``wpe_w128``), 4,724 s (``wpe_g3``) and 5,882 s
(``wpe``, with its two configurations), side by side. Each whole run took
about 10 to 25 minutes, and the blocks waited for each other's whole runs.

2 Sign-off
==========

``signoff run`` with ``--release`` under the four configurations ended as
the table below shows, each with the lock compared, ``rebuilt`` comparing
every committed view of the block with the one just built, and the record
check against ``runs/signoff.csv``. The verdict lines and the checks of
the views are in ``runs/signoff/r41_release_summary.txt``.

============== ============ ========= ========= ======= ========= ======== ========
Configuration  Verdict      Checks    Setup SS  Hold FF Power TT  Rebuilt  Record
============== ============ ========= ========= ======= ========= ======== ========
``wpe_1g6``    SIGNOFF PASS 30 passed +11.4 ps  +8.5 ps 82.30 mW  17 of 17 16 of 16
``wpe``        SIGNOFF PASS 30 passed +66.4 ps  +8.5 ps 77.08 mW  17 of 17 16 of 16
``wpe_g3``     SIGNOFF PASS 30 passed +13.7 ps  +8.4 ps 110.07 mW 11 of 11 16 of 16
``wpe_w128``   SIGNOFF PASS 30 passed +11.4 ps  +8.4 ps 68.36 mW  11 of 11 16 of 16
============== ============ ========= ========= ======= ========= ======== ========

Four checks were not applicable in each run (frozen, antenna, levels,
faults); ``rebuilt``, not applicable at 4.0, passed. The cycles per RR
were 192, 192, 128 and 192, and every figure equals that of release 4.0
(r33). After each whole run ``make same_spef`` found its SS, TT and FF
extraction equal to the hand-off SPEF, the date line aside.

3 Checks of the views
=====================

Every own check of the three blocks passed, as at 4.0. The checks of the
views gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - ``wpe``
     - ``wpe_g3``
     - ``wpe_w128``
   * - Read-back
     - PASS, SS model's minimum period 613.0 ps
     - PASS, 666.3 ps
     - PASS, 668.6 ps
   * - Trial top
     - PASS: 1,147 nets routed with 0 violations, 2,297 pins joined, 0 top
       wires on an obstruction, 708 V9 arrays, power-grid check PASS on
       VDD and VSS
     - PASS, the same, 864 V9 arrays
     - PASS, the same, 708 V9 arrays
   * - ``check_models``
     - PASS, worst difference -2.8 ps (``px_ready`` setup, FF)
     - PASS, -2.2 ps (scan inputs 0 to 6, FF, listed for the driver's
       load)
     - PASS, -3.5 ps (scan inputs 0 to 6, FF, listed for the driver's
       load)
   * - ``check_gds``
     - PASS, the GDS that both runs read, 579 labels on the LEF's pins
     - PASS
     - PASS
   * - ``check_sdc``
     - PASS, 12 files, each at its corner
     - PASS, 6 files
     - PASS, 6 files

``make lef_pins`` found ``wpe_w128``'s 577 pins equal to those of
``wpe``'s view, with the supplies compared on M9.

4 Earlier releases beside the lock
==================================

The earlier releases were checked beside the lock of 4.1 by ``signoff run
signoff/wpe.toml --only lock`` in clean clones of their tags. Each fails
the lock check alone and runs nothing after it, as the table below shows.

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
4.0      a2a14bd ``tb/wpe_tb.sv``
======== ======= ==========================================================

5 CI
====

CI was rehearsed on 33b3246 by ``.ci/run`` in a clean clone with an empty
environment apart from ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, and no HOME. Its 42 steps passed in 717 s, while the
release's flows and main's checks of the views shared the machine. The
new steps compare each block's committed views with their manifest and
the rebuilt GDS, netlist and DEF with its hashes. CI leaves the views'
build, ``rebuilt`` and the views' own checks to ``make signoff``, since
they need the sign-off's extraction and whole runs.

6 Not run
=========

The commits after 33b3246 change run records and documents only; ``make
release`` was not run on them. The trial top's routing was judged by the
router's rules and its obstruction check, not by the sign-off's DRC.
