=====================================================
r23 G = 3: stream port, fit budget and patched bench
=====================================================

``wpe_g3`` is ``wpe`` at three lane groups, built from the same RTL. Before
it could be laid out, every expression of the RTL that depends on G was
read at G = 3, the derivative's bench was written as one patch of the
locked bench, and the ten runs were taken at G = 3 by the sign-off command
under a configuration of ``wpe_g3`` (``--only lock,design,bench``, then
with coverage). The commits are dd52293 (port), 5c7a39e (fit budget),
be33490 (merge comment), 49eb9fb (the port rule at G = 2), d690849 (bench
patch) and 07c3b44 (``make bench_g3``, ``design_g3.json``).

1 Stream port
=============

At G = 3 the lane groups pop the head in three cycles of four. The port's
``px_ready`` flop loaded "the head or the port register will be free after
this edge", which does not count the next cycle's pop, so after each cycle
in which the head was popped with the port register full the port closed
for a cycle. The workload at G = 3 took three beats in five cycles:

.. code-block:: text

   workload: 48 records in 7470 cycles from the first to the last
   FAIL cycles per region-reference 159 over the limit 128

The flop now also loads 1 when the head will be popped in the next cycle.
The pop is rebuilt from the sequencer's next state, the buffer manager's
next free-slot flag (a new output, ``slot_free_next``), the record's next
pending flag and ``rec_ready``, which thus reaches the flop's input through
one gate. A third queue entry gives the same rate at 274 more flops (about
130 um2 with scan flops), so the foreseen pop was taken. The pixel inputs
still go into flops with no logic in front, and ``px_ready`` is still a
flop output ANDed with ``ports_open``.

A foreseen pop that does not happen would overwrite a beat in the port
register. An assertion in ``wpe_stream_port`` (``beat_kept_until_taken``)
fails on that, and a monitor in a copy of the bench outside the
repository saw 1,152,000 beats over 500 random back-pressure seeds at
G = 3 with no overwrite and no beat out of order. With the record term
left out of the prediction, the monitor and the back-pressure run with
seed 1 fail, while the workload alone passes.

The same lost cycle is the cause of the back-pressure finding of release
2.0. At G = 2 the back-pressure run with seed 1 ended at cycle 6,868 (625
ps) against 6,661 before the port register. Counting the pop alone gives
6,661, while letting ``px_valid`` into the rule alone leaves 6,868. In that
run a beat was refused in 1,976 cycles in which the head was popped, and in
56 cycles by the rule that every open cycle counts as a transfer. Over
seeds 1 to 200 the port of release 2.0 ended 128.5 cycles a run later than
the earlier queue on average, the foreseen pop 17.7, and both changes
together matched the earlier queue in all 200 seeds. The rule itself stays,
since ``px_valid`` must not feed logic, and a third entry at G = 2 would
overfill the utilisation window. The pop is therefore foreseen at every
G > 1 (49eb9fb), and the G = 2 block is laid out and signed off again at
both grades (run record r24). At synthesis at 625 ps the change adds no
register and about 20 um2, and the ``px_ready`` flop keeps +123.7 ps.

The table below gives the workload's exact figure at G = 3
(``make TOP=wpe_g3 throughput``).

================== ================= ============= ===========
RTL                Cycles over 47    Cycles per RR Limit 128
================== ================= ============= ===========
Port of 2.0        7,470             158.936       missed
Foreseen pop       6,016             128.000       met
================== ================= ============= ===========

2 Fit budget
============

The fit, classification included, must hand an RR's slot to its candidate
pass within 256/G steps of the RR's last beat, 85 at G = 3. The G = 2
budgets of 120 and 100 cycles count from the captures, so the plan's
reading that the chroma budget had to shrink was wrong. ``wpe`` now asserts
the budget (``fit_within_budget``), counted on the fit's gated clock, which
ticks only on a step: counted in ``clk`` cycles the same interval reached
560 cycles under back-pressure. In every run and the 500 seeds the fit was
done 60 steps after the last beat and the slot handed over at step 61. A
copy with the budget set to 60 failed in nine of the ten runs (the
registers run holds no RR), and at 61 all passed, so the schedule was not
changed.

3 G-dependent expressions
=========================

Twenty-seven expressions and statements were read at G = 3 against the
specification: the load phases (``4/G`` is 1), the dealing of beat k to
group k mod G, the plane edges per group, ``beat_index`` and the SRAM
address, the close delays, the buffer manager's 128-row share and slot
rotation, the weight plane taken from group 2, the merge of three groups'
sums and histograms, the solver's and classifier's spacing, the record's
group sums and load, the descriptor table and the ID value. All hold but
the ``px_ready`` rule (section 1), a comment of the merge that gave 24
cycles of stable hold registers where G = 3 gives 16 (be33490), the
specification's statement on the chroma budget (section 2, corrected in
section 3 of the specification), and the interface's description of the
``px_ready`` flop (corrected in its section 2).

4 Bench
=======

The bench of ``wpe_g3`` is the locked bench with ``tb/wpe_g3.patch``,
applied by ``make bench_g3`` without fuzz to ``build/wpe_g3/tb``. It changes
the device's module, the ID value (0x57504503), the cycle limit (128) and
the beat offsets of the reset and threshold runs, gathered as constants.
The latencies behind those offsets were measured with probe copies of the
bench, and each offset was set from them rather than by a factor, because
the classification takes 77 cycles at any G while its idle window shrinks
from 115 to 51 cycles. The table below lists the changed items.

============================== ======= ======= ==============================================
Check                          G = 2   G = 3   Scenario kept
============================== ======= ======= ==============================================
Device, ID, cycle limit        wpe     wpe_g3  0x57504503, 128 cycles per RR
reset_fabric, first reset      beat 40 beat 49 between two classifications, 18 and 19
                                               cycles from each (55 and 47 at G = 2)
reset_fabric, second reset     beat 36 beat 20 write in flight, defaults 45 cycles before
                                               the next classification (41)
thresholds, alternative pair   beat 36 beat 25 whole pair 38 cycles before the
                                               classification (38)
thresholds sweep, first pair   beat 36 beat 23 whole pair 37 to 42 cycles before
thresholds sweep, second pair  beat 56 beat 53 sent in one transfer, 1 cycle before the
                                               classification at k = 0
thresholds sweep, step         2       3/4     landing swept over the first 48 cycles of
                                               the classification, no overlap with the
                                               next RR's pair
============================== ======= ======= ==============================================

With the G = 2 offsets at G = 3, three RRs of the sweep sampled a mixed
pair and the run still passed, since those records are equal under both
pairs, and the first fabric reset came 7 cycles after a classification.
The third fabric reset, the compute resets, the record wait of
``error_reset``, the watchdogs and the random gap regimes keep their
scenarios at G = 3 and are not changed. Three comments in the patched
copy still quote G = 2 figures, since the patch changes only the items.

5 Results
=========

The table below gives the runs at G = 3 under the sign-off command.

================================ ================ =======================
Run                              Port of 2.0      Foreseen pop
================================ ================ =======================
workload                         fails the limit  pass, 128.000
backpressure, seeds 1 and 2      pass             pass
reset_compute, reset_fabric      pass             pass
thresholds, malformed, corner    pass             pass
registers, error_reset           pass             pass
Coverage, lines and branches     not measured     100.0% and 98.90%
================================ ================ =======================

The five uncovered branches are the defaults for index 3 in the buffer
manager and the descriptor table, as at G = 2. Mutants at G = 3 and the
sign-off of the derivative's layout are in run record r24.
