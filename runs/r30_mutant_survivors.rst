======================================================
r30 Mutant survivors of the three blocks, G = 3 sweep
======================================================

The mutant check was run at each block by ``signoff run CONFIG --only
lock,design,bench,mutants -j 3`` (``wpe`` under ``signoff/wpe.toml``,
``wpe_g3`` under ``signoff/wpe_g3.toml``, ``wpe_w128`` under a scratch
configuration that includes its locked limits and names the wide macro's
model, since ``signoff/wpe_w128.toml`` is not written yet). Each survivor was
traced on the RTL. Each one was also compared with the unchanged design on
48 runs of the bench (the eight fixed runs and back-pressure seeds 1 to 40),
with every output taken at every ``clk`` and ``hclk`` edge. The comparison
uses the sign-off command's own mutated netlist, with the mutant chosen by its
number. A caught mutant of each block (``wpe`` 3, ``wpe_g3`` 1, ``wpe_w128``
3) differed in 8 to 11 of the first 10 to 12 runs, so the comparison sees a
real fault.

1 New check
===========

The foreseen pop (``take_ahead`` stuck at 0) survived at ``wpe`` because no
run bounds the stream's throughput under back-pressure. ``tb/wpe_checks.sv``
holds a bench top, ``wpe_bench``, which instantiates the locked ``wpe_tb`` and
a port check on its nets. The design files of every block name ``wpe_bench``
as the bench top and list the file after the bench. A ``bind`` into the bench
was tried first and failed the design check (``bench/inside``).

The check follows from the interface, section 2. ``px_ready`` loads 1 when the
head will be popped in the next cycle, and two cycles of ``px_ready`` low
leave both queue entries full, so the head holds the older of the last two
beats taken. If that beat is at position 1 to 95 of its RR (framed as in
section 5), the sequencer is inside the RR and loads a group at least every
second step, since the load phases are 0 and 2 at G = 2 and 0 to 2 at G = 3.
With ``rec_ready`` high in the two cycles before, the next two cycles are
steps, and the head is popped in one of them. ``px_ready`` therefore cannot
stay low for three cycles in that case. The mutant breaks this rule after a
record stall that ends on a step without a load.

The mutant was applied by hand to a copy of the RTL and run with the check
through the ten runs:

.. code-block:: text

   PASS test=workload
   FAIL test=backpressure,seed=1
   FAIL test=backpressure,seed=2
   PASS test=reset_compute ... test=error_reset (seven runs)
   %Error: wpe_checks.sv:52: Assertion failed in wpe_tb.u_port_checks: port check at
   772.820 ns, clk cycle 1137: px_ready low for three cycles with beat 29 of an RR at the head
   and two steps

The sign-off command's mutant check then caught it in ``test=backpressure,seed=1``
(before the merge of the wide-memory RTL) and ``test=backpressure,seed=2``
(after). On the real design the check passed in all ten runs of ``wpe`` at 680
ps and at 625 ps (``wpe_1g6``), of ``wpe_g3`` and of ``wpe_w128``.

2 Survivors traced
==================

The table below gives each survivor, the reason that it survived and the
verdict. The numbers are the mutant check's own. The fit's events are counted
in fit cycles, since the fit runs on a gated clock that ticks only on a step,
and were measured with a monitor in a copy of the bench over the same 48 runs.
Their spacing was the same in every one of the 1,444 RRs at G = 2 and 1,443 at
G = 3.

============== ================================================== =======================================================
Block, No.     Change                                             Verdict and evidence
============== ================================================== =======================================================
``wpe`` 3      foreseen pop ``take_ahead`` stuck at 0             caught by the new check (section 1)
``wpe`` 2      sign of transform row 3 inverted in one            no output can change. The row's four column totals
               candidate row (``negate_h``)                       become the exact negatives, and ``|T|`` is equal for
                                                                  T and -T mod 2^13. A SAT proof of the accumulator step
                                                                  and the magnitude under that invariant succeeded, and
                                                                  fails with the invariant removed.
