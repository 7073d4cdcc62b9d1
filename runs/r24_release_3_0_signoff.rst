=====================================================
r24 Release 3.0: wpe_g3 and wpe signed off together
=====================================================

The layouts of commit 9461828 were signed off by ``signoff run
signoff/wpe_g3.toml -j 8 --record``, ``signoff run signoff/wpe_1g6.toml -j 6
--record`` and ``signoff run signoff/wpe.toml -j 8 --record``, one after
another, and the records were committed in 946cff8. The RTL is that of run
record r23, with the foreseen pop of ``px_ready`` at every G > 1, so ``wpe``
was laid out again: its synthesis is b3f979d3 and its routed DEF 33b00fa3
(SHA-256), against release 2.0's b7c59aca and 6f2414c9. ``wpe_g3``'s routed
DEF is that of macro plan A (run record r22) on the same RTL. Every run
ended in SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record).

1 Sign-off figures
==================

The table below gives the sign-off's figures of the three runs, with
release 2.0's (r19) beside ``wpe``'s.

=============================== ============ ============== ============== ===============
Figure                          ``wpe_g3``   ``wpe`` 625 ps ``wpe`` 680 ps 2.0, 625 / 680
=============================== ============ ============== ============== ===============
Setup at SS                     +13.7 ps     +11.4 ps       +66.4 ps       +16.0 / +71.0
Hold at FF                      +8.4 ps      +8.5 ps        +8.5 ps        +8.3
Power at TT, workload           110.1 mW     82.3 mW        77.1 mW        81.9 / 76.7
Energy of the workload          515.7 nJ     516.3 nJ       524.7 nJ       513.7 / 522.1
IR drop, VDD / VSS              0.58, 1.12%  1.41, 0.59%    1.30, 0.54%    1.35 / 1.24 VDD
Clock skew                      18.2 ps      16.7 ps        16.7 ps        18.8
Port-register skew              10.4 ps      9.7 ps         9.7 ps         9.3
Synthesized cells               74,335       55,458         55,458         55,537
Placed cells                    79,516       59,624         59,624         59,353
Cell area                       12,789 um2   9,436 um2      9,436 um2      9,395
Cycles per RR                   128          192            192            192
Lines, branches covered         100, 98.9%   100, 98.9%     100, 98.9%     100, 98.9
Mutants caught, all and control 86.7, 95.0%  90.0, 90.0%    90.0, 90.0%    93.3, 90.0
DRC violations (sign-off draw)  0            0              0              0
=============================== ============ ============== ============== ===============

The setup of ``wpe`` at 625 ps fell by 4.6 ps with the new netlist and
placement, and the stall enable to the clock gates by 61.6 ps (section 3),
with every set still positive. The power of ``wpe_g3`` is 1.34 times
``wpe``'s at 680 ps for 1.5 times the rate, and the same work takes about
the same energy (515.7 nJ against 524.7 nJ).

Some lines of the ``wpe_g3`` run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wpe_g3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The back-pressure run with seed 1 now ends at cycle 6,661 at 625 ps and
6,654 at 680 ps, the figures of the queue before release 2.0's port
register (6,868 and 6,861 at release 2.0).

2 Own checks and views
======================

``make TOP=wpe_g3`` and ``make`` with ``targets feed_points north_pins
check_floorplan check_route equivalence xcheck scansim throughput`` (and
``kit_model_bench`` for ``wpe``) passed on both layouts, followed by
``check_views``. The figures that differ by block are below.

=================================== ===================== =====================
Own check                           ``wpe_g3``            ``wpe``
=================================== ===================== =====================
SLVT share                          8.41%                 11.00%
Starting utilisation                62.98%                63.19%
Port registers from the mean, SS    10.1 of 34 ps         9.3 of 31 ps
Exact cycles per RR                 128.000 (limit 128)   192.000 (limit 192.23)
North pins                          equal to doc/ rows    equal to doc/
Equivalence, routed netlist         19 s                  16 s
Scan chains                         8, 2,158 to 2,159     8, 1,604 to 1,605
SS model's minimum period           666.3 ps              613.0 ps
Pixel inputs, views, SS setup       +68.8 ps at 680 ps    +36.2 ps at 625 ps
=================================== ===================== =====================

``make port_margins`` gave +43.1 ps setup at SS and +19.3 ps hold at FF on
the pixel inputs of ``wpe_g3`` at 680 ps, and +17.1 ps and +12.7 ps on
``wpe``'s at 625 ps (release 2.0: +43.0 and +11.9). ``make sram_clock``
gave a clock insertion of 267.5 to 279.3 ps at SS over ``wpe_g3``'s
eighteen SRAMs, with hold at their pins +13.7 ps at FF (``wpe``: 255.7 to
264.8 ps, +14.9 ps).

3 Stall enable and weight broadcast
===================================

``make TOP=wpe_g3 critical_paths`` at 680 ps and ``make critical_paths`` at
625 ps, each with its sign-off run's SS extraction, gave the sets below.

======================================== ================ ================ ==============
Set                                      ``wpe_g3`` 680   ``wpe`` 625      2.0 at 625
======================================== ================ ================ ==============
Step copies to clock gates               +174.6 ps, 79    +125.1 ps, 56    +186.7, 56
Step copies to their own terms           +227.2 ps, 30    +206.8 ps, 24    +172.0, 24
Weight table to group registers          +296.9 ps, 72    +293.6 ps, 48    +244.6, 48
Group registers to rows                  +318.4 ps, 84    +272.5 ps, 56    +261.4, 56
Weight copies into the multipliers       +43.8 ps, 528    +47.3 ps, 352    +44.7, 352
======================================== ================ ================ ==============

