===========================================================
r31 wpe_w128: netlist checks, kit model, timing and mutants
===========================================================

``wpe_w128`` is ``wpe`` at G = 2 on six ``fakeram_256x128`` macros, each
access moving two rows (architecture, section 13). This record covers the
checks of its netlist and bench: equivalence, the four-state run and the
scan shift on its routed netlist, the locked bench with the kit's model of
the wide macro, the timing-dependent checks of the bench, coverage and
mutants, and the time that its steps add to CI. The netlist checks and the
kit-model bench now follow the block's macro (``SRAM_MACRO``), commits
eb26fa3, 5c6335d (the netlist checks) and 4766e1e (the kit-model bench and
the own checks of ``wpe_w128``), and CI gained the block's steps in 53e4fef.
The layout is that of the floorplan's macro plan A, synthesised at 625 ps
(routed DEF e6868275, SHA-256, built with ``THREADS=4``).

1 Equivalence, four-state run and scan shift
============================================

The netlist checks read the Liberty of the block's macro and the project's
model of it (``tb/models/fakeram_256x128.v`` at ``wpe_w128``). The
equivalence check synthesises the RTL again for its hints, at the block's
synthesis period, so that the second synthesis equals the laid-out
netlist. The table below gives each block's results on its routed netlist
with 4 threads, from an empty ``build/verify/TOP``.

============ ========= ================ ================= ======================= =====
Block        DEF       Equivalence      Four-state run    Scan shift              Time
============ ========= ================ ================= ======================= =====
``wpe``      33b00fa3  equal, 18 s      537 clk, 182 hclk 1604 to 1605, and 163   30 s
``wpe_g3``   cc083e2b  equal, 25 s      425 clk, 144 hclk 2158 to 2159, and 163   42 s
``wpe_w128`` e6868275  equal, 18 s      537 clk, 182 hclk 1614 to 1615, and 163   33 s
============ ========= ================ ================= ======================= =====

The four-state columns give the cycles in which no control output was
unknown, in the RTL and in the netlist; the scan column gives the chain
lengths (chains 0 to 6, then chain 7). ``wpe`` and ``wpe_g3`` were built
again from the merged branch and came out as their released DEFs, so
their checks pass unchanged. Before the floorplan took the 625 ps netlist,
the 680 ps netlist (53,081 cells, 62.44% starting utilisation, outside the
window) was proved equal to the RTL and passed the four-state run; it was
never placed, so no scan shift ran on it.

Each check was seen to fail on a bad input:

- the four-state run at ``wpe_w128`` with the 256x64 model in place of the
  block's (``SRAM_MODEL=tb/models/fakeram_256x64.v``) failed, since the
  wrapper's macro has no model (``no module ... named fakeram_256x128``);
- the equivalence check on a copy of the synthesised netlist with one
  AND2 cell changed to OR2 ended with no proof after 936 s, exit 2, and
  its diagnosis named the changed cell (``suspect: _058962_
  (OR2x2_ASAP7_75t_R) ... a change here can mend all``), which fails.

2 Bench with the kit's model of the wide macro
==============================================

``make TOP=wpe_w128 kit_model_bench`` copies the checkout, points the
configuration's ``[[macro]] fakeram_256x128`` at the kit's
``$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v``, writes the patched
bench in the copy and runs the bench alone. The script stops with exit 2
when the block's macro entry does not then name the kit's file in exactly
one entry. Run with ``TOP=wpe_g3 SRAM_MACRO=fakeram_256x128`` it stopped so
(``[[macro]] fakeram_256x128 of the configuration names []``).

The kit's model, like the 256x64's, ORs a written word into the old one
and drives its output to x on an edge with ``ce_in`` low. The copy that the
sign-off command compiled (``bench/models.sv`` of the run) stores the word
itself (``mem[addr_in] <= (wd_in)``) and keeps the x on a disabled edge,
and that copy is what ran. The table below gives both runs.

============ ================================ ========================= =====
Block        Model                            Runs passed               Time
============ ================================ ========================= =====
``wpe``      ``fakeram_256x64.v`` of the kit  14 of 14 items, 10 runs   49 s
``wpe_w128`` ``fakeram_256x128.v`` of the kit 14 of 14 items, 10 runs   47 s
============ ================================ ========================= =====

``wpe``'s run is the one that its own checks ran before, in
``build/kit_model``; ``wpe_w128``'s runs in ``build/kit_model_w128``.

3 Timing-dependent checks of the bench
======================================

The bench of ``wpe_w128`` keeps every beat offset of the locked bench, so
each timing-dependent check holds its scenario only if the design answers
at the same cycles as ``wpe``. Both benches were built as the sign-off
command builds them, at 680 ps, with a probe bound into the bench, the
classifier and the register file, outside the repository. The probe
printed the cycle of every beat taken, every record with its data, every
reset edge, every threshold write, every threshold pair's arrival in the
compute domain and every classification's start, done and sampled pair.
``wpe`` ran at commit 166c21f and ``wpe_w128`` at ce33a3b.

In all ten runs the two designs gave the same lines, 53,175 in all, so
every record came at the same cycle with the same data and every reset
and threshold change fell at the same point of the same classification.
The bench's own lines were also the same. The figures
below were measured on both and are equal.

