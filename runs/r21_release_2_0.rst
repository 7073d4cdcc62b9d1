================================
r21 Release 2.0 by make release
================================

``make release`` ran in a clean clone of commit 6e11b46 beside the
specification's lock, with an empty environment apart from ``PATH`` and
``FLOW_HOME``, and ``build/`` a link to an empty folder. It ended with exit
0 after 2,429 s and wrote ``release: built from commit
6e11b465c9c0c007b33aa89a8898934037fa97e2``.

It built every stage to GDS, and the routed DEF came out as 6f2414c9
(SHA-256), the layout that r19 signed off. ``signoff run
signoff/wpe_1g6.toml -j 8 --release`` and ``signoff run signoff/wpe.toml
-j 8 --release`` each ended in SIGNOFF PASS with 29 checks passed and 5 not
applicable (frozen, antenna, rebuilt, levels, faults), the lock compared
and the record check passing 16 of 16 items against ``runs/signoff.csv``.
The figures equal r19's at both grades. The verdict lines are in
``runs/signoff/r21_release_summary.txt``.

::

    SIGNOFF PASS wpe_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed after the sign-off runs: ``vt_share`` (SLVT
11.02%), ``utilisation`` (63.11%), ``port_skew``, ``pin_order``,
``critical_paths``, ``feed_points``, ``north_pins``, ``check_floorplan``,
``check_route`` (0 router violations), equivalence (17 s), the four-state
run, the scan shift through the eight chains, the locked bench with the
kit's macro model and ``throughput`` (192.000 cycles). ``make check_views``
wrote the views from that layout and read them back at 625 ps: SS model
minimum period 609.0 ps, every port margin positive. ``make lef_pins`` in
the same clone with release 1.2's LEF as reference found all 577 pins
equal, supplies included.

A CI rehearsal of the same commit in another clean clone, through
``.ci/run`` with no HOME, ended with 15 steps passed and 0 failed in 582 s
(the 625 ps function checks with coverage and mutants, the throughput
check, the 680 ps bench, the flow to GDS, the routed layout, the early
sign-off under both configurations, floorplan, targets, equivalence,
four-state and scan shift).

Review finding G3 is closed by this run: the 1.6 GHz grade signed off, so
no fallback was needed, and ``make release`` applies the release bars to
both configurations. The retiming kept every latency that the locked bench
checks.