``wpe`` 20,    a Cr solution of slot 2 that comes before that     not reached. The Cr solution comes 17 fit cycles after
``wpe_g3``     slot's classification is forgotten                 the classification at G = 2 and 11 at G = 3, so the
21,                                                               flag is never needed. No port difference in 48 runs
``wpe_w128``                                                      at each block.
20
``wpe`` 94     fit pass may start before the luma fit arrives     not reached. The identity pass ends 8 fit cycles after
                                                                  the luma fit at G = 2 and G = 3. No port difference in
                                                                  48 runs.
``wpe`` 99     one macro enabled on every read of its group       no port difference in 48 runs. The extra reads move no
                                                                  data, because that macro's output is taken only one
                                                                  step after its own read. Not drawn after the merge.
``wpe_g3``     Cb and Cr solutions also taken as the luma fit     not reached. Cb comes 24 (G = 2) and 21 (G = 3) fit
102,                                                              cycles after the fit pass began, which takes the
``wpe_w128``                                                      weight at that edge, and the next classification starts
100                                                               at least 98 and 40 fit cycles after the Cr solution.
``wpe_g3`` 2,  ``done_t`` of one candidate row reset to 1         no port difference in 48 runs. The row adds one sum at
``wpe_w128``                                                      the end of a reset. Its last flag is 0 then, because the
1                                                                 read flags are cleared by the reset and the reset lasts
                                                                  longer than the five flag stages, and the next first
                                                                  block of a plane clears the sum.
``wpe_g3``     ``pending_q`` of group 1's ingest step copy reset  no port difference in 48 runs. It can stall that group
20,            to 1                                               only in the first cycle after the reset, when the group
``wpe_w128``                                                      is idle in its reset state. The first beat reaches a
19                                                                group several cycles later.
``wpe_g3`` 3,  ``port_region[7]`` stuck at 0                      open. It changes the record's tag, but no locked case
``wpe_w128``                                                      has a tag with bit 7 or bit 11 set, so no check can see
2                                                                 it. It needs a case with such tags.
``wpe_w128``   sign of total (2, 1) left out of the magnitude sum  no output can change. The 16 totals of a 4x4 Hadamard
30             in one offset-only row                             transform share one parity, so their magnitudes add up
                                                                  to an even sum, and the rounded half of S and of S - 1
                                                                  is the same (section 3).
``wpe_w128``   synchronised acknowledge stuck low in the           open. The next threshold transfer starts before the
110            handshake's start condition                        acknowledge falls, so SYNC_BUSY reads 0 earlier; the
                                                                  port traces differ in all 48 runs, while every record
                                                                  is equal. The interface gives no lower bound on
                                                                  SYNC_BUSY from which a check could judge it.
============== ================================================== =======================================================

The mutants of the fit's schedule cannot be reached by any input, since the
schedule counts steps from the captures and does not depend on the data, and
every unit involved shares one step enable. They were not proved formally on
the whole design. The sign-off's own proof of each is cut off at 20 s of CPU.

3 Scores
========

The table below gives the mutant scores of the whole draw and of the control
draw, against bars of 85% and 70%.

================================== ============== ============== ==============
Run                                ``wpe``        ``wpe_g3``     ``wpe_w128``
================================== ============== ============== ==============
Before (RTL of release 3.0)        27/30, 18/20   26/30, 19/20   not built
With the check, 3.0 RTL            28/30, 18/20   26/30, 19/20   not built
With the check, merged RTL         28/30, 19/20   26/30, 19/20   25/30, 18/20
================================== ============== ============== ==============

``wpe_w128`` misses the bar of the whole draw (83.3%). Its draw shares five
survivors with ``wpe_g3``'s, because both tops wrap ``wpe`` and the draw
follows each expression's text, and adds numbers 30 and 110. After the merge
``wpe_g3``'s number 102 is drawn as 101, and ``wpe``'s number 99 is no longer
drawn, because the lane group's read enable changed its text. One more caught
mutant would bring ``wpe_w128`` to 26/30 (86.7%); mutant 30 is proved
equivalent below, but the bar counts only what the sign-off decides.

