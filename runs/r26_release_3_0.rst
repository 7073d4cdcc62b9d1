================================
r26 Release 3.0 by make release
================================

``make release`` ran in a clean clone of commit 946cff8 beside the
specification's lock, with an empty environment apart from ``PATH`` and
``FLOW_HOME``, a ``HOME`` with nothing in it, and ``build/`` a link to an
empty folder. It ended with exit 0 after 4,098 s and wrote ``release: built
from commit 946cff891ef1a3e8241f6ef446b09bc7168b5cc6``.

It built both blocks from synthesis to GDS. The routed DEFs came out as
33b00fa3 (``wpe``) and cc083e2b (``wpe_g3``), SHA-256, the layouts that run
record r24 signed off. ``signoff run`` with ``--release`` under
``signoff/wpe_1g6.toml``, ``signoff/wpe.toml`` and ``signoff/wpe_g3.toml``
each ended in SIGNOFF PASS with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults), the lock compared and the
record check passing 16 of 16 items against ``runs/signoff.csv``. The own
checks of both blocks passed, ``kit_model_bench`` with ``wpe``'s bench, and
``check_views`` passed on both blocks' views. The verdict lines are in
``runs/signoff/r26_release_summary.txt``.

The earlier releases were checked beside the current lock by ``signoff run
signoff/wpe.toml --only lock`` in clean clones of their tags. Each fails
the lock check alone, and runs nothing after it, as the table below shows.

======== ======= ==========================================================
Release  Commit  Locked files missing or changed
======== ======= ==========================================================
1.0      606c96f ``signoff/wpe_1g6.limits.toml``, ``signoff/wpe_g3.limits.toml``, ``tb/wpe_tb.sv``
1.1      306beac the same three
1.2      538a871 the same three
2.0      6e11b46 ``signoff/wpe_g3.limits.toml``
======== ======= ==========================================================

The commits after 946cff8 add run records, documents and the pictures,
change ``scripts/drc_windows.py`` (run record r25), which no stage of the
flow or sign-off reads, and have ``make feed_points`` copy its header from
the committed feed file instead of writing the same five lines, with the
same result for both blocks. ``make release`` was not run again on them.

A CI rehearsal of commit 9f4d9c4 ran ``.ci/run`` in another clean clone
with no ``HOME``: 26 steps passed and none failed, in 1,359 s, within the
30 minutes. The steps added for ``wpe_g3`` (its bench with coverage and
mutants, the exact throughput, the flow through routing, the early
sign-off and the own checks) all passed.
