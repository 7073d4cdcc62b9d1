===================================================
r42 Release 4.1 rebuilt on a replaced build machine
===================================================

The build machine was replaced after run record r41, with nothing kept in
its cache. ``make release`` then ran in a clean clone of commit 8a423f8
(release 4.1, 33b3246, with run records and documents only after it)
beside the specification's lock, with an empty environment apart from
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, a ``HOME`` with
nothing in it, and ``build/`` a link to an empty folder. It ended with exit
0 after 6,417 s and wrote ``release: built from commit
8a423f81d1c0f100b34483ab2726d7b31673cf1c``.

1 Results
=========

- Routed DEFs 33b00fa3 (``wpe``), cc083e2b (``wpe_g3``) and 25463fb8
  (``wpe_w128``), and GDS 51167e49, 412409ca and fbd190aa, SHA-256: the
  hashes of r41 and of the committed manifests.
- SIGNOFF PASS under the release bars in the four configurations, 30
  checks passed each and frozen, antenna, levels and faults not
  applicable, ``rebuilt`` 17 of 17 (``wpe_1g6``, ``wpe``) and 11 of 11
  (``wpe_g3``, ``wpe_w128``). The figures, read from each run's
  ``report.json``, equal r41's:

  ============== ========= ======= =========
  Configuration  Setup SS  Hold FF Power TT
  ============== ========= ======= =========
  ``wpe_1g6``    +11.4 ps  +8.5 ps 82.30 mW
  ``wpe``        +66.4 ps  +8.5 ps 77.08 mW
  ``wpe_g3``     +13.7 ps  +8.4 ps 110.07 mW
  ``wpe_w128``   +11.4 ps  +8.4 ps 68.36 mW
  ============== ========= ======= =========

- ``same_spef``, ``check_gds``, ``check_views`` (read-back and trial top),
  ``check_models``, ``check_sdc`` and every own check of the three blocks
  passed; ``make lef_pins`` found ``wpe_w128``'s 577 pins equal to
  ``wpe``'s, supplies on M9.
- The blocks took 2,642 s (``wpe_w128``), 5,195 s (``wpe_g3``) and 6,416 s
  (``wpe``), side by side, each whole run waiting for the others'.

2 CI
====

``.ci/run`` in a clean clone of 8a423f8 with the same empty environment,
before the release run and with the machine otherwise idle: 42 steps
passed, 0 failed, in 668 s.