Mutant 30 lowers the magnitude of total (2, 1) by one whenever that total is
negative. Every total is a sum of the same sixteen differences with signs, so
all sixteen have the parity of their plain sum, and so do their magnitudes.
The block's sum S is therefore even, and (S + 1) >> 1 equals S >> 1 and
((S - 1) + 1) >> 1. Three SAT proofs on the RTL's expressions hold this: the
horizontal transform (``wpe_hadamard4`` itself) gives four outputs of one
parity, an accumulation step keeps the sixteen totals at one parity, and with
one parity and totals within +/-4080 (sixteen differences of -255 to 255) the
halved block SATD is equal. The last proof fails without the parity premise.
A copy of the RTL with the sign left out in row 2 of every candidate row
passed the workload, corner, malformed and back-pressure runs. The rounding
term of the halved SATD can thus never act, so the mutant is equivalent, but
only by an argument that the sign-off's proof does not find in its time.

4 Threshold sweep at G = 3
==========================

At G = 3 the sweep of the thresholds run lands the second pair from 1 cycle
before the classification to 48 cycles into it, against the whole 77 cycles
at G = 2. A copy of ``wpe_g3``'s bench with ``SWEEP_QUARTERS`` at 5 (landings
up to 77 cycles) passed, but from k = 44 on the next RR's first pair landed as
a mixed pair (0x060/0x400 at 74 cycles), and at k = 60 to 62 the second pair
never reached the compute side. Two whole-pair landings must lie at least
about 32 cycles apart (one handshake), and the first pair lands 40 cycles
before the classification, so with an RR every 128 cycles the second pair can
land only between about -8 and 56 cycles. The rest of the classification can
be reached at G = 3 only by moving the first pair to within about 20 cycles of
the classification, which gives up the sweep's first cycles, or by a change of
the sweep's structure, which the patch may not make. The gap is left open, and
the row below is written for the design review table.

=============================== ==========================================================
Item                            Text
=============================== ==========================================================
Failing case                    At G = 3 the threshold sweep lands over the first 48 of
                                the classification's 77 cycles, since the idle window of
                                51 cycles, one handshake of about 32 cycles and the first
                                pair's 40 cycles of lead leave a window of 64 cycles
Severity                        Medium
Fix or reason for none          None. The fit samples the thresholds only at the edge at
                                which the classification starts, and the classifier and
                                the handshake have no parameter of G, so the late
                                landings are those that the G = 2 sweep covers
Covered by                      The thresholds run at G = 2 (whole classification) and
                                at G = 3 (cycles -1 to 48)
Status                          Open (r30)
=============================== ==========================================================

5 Tag patch
===========

The locked cases use tags 0x040 to 0x603, so bits 7 and 11 of ``px_region``
are 0 in every beat and the tag survivor cannot show. ``tb/wpe_tags.patch``
adds the plusarg ``+tag_xor=HEX`` (default 0) to the bench. As a case is
loaded, every beat's ``px_region`` and the tag (bits 11:0) of every expected
record, the alternative records included, are XORed with that constant.
Equal tags stay equal and different ones stay different, so the framing and
every other field of the records are unchanged, and the port check frames
the same RRs. The reference index is left as it is.

Every block's bench is now a copy of the locked bench built by make:
``wpe``'s in ``build/wpe/tb`` (``make bench_wpe``, for both ``signoff/wpe.toml``
and ``signoff/wpe_1g6.toml``), and each derivative's with the tag patch first
and its own patch after it, unchanged (``wpe_g3``'s last four hunks apply
16 lines further down). Every patch is applied with ``patch -F 0``. With one
context line of the tag patch changed in a copy of the bench
(``threshold_mem[3]`` to ``threshold_mem[2]``), ``bench_wpe``, ``bench_g3``
and ``bench_w128`` all stopped, where the default fuzz would have applied
the hunk:

