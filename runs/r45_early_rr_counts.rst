=======================================================================
r45 Record latency and classification start of RRs that end early
=======================================================================

The specification, section 3, gave the record latency and the interface,
section 6.2, the step at which an RR's classification samples T_FADE and
T_FLASH, both counted from a beat taken at the port and measured in run
record r44 on whole RRs only. An RR ended early at position k is completed
by ingest with 96 - k zero beats at the normal rate (specification,
section 5), after its last beat was taken, and a zero position 63 is never
taken at the port. This record gives how the two counts behave for such
RRs in the RTL of release 4.2 (15c32ec, unchanged since) and the runs that
checked the corrected sentences. The RTL, benches and layouts are
unchanged; the probe bench was a scratch copy, not committed.

1 Probe
=======

The probe streamed RRs of given or drawn lengths into the RTL, each RR
with its own tag, so that each RR shorter than 96 beats was ended at
position k by the next RR's first beat. At every ``clk`` edge it counted
the ticks of the fit's clock gate (a step), the edge at which each RR's
last beat and its position 63 were taken at the port, the steps in which
the stream port's ingest fed a zero fill (``cut`` or ``zero_fill``) after
a later RR's last beat had been taken, the ``record_load`` of each record
and each tick with the classifier's ``start``. For each RR it printed:

- record: steps from the last beat to the load, less ceil((96 - k)*4/G)
  for its own zero fill, less the zero-fill steps of earlier RRs after
  its last beat (the rest);
- classification, k of 64 or more: steps from position 63 taken; k of 63
  or less: steps from the last beat, less ceil((64 - k)*4/G), less the
  same zero-fill steps (the rest).

It also checked every record's tag, reference index and error flag (set
for each RR shorter than 96 beats). G = 1 ran through a wrapper of
``wpe`` with one lane group, as in r44.

2 Given streams
===============

Streams without gaps, ``rec_ready`` high throughout:

============ ======================== ====== ======= ================= =====================
Block        RRs (beats)              RR     Record  Parts             Classification
============ ======================== ====== ======= ================= =====================
``wpe``      96, 96, 96, 20, 96, ...  20     406     254 + 152         105 = 17 + 88
``wpe``      96, 28, 2, 96, 96        28     390     254 + 136         89 = 17 + 72
``wpe``      (same)                   2      578     254 + 188 + 136   277 = 17 + 124 + 136
``wpe``      96, 28, 1, 1, 96, ...    1      770     254 + 190 + 326   469 = 17 + 126 + 326
``wpe_g3``   96, 96, 9, 96, 94, ...   9      320     204 + 116         89 = 15 + 74
``wpe_g3``   (same)                   94     207     204 + 3           16 from position 63
``wpe_g3``   ..., 28, 2, 96, 96       2      420     203 + 126 + 91    189 = 15 + 83 + 91
``wpe_w128`` as ``wpe_g3``'s first    9      428     254 + 174         127 = 17 + 110
============ ======================== ====== ======= ================= =====================

Parts are the rest, the RR's own zero fill rounded up, and the zero-fill
steps of earlier RRs after its last beat. Both beats of the 2-beat RR
after the 28-beat one are taken before that RR's zero fill starts, so
they wait through all of its 136 steps (91 at G = 3). The second 1-beat
RR after the 28-beat one waits through the 28-beat RR's fill and the
first 1-beat RR's fill, 136 + 190 steps: the queue holds two beats, and
each zero fill of an earlier RR that comes after the last beat counts.
Every RR of 96 beats in these streams took 254 (204 at G = 3) steps.

3 Drawn streams
===============

Each run streamed twelve RRs: 96 beats with probability 0.4, else 1 to 4,
1 to 63 or 64 to 95 beats with 0.2 each, the last RR always 96 beats (a
stream that stops inside an RR stalls, specification, section 5). Forty
seeds in each of five settings: no gaps (plain), 0 to 30 idle cycles
between RRs (gap), 0 to 4 idle cycles after a quarter of the beats (beat),
``rec_ready`` low half the cycles (bp), and all three with gaps of 0 to
12 cycles inside RRs (all). 200 runs and 2,400 RRs at each block, of which
1,280 ended early (105 of them behind an earlier RR's zero fill; 104 at
G = 3). Every run ended with every record, each with the right tag,
reference index and error flag.

Record rest, steps (bound: 449, 254, 204):

========== ============ ============ ============ ============
Block      96 beats,    96 beats,    Ended early, Ended early,
           plain        any          plain        any
========== ============ ============ ============ ============
G = 1      449          443 to 449   444 to 449   443 to 449
``wpe``    254          251 to 254   252 to 254   251 to 254
``w128``   254          251 to 254   252 to 254   251 to 254
``wpe_g3`` 204          203 to 204   203 to 204   202 to 204
========== ============ ============ ============ ============

Classification rest, steps (stated range: 14 to 17 at G = 2, 14 to 16 at
G = 3; r44 measured 14 to 20 at G = 1):

========== ================ ============== ============= =============
Block      Position 63      Position 63    k of 63 or    k of 63 or
           taken, plain     taken, any     less, plain   less, any
========== ================ ============== ============= =============
G = 1      20               14 to 20       15 to 20      14 to 20
``wpe``    17               14 to 17       15 to 17      14 to 17
``w128``   17               14 to 17       15 to 17      14 to 17
``wpe_g3`` 16               14 to 16       15 to 16      14 to 16
========== ================ ============== ============= =============

No record and no classification came later than the corrected sentences
allow, and none earlier than 14 steps by the classification's count. In
streams without gaps every RR of 96 beats was exact, and so was every RR
whose position 63 was taken at the port. Of the RRs ended early in such
streams, at G = 1 and 2 only the first RR of a run, where it had one or
two beats and found the queue still filling, came one or two steps
sooner. At G = 3, where the counts round (96 - k)*4/3 and (64 - k)*4/3
up, the record's rest was 203 or 204 and the classification's 15 or 16
for RRs ended early anywhere in such streams.

4 What changed
==============

The specification, section 3, now states the record latency as before for
an RR of 96 beats and adds, for an RR ended early at position k,
(96 - k)*4/G steps rounded up and every step after the last beat in which
ingest still feeds the zero fill of an earlier RR. The interface, section
6.2, counts the classification of an RR ended early at k of 63 or less
from (64 - k)*4/G steps, rounded up, after its last beat plus the same
steps, and says that such an RR can sample a step or two before the last
step even in a stream without gaps. The integration notes on ``wpe_g3``
and the release notes of 4.2 refer to these sections instead of repeating
the numbers.

The specification's sentences on the fit's budget (section 3) count 256/G
steps from the RR's last beat into the lane groups, position 95, which is
a zero beat for an RR ended early and is what ``fit_within_budget`` reads
on the beat bus; they were read and left as they are.

5 CI
====

``.ci/run`` in a clean clone of 9e5c58d, with ``env -i`` and an empty
HOME: 45 steps passed, 0 failed, in 581 s.