Each cell gives the worst slack and the endpoint count. No endpoint fails.

4 Repair buffers
================

``make repair_buffers`` classes the buffers that the flow inserted. The
totals are below.

=========================== ============= ============= =============
Class                       ``wpe_g3``    ``wpe``       2.0
=========================== ============= ============= =============
D pins from registers       980           not split     725
D pins from input ports     923                         646
Scan inputs                 430                         345
SRAM pins                   661                         508
Total, share of cells       3,235, 4.1%   2,831, 4.7%   2,459, 4.1%
Area                        267.5 um2     220.1 um2     192.1 um2
=========================== ============= ============= =============

The hold buffers on the pixel inputs (617 of 923 at ``wpe_g3``) remain,
for the cause given in run record r19.

5 Clock skew and the step terms of release 2.0
==============================================

Release 2.0's clock skew (18.8 ps against 14.7 ps at release 1.2's base)
and its loss on the step copies' own terms were traced on the 2.0 layout,
rebuilt byte-identical (DEF 6f2414c9), and on release 1.2's base rebuilt
from 538a871 (DEF 97857178).

The worst pair at 2.0 is ``u_stream_port.head_valid`` (236.2 ps, an
ungated leaf of five sinks) against a current-histogram counter of group 1
(254.9 ps). The port register's ten clock gates are in neither pair: their
546 sinks lie within -3.6 and +4.9 ps of the mean, each gate within a few
micrometres of its sinks. Hold repair moves no sink, and the scan reorder
runs after the tree (without it the skew was 20.4 ps and hold 4.9 ps
worse). Five placement seeds of each release gave 13.0 to 20.4 ps at 2.0
and 14.3 to 18.6 ps at 1.2, with means of 17.0 and 17.1 ps and the worst
pair in a different place each time, so the rise is the tree builder's
scatter with the placement, and release 1.2 as shipped (r16) read 19.1 ps.
One effect is systematic: the port register took about 550 flops behind
its gates, and the 104 ungated sinks left come in 1.3 to 4.8 ps early.
That sets the worst port register, not the skew. A bound of 15 ps on the
tree lowered the mean skew by 1.5 ps for 17 to 37 ps more insertion and up
to twice the buffers, so ``wpe_g3`` keeps the bound of 30 ps and the scan
reorder. Its skew is 18.2 ps and its worst port register 10.1 ps from the
mean.

The own terms lost 101 ps at one period (680 ps). On the worst path,
``u_record.u_step.rec_ready_q`` to ``u_stream_port.u_step.pending_q``,
87 ps come from synthesis at 625 ps, which put the record clock gate's
enable driver (an AND2x2 of 13.6 fF) in series on the path to
``pending_next``, where release 1.2's netlist had it as a side load; 13.8 ps
from a shorter common clock path and about 13 ps from the step copies
spread over 23 um instead of 6 um. ``wpe_step`` and ``wpe_record`` did not
change. The set keeps +227 ps at 680 ps, so nothing was changed.

6 IR drop with the mesh moved
=============================

``make ir_placements`` runs the sign-off's power and IR checks with the
top's M9 rows moved within their 50 um period. It ran on release 2.0's
layout (6f2414c9, the layout that had not had it) and on ``wpe_g3``'s
(``DESIGN_TOP=wpe_g3``). Every run passed.

================ ==================== ==================== ====================
Rows moved by    2.0, VDD / VSS       ``wpe_g3``, VDD      ``wpe_g3``, VSS
================ ==================== ==================== ====================
0 (sign-off)     1.24% / 0.54%        0.58%                1.12%
5.8 um           1.01% / 0.70%        0.61%                0.88%
25 um            0.53% / 1.23%        1.21%                0.59%
30.8 um          0.69% / 0.99%        0.97%                0.61%
================ ==================== ==================== ====================

The worst is 1.23% (2.0) and 1.21% (``wpe_g3``), within the block's 2%
share. ``wpe``'s new layout was not run this way.

7 Mutants at G = 3
==================

The mutant check at G = 3 drew 52 mutants: 45 caught, 1 equivalent, 1 set
aside and 5 survivors, four of the whole design and one of the control
draw (86.7% and 95.0%). The survivors are listed below. None is shared
with ``wpe``'s, since the draws differ.

=== ========================================================= =========================================
No. Change                                                    Why the bench does not see it
=== ========================================================= =========================================
2   ``done_t`` of group 1's candidate 1 reset to 1            not traced
3   ``port_region[7]`` stuck at 0                             not traced; a tag with bit 7 set that
                                                              differs from its neighbour only there
                                                              would show it
20  ``pending_q`` of group 1's ingest step copy reset to 1    not traced; it can stall one cycle after
                                                              a reset only
21  ``chroma_finished[2]`` stuck at 0                         not traced
102 ``solved_plane == 0`` stuck at 1 in the classifier's     not traced
    ``fit_valid``
=== ========================================================= =========================================

They stay as listed misses, with better tests open.

At ``wpe`` the draw (the same at both grades) left five survivors: release
2.0's numbers 2, 20, 94 and 99, and a new one, number 3, the foreseen pop
``take_ahead`` stuck at 0. That mutant brings back release 2.0's port,
whose records are the same and which only loses cycles under
back-pressure; the bench checks no end cycle of the back-pressure runs, so
it survives. A test that bounds the back-pressure run's length is open.