================================ ========================================== =========================================
Check                            Scenario                                   Measured, ``wpe`` and ``wpe_w128``
================================ ========================================== =========================================
Record latency, workload         records in steady flow                     255 cycles from an RR's last beat, all 48
Record latency, back-pressure    random gaps on both streams                254 to 897 cycles (seed 2), 255 to 653
                                                                            (seed 1), the same for each record
reset_fabric, first reset        between two classifications                52 cycles after one, 63 before the next,
                                                                            which samples the defaults
reset_fabric, second reset       write in flight, defaults before the next  the written pair arrives 1 cycle before
                                 classification                             ``hresetn`` falls, the defaults 41 cycles
                                                                            before the next classification
reset_fabric, third reset        records still in flight                    1 record of 20 still to come
reset_compute, three resets      mid-traffic, beat stall, record stall      2, 79 and 200 cycles after the last beat
thresholds, alternative pair     whole pair before RR 6's classification    44 cycles before it
thresholds sweep, first pair     whole pair early                           39 to 57 cycles before the classification
thresholds sweep, second pair    swept across the classification (77        lands from 1 cycle before to 124 after
                                 cycles)                                    its start, in steps of 1 to 5 cycles
error_reset                      error record from edge A-6 to A+1          25 resets at each of the 8 positions
================================ ========================================== =========================================

The record latency therefore did not move, and the patch of the bench
needs no offset of its own. The third sweep figure counts three writes
that repeat the pair already held, which the bench makes at the turns of
its direction.

4 Coverage and mutants
======================

``signoff run signoff/wpe_w128.toml --only lock,design,bench,coverage``
passed: the ten runs, 100.0% of the lines (1,008 of 1,008) and 98.90% of the
branches (450 of 455). The five uncovered branches are the defaults for
index 3 in the buffer manager (lines 128 and 219) and the descriptor table
(lines 147 to 149), as at ``wpe`` and ``wpe_g3``.

``--only mutants`` failed the bar of the whole design: 25 of 30 caught
(83.3%, at least 85% needed), with 18 more set aside by rule and redrawn
(each changing only a macro's idle pins, unused reads, the order of words
or scan mode), and 18 of 20 in the control draw (90.0%). The survivors are
listed below, untraced.

=== ======= ==================================================================================
No. Draw    Change
=== ======= ==================================================================================
1   all     ``done_t`` of group 1's candidate 1 reset to 1 (``wpe_candidate_row.v:311``)
2   all     ``port_region[7]`` stuck at 0 (``wpe_stream_port.v:171``)
19  all     ``pending_q`` of group 1's ingest step copy reset to 1 (``wpe_step.v:28``)
20  all     ``chroma_finished[2]`` stuck at 0 (``wpe_fit.v:198``)
30  all     ``s1`` of group 0's candidate 1 magnitude 2 stuck at 0 in the sign count
            (``wpe_candidate_row.v:351``)
100 control ``solved_plane == 0`` stuck at 1 in the classifier's ``fit_valid`` (``wpe_fit.v:132``)
110 control the acknowledge synchroniser's ``stage2`` stuck at 0 in ``!acknowledge_seen``
            (``wpe_ahb_regs.v:159``)
=== ======= ==================================================================================

Five of them match survivors of ``wpe_g3`` at release 3.0 in place and
change (``done_t``, ``port_region[7]``, ``pending_q``,
``chroma_finished[2]`` and ``solved_plane``). The mutant check took 352 s
with ``-j 4``.

5 Time in CI
============

Each new step of ``scripts/ci.sh`` was run alone on this machine as CI runs
it, with 4 threads for the flow and ``-j 4`` for the sign-off command. The
table below gives the times. ``ci.sh`` now prints each step's time.

=================== ======= ==================================================
Step                Time    Command
=================== ======= ==================================================
bench_w128          0 s     ``make TOP=wpe_w128 bench_w128``
function_w128       92 s    lock, design, bench, coverage
throughput_w128     1 s     192.000 cycles per RR (limit 192)
kitmodel_w128       47 s    the bench with the kit's model of the wide macro
flow_w128           177 s   synthesis 10, floorplan 2, placement 60, clock
                            tree 27, routing 60, GDS 12, picture 6
route_w128          218 s   no unrouted net, no router violation, setup
                            +10.1 ps, hold +4.6 ps (``wpe``'s takes 180 s)
early_w128          160 s   early sign-off on the placed DEF, 5 checks passed
floorplan_w128      13 s    every floorplan and scan item passed
targets_w128        21 s    SLVT 6.29%, 63.31%, pins, feed points, north pins
netlist checks      33 s    equivalence, four-state run, scan shift
=================== ======= ==================================================

The new steps take 762 s, and CI of release 3.0 took 1,359 s (r26), so all
of them together would take about 2,121 s, 321 s over the 30 minutes. The
mutants at ``wpe_w128`` (352 s, and failing the bar) are left out of CI.
Of the rest, only the kit-model bench (47 s) and the four-state and
scan-shift runs (about 8 s) are not among the steps that the requirements
ask of CI, so leaving them to ``make signoff`` does not bring CI within
the 30 minutes at these thread counts. CI runs the flow with 8 threads and
the sign-off command with every core, which was not measured here, and a
rehearsal must show what fits.

6 Not run, open
===============

- The mutant check fails its bar at ``wpe_w128``; the seven survivors are
  not traced and have no better test yet.
- Macro plan B was not laid out for these checks.
- ``.ci/run`` was not run; the CI times above are of single steps.
- No gate-level run of the bench and no full sign-off of ``wpe_w128`` was
  made here.
