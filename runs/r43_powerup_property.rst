=======================================================================
r43 fit_within_budget after a power-up, and release 4.2 by make release
=======================================================================

The RTL's property ``fit_within_budget`` (``rtl/wpe.v``) failed after a
legal power-up from some power-on states of the flops, with no pixel
traffic at all. The interface (sections 8.1 and 8.3) clears the ``clk``
registers at edge A+3 of a compute reset and allows any power-on state, so
the RTL's assertions must hold on every legal input once the reset has
acted. The property now reads only history taken after a reset, a new
check (``make powerup``) runs the RTL from random power-on states, and the
blocks were signed off again by ``make release`` of 15c32ec, release 4.2,
which adds to 9bc2a4c only documents. The synthesized netlists did not
change.

1 Failure and cause
===================

A bench of the block alone (``tests/powerup_tb.sv``) ran the RTL from
start states that the simulator drew from a seed for every flop and memory
of the block, with both clocks running, ``rst_n`` low from time 0 for 8 ns,
``hresetn`` low for six ``hclk`` edges, and no traffic. Of 2,000 seeds at
each block, the property failed at 6 (``wpe``, at 625 and at 680 ps alike),
8 (``wpe_g3``) and 3 (``wpe_w128``), always 256/G ticks of the fit's clock
after one of the first clk edges (87.4 or 88.7 ns at G = 2 and 680 ps,
58.1 to 60.2 ns at G = 3), with ``core_rst`` long low and no RR taken.

The property took ``$past(beat_load[LAST_GROUP] && beat_plane == 2'd2 &&
beat_last, FIT_BUDGET)`` and ``$past(beat_slot, FIT_BUDGET)``, and its
disable condition stopped only attempts made while ``core_rst`` was high.
The fit's clock ticks at every ``clk`` edge of a compute reset (its gate's
enable is ``step || core_rst``), so for 256/G ticks after a reset
``$past`` returned values sampled before the reset had cleared the
registers. After a power-up those are the drawn state: at seed 924 the
first edges held an RR's last beat on the beat bus with ``beat_slot`` 3,
past the three bits of ``slot_filling``. The comment's argument, that a
slot refilled after a compute reset is still on the bus, held only for the
state that a reset in traffic leaves.

2 Mend
======

The property is judged only where ``core_rst`` was low at every tick of
its window, so the state it reads back was taken after a reset had cleared
the registers, at power-up or in traffic. The simulator that runs the
locked bench accepts neither sequences (consecutive repetition,
``throughout``, an implication into a delay) nor ``$past`` with a gating
term, so the window is read with ``$past(core_rst, k)`` at every eighth
tick and at its far end, besides the disable condition at the current
tick. A legal compute reset holds ``core_rst`` high for at least nine
ticks: edges A+3 to B+2, and B - A > 3 + 2 Thclk/Tclk, above 8.8 at
680 ps, with ``rst_n`` low for five ``clk`` and two ``hclk`` periods and A
and B each up to one edge late. So no reset in the window falls between
two readings. Thirty-two readings reach the 256 ticks of G = 1.

The other properties were read for the same fault. ``word_selected_after_read``,
``selection_held_in_stall`` and ``low_half_taken`` look one tick back,
``high_half_taken`` two with ``core_rst`` low at both, and
``macro_clocked_on_access`` and ``beat_kept_until_taken`` none. Every gated
clock ticks through a reset, so their first evaluation after one, at edge
B+3, reads only state sampled from edge A+3 on.

3 Check
=======

``make powerup`` (``tools/verify.mk``) runs the bench on each block's RTL
and judges every run: no assertion may fail at or after the bench's
``POWERUP ACTED`` time, the time of ``clk`` edge A+3, and the bench's own
checks must pass (every RR streamed returns one record, in order, with its
tag, reference index and a clear error flag). A run is made for seeds 1 to
500 idle at each period (625 and 680 ps for ``wpe``, 680 ps for the
derivatives), for two seeds of each block idle and with three RRs streamed
from the first cycle of ``px_ready`` high, and for 100 seeds with two RRs
streamed and 100 with ``rst_n`` falling after four edges. A copy of the
RTL with the fit budget cut to 40 steps streams three RRs and must fail by
``fit_within_budget`` after the reset, which shows that the mended
property still fails. The two seeds of each block (924 and 1091 for
``wpe``, 308 and 1056 for ``wpe_g3``, 1385 and 1407 for ``wpe_w128``) are
among those that failed in section 1.

