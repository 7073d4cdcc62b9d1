================================================================
r44 Five values of the specification and interface, from the RTL
================================================================

Five places of the specification and the interface left a value to the
reader's guess: whether a SATD mean of exactly 2047 sets the saturation
flag, the depth that the record latency added to 640/G, the latest edge at
which SYNC_BUSY reads 0, the step at which an RR's classification samples
the thresholds, and when the held error flag takes records again after a
fabric reset. Each is now stated where a reader looks for it
(specification, sections 3 and 4.2; interface, sections 4, 6.2, 6.3 and
8.2). This record gives how each value was read from the RTL and checked
in the simulator. The RTL, benches and layouts are unchanged; the probe
benches below were scratch copies, not committed.

1 SATD saturation
=================

``wpe_record`` sets a field's saturation bit where the rounded mean is
above 2047 (``over = mean > 21'd2047``) and the record's bit 20 is their OR;
the reference model returns ``mean > SATD_MAX`` as the flag. A mean of
exactly 2047 gives the field 2047 and leaves the flag clear.

2 Record latency
================

A probe bench streamed whole RRs into the RTL and counted, at every
``clk`` edge, the ticks of the fit's clock gate (a step) and the edges at
which the last beat of an RR (position 95) and its last luma beat
(position 63) were taken at the port, at which the classifier's ``start``
sampled the thresholds and at which ``record_load`` loaded the record.
G = 1 ran through a wrapper of ``wpe`` with one lane group. Runs: 24 seeds,
four RRs each, 0 to 30 idle cycles between RRs, idle cycles inside RRs
(none, or 0 to 1, 2, 4 or 12 cycles after a quarter of the beats), each with
``rec_ready`` always high and with ``rec_ready`` low half the cycles.

========== =============================== ================================
G          Steps, last beat to record load Stream without gaps (cycles)
========== =============================== ================================
1          443 to 449                      449
2          251 to 254 (``wpe_w128`` equal) 254
3          203 to 204                      204
========== =============================== ================================

In a stream without gaps the count splits into the fit (50, 47 and 61
cycles to ``fit_done``), two cycles to the pass's first read, the pass's
384/G reads (383, 191 and 127 cycles from the first to the last) and 14
cycles from the last read to the record register. Fewer steps come where
the last beat finds the port's queue emptier.

3 When classification starts
============================

From the same runs, the step, counted from the edge at which the RR's last
luma beat is taken at the port, at which the classifier samples T_FADE and
T_FLASH:

========== ============ =========================
G          Steps        Stream without gaps
========== ============ =========================
1          14 to 20     20
2          14 to 17     17 (``wpe`` and ``wpe_w128``)
3          14 to 16     16
========== ============ =========================

The interface gives G = 2 and 3, the blocks that are built.

4 SYNC_BUSY
===========

From ``wpe_ahb_regs``: a write ending at edge e sets ``dirty``; a transfer
starts at the first edge with ``dirty`` and neither ``request`` nor
``acknowledge_seen`` high (with ``hresetn`` and the compute reset's
synchroniser high); the request passes two ``clk`` flops and the
acknowledge rises at the next ``clk`` edge; the acknowledge passes two
``hclk`` flops and the request falls at the next ``hclk`` edge; the fall
returns the same way; SYNC_BUSY is ``dirty | request | acknowledge_seen``.
The acknowledge rises at most three ``clk`` periods after the request, four
where the request's synchroniser resolves late, which is 2.04 and 2.72 ns
at 680 ps and 1.88 and 2.5 ns at 625 ps, so the ``hclk`` side takes it at
most two edges after the request rose, one more where its own synchroniser
resolves late, and the request falls two edges later. With the fall the
same, a transfer started at edge s is back at rest by s + 9 at either
period. From this:

- a write at rest starts its transfer at e + 1, at rest by e + 10;
- a write that ends at the edge at which a transfer starts waits for it
  (at rest by e + 9), and its own transfer is at rest by e + 19;
- of two writes after a read of 0, the first transfer starts at e1 + 1 and
  is at rest by e1 + 10; the second starts by the later of e1 + 11 and
  e2 + 1 and is at rest by the later of e1 + 20 and e2 + 10;
- a compute reset holds the compute side's acknowledge high until ``clk``
  edge B+3, at most five ``clk`` periods (3.4 ns at 680 ps) after ``rst_n``
  rises, so the ``hclk`` side sees it low after edge b + 3, or b + 4 late,
  the transfer of the current values starts by b + 5 and is at rest by
  b + 14; it can start at b + 2 at the earliest, so SYNC_BUSY reads 1 up to
  b + 6;
- a fabric reset marks the values at every edge with ``hresetn`` low; a
  transfer started at the edge before the first of them completes by
  f + 8, where f is the last, and the transfer of the defaults then starts
  by f + 9 and is at rest by f + 18; it can start at f + 1 at the earliest,
  so SYNC_BUSY reads 1 up to f + 5.

A probe bench read STATUS at every ``hclk`` edge from the RTL with the
``clk`` phase swept in 40 steps at 625 and 680 ps: one write, two writes 1
to 14 edges apart, a compute reset of 10 ns at four offsets, and a fabric
reset of one edge 0 to 10 edges after a write (1,840 runs). Without late
resolution, which a simulator does not show, it read 0 first at e + 6
(625 ps) and e + 6 or e + 7 (680 ps) after one write; after two, at the
later of e1 + 12 and e2 + 6 (625 ps) and of e1 + 13 and e2 + 7 (680 ps);
from b + 8 to b + 10 after a compute reset, and from f + 6 to f + 11 after a
fabric reset. The last 1 came no sooner than e + 5, e1 + 11, b + 7 and
f + 5. All lie within the table.

5 Held error flag after a fabric reset
======================================

In ``wpe_error_hold`` the ``hclk`` side's ``acknowledge`` is high while
``hresetn`` is low and falls at the first ``hclk`` edge with ``hresetn``
high (the flag's synchroniser then reads 0). It passes two ``clk`` flops
into ``acknowledge_seen``, which clears ``held`` at every ``clk`` edge at
which it is seen high. A record sent at ``clk`` edge c raises
``record_error`` for the edge c + 1, where ``held`` takes it only if
``acknowledge_seen`` is low. So a record sent at the first ``clk`` edge after
that ``hclk`` edge is not held, and one sent at the second is, one edge
later where the synchroniser resolves late. At 680 ps the second ``clk``
edge comes at most 2 ns + 2 x 0.68 ns, about 3.4 ns, after the last edge
with ``hresetn`` low, and 4.0 ns with a late synchroniser.

A probe bench ran ``wpe_error_hold`` with ``hresetn`` released and an error
record sent at the first, second or third ``clk`` edge after the first
``hclk`` edge with ``hresetn`` high, at 30 phases and both periods (180
runs): the record at the first edge was never held, those at the second
and third always.