.. code-block:: text

   patch -p1 -s -F 0 --no-backup-if-mismatch -d build/wpe/ < tb/wpe_tags.patch
   1 out of 3 hunks FAILED -- saving rejects to file tb/wpe_tb.sv.rej
   make: *** Deleting file 'build/wpe/tb/wpe_tb.sv'

Each design file gains two runs, which makes twelve:
``+test=corner +tag_xor=880`` (tags 0xE80 to 0xE83) and
``+test=backpressure +seed=3 +tag_xor=fff``, in which every tag bit takes the
value opposite to the locked case's, under random back-pressure on both
streams. The twelve runs took 2.7 to 3.3 s of wall time in all at each
block, and all twelve passed at ``wpe`` under both configurations, at
``wpe_g3`` and at ``wpe_w128`` (``--only lock,design,bench``).

Mutant 2 of ``wpe_w128`` was applied by hand to a copy of the RTL
(``port_region <= px_region & 12'hF7F``). The ten locked runs passed and both
tag runs failed, the corner run at its first record:

.. code-block:: text

   CHECK FAILED at 354.960 ns, clk cycle 522: record 0 of case corner (received 1 in this
   phase) does not match records.hex
     expected tag e80 ref 0 error 0 fade 0 flash 1 flat 111 sat 0 | ...
     received tag e00 ref 0 error 0 fade 0 flash 1 flat 111 sat 0 | ...
     differs in tag (3584, expected 3712)

The mutant check then caught the same mutant in ``test=corner,tag_xor=880``,
as number 2 at ``wpe_w128`` and number 3 at ``wpe_g3``. Each block's draw is
that of section 3, and no other verdict moved. The table below gives the
scores of ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 6``
with the twelve runs beside those of section 3, and the coverage of the
twelve runs.

================================== ============== ============== ==============
Run                                ``wpe``        ``wpe_g3``     ``wpe_w128``
================================== ============== ============== ==============
Ten runs, merged RTL (section 3)   28/30, 19/20   26/30, 19/20   25/30, 18/20
Twelve runs with the tag patch     28/30, 19/20   27/30, 19/20   26/30, 18/20
Lines covered                      1006 of 1006   1006 of 1006   1008 of 1008
Branches covered                   450 of 455     450 of 455     450 of 455
================================== ============== ============== ==============

``wpe_w128`` now meets the bar of the whole draw (86.7% against 85%). Its
survivors are numbers 1, 19, 20 and 30 of section 2. Within one run the XOR
gives bits 7 and 11 a single value, so those bits never differ between
consecutive RRs, and a fault in the port's compare of them is still out of
reach. ``tb/wpe_tags.patch`` is to be listed for the lock at the next release.

6 Not done
==========

The negation and parity proofs cover one candidate row's accumulator and
magnitude, not the whole design, and the fit's schedule was measured, not
proved. The SYNC_BUSY survivor needs a lower bound on SYNC_BUSY in the
interface. The check was not run on the netlists
(gatesim), which the full sign-off does. The design check of ``wpe_w128``
failed on its design file, which lists ``fakeram_256x128`` but not the
``fakeram_256x64`` of the RTL files. The fit's spacing was measured at ``wpe``
and ``wpe_g3`` only, and is taken for ``wpe_w128`` because its fit and record
latency are those of ``wpe``.

Under ``signoff/wpe_w128.toml`` the design check has since passed (14 of
14). The twelve runs were not run on the netlists, and coverage and mutants
were not run under ``signoff/wpe_1g6.toml``. ``make kit_model_bench`` stops
before its bench with "the macro model line of signoff/wpe.common.toml was
not found", since that file names no macro model (each block's configuration
names its own), and it stops the same way without the tag patch. The ECO's
design file in ``build/eco`` still names the root's ``build/wpe/tb`` copy, so
an ECO's bench patch would not reach its bench, and ``make eco_locked_bench``
would run the tag copy rather than the locked bench.