The same target, with the bench and judge of 35dad27 on the RTL of
e9b0cf9, failed at every block: ``wpe`` 10 of 1,208 runs (seeds 924 and
1091 idle and streamed at both periods, and the sweep's seed 177 at both),
``wpe_g3`` 6 of 704 (seeds 308 and 1056, and the sweep's 228 and 308),
``wpe_w128`` 4 of 704 (seeds 1385 and 1407), all by ``fit_within_budget``.
On the mended RTL it passed: 1,208, 704 and 704 runs with no assertion
failed from edge A+3 on, and with the budget cut the property failed three
times after the reset at each block. With 2,000 seeds a period in place of
500 it passed too (4,808 runs at ``wpe``, 2,804 at ``wpe_g3`` and 2,804 at
``wpe_w128``). The judge was seen to fail a run whose
bench failed on an illegal 5 ns reset and a log without its
``POWERUP ACTED`` line.

Before edge A+3, while no reset has yet acted, ``word_selected_after_read``
and ``beat_kept_until_taken`` failed in 285 of the 1,208 runs at ``wpe``
and 179 of 704 at ``wpe_g3``, and ``low_half_taken``, ``high_half_taken``
and ``beat_kept_until_taken`` in 129 of 704 at ``wpe_w128``: at the first
and second ``clk`` edges with ``rst_n`` low from the start, and at edges
before the fall where ``rst_n`` falls after four edges. Their disable
condition reads ``core_rst``, which powers up at 0 or 1, and before the
reset acts the state they read is the drawn one. The
interface asks the assertions to hold only once the reset has acted, so
the target lists these runs (``runs/early.txt``) without failing them; a
simulation from drawn states stops on them. This is listed as open.

4 Synthesis, function and CI
============================

Synthesis does not read the property. The netlists synthesized from
9bc2a4c and from e9b0cf9 (``make synth`` at 8 threads) are byte-equal:
SHA-256 b3f979d3 (``wpe``), 729f188d (``wpe_g3``) and f354536c
(``wpe_w128``). The locked bench, coverage and mutants passed under
``wpe_1g6``, ``wpe_g3`` and ``wpe_w128`` (``signoff run ... --only
lock,design,bench,coverage,mutants -j 4``), with 16 of 16 runs each and
the same mutant survivors as before (``wpe`` 2, 20 and 94; ``wpe_g3`` 2,
20, 21 and 101; ``wpe_w128`` 1, 19, 20, 30 and 100).

CI's rehearsal of 9bc2a4c (``.ci/run`` in a clean clone, with an empty
environment apart from ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, an empty HOME and an empty build link) ended with 45
steps passed and 0 failed in 639 s, the three ``powerup`` steps among them.
The same rehearsal of 246d292, after release 4.2's documents and records,
ended with 45 passed and 0 failed in 644 s, and of 3d390a3, after the
power-up check's scripts were made simpler (53f2a26: the cut-budget run
copies only ``rtl/wpe.v``), with 45 passed and 0 failed in 593 s. Run by
hand on 53f2a26, ``make powerup`` gave the verdicts of section 3: the RTL
of e9b0cf9 failed 10 of 1,208 runs at ``wpe``, HEAD passed 1,208, 704 and
704 runs with 285, 179 and 129 early-only runs.

5 Release 4.2
=============

``make release`` ran first in a clean clone of 9bc2a4c that stood outside
the folder of the specification's lock, with an empty environment apart
from ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, an empty HOME
and an empty build link. Each whole run found no lock and took the lock
check as not applicable, so it reported SIGNOFF PASS with 29 checks
passed. Everything else came out as below, in 6,601 s.

It then ran in a clean clone of 15c32ec beside the lock, under the same
environment. 15c32ec adds to 9bc2a4c the documents of r44, the
specification's sentence on ``fit_within_budget`` and the run times in
``tools/README.rst``. It ended with exit 0 after 6,281 s and wrote
``release: built from commit 15c32ec2daba83fecc2a1ff6ee3106da236f622a``.
The blocks took 2,378 s (``wpe_w128``), 5,098 s (``wpe_g3``) and 6,281 s
(``wpe``), side by side.

- Synthesized netlists b3f979d3, 729f188d and f354536c, and routed DEFs
  33b00fa3, cc083e2b and 25463fb8 (SHA-256), those of release 4.1; GDS
  51167e49, 412409ca and fbd190aa, the hashes that the committed manifests
  name.
- SIGNOFF PASS under the release bars in all four configurations, 30
  checks passed each (lock 3 of 3, rebuilt 17, 17, 11 and 11 of the same
  counts, record 16 of 16), not applicable: frozen, antenna, levels,
  faults.
- From each ``report.json``: setup +11.4, +66.4, +13.7 and +11.4 ps, hold
  +8.5, +8.5, +8.4 and +8.4 ps, power 82.30, 77.08, 110.07 and 68.36 mW,
  192, 192, 128 and 192 cycles per RR (``wpe_1g6``, ``wpe``, ``wpe_g3``,
  ``wpe_w128``), the figures of r41.
- ``same_spef``, the equivalence of each routed netlist with the RTL of
  15c32ec (17, 24 and 16 s), ``powerup`` (1,208, 704 and 704 runs), every
  other own check, ``check_views``, ``check_models``, ``check_gds`` and
  ``check_sdc`` passed at each block, and ``wpe_w128``'s 577 LEF pins equal
  ``wpe``'s.

The verdict lines and the checks are in
``runs/signoff/r43_release_summary.txt``.
