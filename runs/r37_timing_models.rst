=====================================================
r37 Timing models of the three blocks and their check
=====================================================

The timing models of ``wpe``, ``wpe_g3`` and ``wpe_w128`` were written at SS,
TT and FF from the routed databases of the released layouts (DEFs 33b00fa3,
cc083e2b and 25463fb8, SHA-256) with the sign-off's own extraction, and each
was timed against its flat routed block by the new ``make check_models``.
The extraction is that of ``signoff run signoff/<block>.toml --only
parasitics``; its hand-off copy is the same file with the ``*DATE`` value
on line 3 cleared, made for each block and corner with

.. code-block:: text

   sed '3s/^\*DATE .*/*DATE ""/' PARASITICS/CORNER.spef > build/TOP/handoff/TOP_CORNER.spef

Line 3 of every source file was the ``*DATE`` line. The three corners of a
block carry one RC set, so their copies are equal. Every writer session
and every timer session ran at 4 threads or fewer, with at most two timer
sessions at once. Logs are kept outside the repository.

1 Writer
========

Each model is written by ``flow/handoff.tcl`` in a session of its own
(``make TOP=<top> THREADS=4 build/<top>/handoff/<top>_<corner>.lib``,
6 to 13 s each), from the constraints of ``func`` without their driving
cells. The first check of ``wpe_w128`` at SS found every output 20 to
23 ps more optimistic on the model than on the block, in setup and in hold
alike. A model written with the constraints' derates removed came out
equal to the one written with them in every clock tree path and every
clock-to-output table, and different in every setup and hold table: the
writer derates the checks and leaves those two kinds of arc at nominal
delay. The writer's session now scales those tables by the constraints'
global derates (the early groups, marked by ``sdf_cond``, and
``min_clock_tree_path`` by 0.95, the others by 1.05), which it reads from
the SDC as it is sourced, and stops if the cell and net derates differ.

The outputs of ``wpe_w128`` at SS (model minus block, worst by interface)
before and after the scaling are listed below.

=============================== ================== ==================
Interface                       Before, setup/hold After, setup/hold
=============================== ================== ==================
``px_ready``                    +22.4 / +20.5 ps   -1.4 / +0.8 ps
``rec_valid``, ``rec_data``     +22.3 / +20.7 ps   -1.7 / +0.9 ps
Scan out 0 to 6                 +23.4 / +23.4 ps   -1.1 / +0.7 ps
=============================== ================== ==================

A second write of the ``wpe_w128`` SS model into a scratch folder came out
equal byte for byte (SHA-256 25c940fa).

The session also writes the block's leakage into the cell as
``cell_leakage_power`` (in the library's 1 pW), summed over every instance
of the routed database at the timer's default signal probabilities, SRAMs
included, and names in the library comment that the SRAM view is typical
only and read at every corner.

=============== =========== =========== =========== ==========================
Block           SS (uW)     TT (uW)     FF (uW)     SRAMs, every corner (uW)
=============== =========== =========== =========== ==========================
``wpe``         2,309.7     1,643.7     1,605.1     1,546.8
``wpe_g3``      3,235.4     2,433.2     2,388.1     2,320.2
``wpe_w128``    1,392.8     847.4       817.5       773.4
=============== =========== =========== =========== ==========================

2 Shift models
==============

``make TOP=<top> THREADS=4 shift_models`` wrote each block's models once
more with ``scan_en`` held at 1 and compared them with the ``func`` models by
``scripts/compare_models.py``, pin by pin and timing group by timing group
(every table value, pin capacitances and limits, area and leakage), within
max(0.5 ps, 1%). All nine pairs came out the same, with 1,078 timing groups
each.

=============== ========== ========== ========== ====================================
Block           SS         TT         FF         Largest difference at
=============== ========== ========== ========== ====================================
``wpe``         0.158 ps   0.179 ps   0.158 ps   ``clk`` max_clock_tree_path, fall
``wpe_g3``      0.074 ps   0.074 ps   0.052 ps   ``clk`` max_clock_tree_path, fall
``wpe_w128``    0.116 ps   0.168 ps   0.199 ps   ``clk`` max_clock_tree_path, fall
=============== ========== ========== ========== ====================================

No model gives ``scan_en`` an arc in either mode, and the ``func`` models
already carry the scan inputs' setup and hold arcs and the scan outputs'
clock-to-output arcs. The only difference is the fall of the clock
through the clock gates, whose test enable is ``scan_en``. No ``shift``
model is kept, and the ``func`` model times scan shift. The comparison
fails as it should on a pair that differs: the ``wpe_w128`` SS model
written before the scaling of section 1, against the scaled one, gave

.. code-block:: text

   compare_models: DIFFER (1 missing, 0 extra, 908 beyond max(0.5 ps, 1%))

and exit 1.

3 Check
=======

``scripts/check_models.tcl`` runs in the timer, one session for the block
and one for the model at each mode and corner, and compares the worst
setup and hold slack of every port. The block is its hand-off netlist with
the hand-off SPEF, the model one instance in a top. The context is that of
the specification, section 10.6, written there before these runs: the
budgets from the block's mean register arrival, which the block session
measures and hands to the model session, a BUFx2 on every input, clocks
included, 4 fF on every output, and the tolerance max(2 ps, 1% of the
block's path delay). ``make TOP=<top> check_models`` reads the models from
``VIEWS_DIR`` (the committed ones by default) and writes
``build/<top>/check_models/check_models.rpt`` with a table of every port in
``ports_<mode>_<corner>.txt``. It exits 1 on a port outside the tolerance
that is not listed, a port with a path on one side only, a session that
ends early, a missing section or an unparsed line.

Three causes were traced on the way.

- In ``shift`` the timer passes no clock edge through a clock gate whose
  test enable is held at 1, so the first ``shift`` run of ``wpe_w128`` left
  every register behind a gate untimed on the block (474 ports with a path
  on the model only at FF). The block session now holds the scan flops'
  SE pins at 1 and leaves the gates' test enable free (11,394, 15,272 and
  11,462 scan flops), and the ``shift`` figures then equal the ``func``
  ones.
- The model holds each pin's routed net as one pin capacitance, where the
  block has the RC net, so the top's BUFx2 sees another load. On
  ``wpe_w128`` the scan inputs run 10 to 15 fF of wire from the west edge to
  their first buffer and differ by up to 3.5 ps. On ``wpe`` the ``clk`` pin
  moves every ``clk`` port by about 2 ps at FF, where the tolerance is
  2 ps: the first run of ``wpe`` failed at FF on 445 ports in ``func``
  and 446 in ``shift`` (inputs +1.5 ps in setup and -1.9 ps in hold,
  outputs the reverse). With only the clock pins driven ideally, in a
  scratch copy of the check, the mean difference at FF fell to -0.02 ps
  on the inputs and -0.32 ps on the outputs. The check therefore times
  every port first with ideal drivers on both sides, and lists a port
  outside the tolerance with this cause only when it lies within the
  tolerance without drivers.
- ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``, which the
  model's setup arc, holding the clock tree inside it, cannot follow. It has
  no budget, and its figures are reported and not held to the tolerance
  (+27.9 to +48.9 ps on ``wpe_w128``).

The check fails on a model written without parasitics. Models of
``wpe_g3`` written by a copy of ``flow/handoff.tcl`` without its
``read_spef`` line, into a scratch folder, gave

.. code-block:: text

   572 ports compared, 534 outside the tolerance and not listed, 1 listed (ports_func_SS.txt)
   func   SS  px_ready          +216.64  -179.69    +204.36    -168.16
   func   SS  pixel stream in    -93.52  +104.81     -83.31     +94.05
   check_models: FAIL (3202), report build/wpe_g3/check_models_noparasitics/check_models.rpt

with exit 1: between 533 and 534 ports failed at every corner in both
modes, and no difference was explained by the drivers.

4 Results
=========

Every block passed (``make TOP=<top> VIEWS_DIR=build/<top>/handoff
CHECK_THREADS=2 check_models``, two blocks at a time, 10 to 11 minutes a
block; ``wpe`` and ``wpe_w128`` at ba74d3a, ``wpe_g3`` and the model without
parasitics at ea8a913, which adds a comment). The lines that end the
reports are

.. code-block:: text

   wpe       572 ports compared, 0 outside the tolerance and not listed, 446 listed (ports_func_FF.txt)
   wpe       check_models: PASS, report build/wpe/check_models/check_models.rpt
   wpe_g3    check_models: PASS, report build/wpe_g3/check_models/check_models.rpt
   wpe_w128  check_models: PASS, report build/wpe_w128/check_models/check_models.rpt

The worst difference of slack by interface, the model's less the block's,
is listed below for each block at each corner, setup and then hold. The
``shift`` figures equal the ``func`` ones at every corner, because the same
model serves both and the port paths are the same. ``rst_n`` is left out.

=================== ================ ================ ================
``wpe`` (625 ps)    SS (ps)          TT (ps)          FF (ps)
=================== ================ ================ ================
Pixel stream in     +1.39 / -1.75    +1.53 / -1.99    +1.82 / -2.22
``px_ready``        -2.08 / +1.57    -2.79 / +1.58    -2.83 / +1.78
``rec_ready``       +1.32 / -1.57    +1.47 / -1.93    +1.74 / -2.19
Record out          -2.31 / +1.62    -2.58 / +1.53    -2.73 / +1.72
AHB in              -0.22 / +0.15    -0.12 / -0.09    -0.07 / -0.05
AHB out             -0.48 / +0.06    -0.49 / +0.13    -0.33 / +0.12
Scan in 0 to 6      +0.91 / -1.31    +0.94 / -1.51    +1.24 / -1.76
Scan out 0 to 6     -2.23 / +1.49    -2.49 / +1.53    -2.68 / +1.74
Scan in 7           -0.73 / +0.59    -0.71 / +0.56    -0.68 / +0.54
Scan out 7          -0.23 / -0.26    -0.11 / -0.04    -0.09 / +0.06
=================== ================ ================ ================

=================== ================ ================ ================
``wpe_g3`` (680 ps) SS (ps)          TT (ps)          FF (ps)
=================== ================ ================ ================
Pixel stream in     -0.50 / -0.25    +0.25 / -0.39    +0.30 / -0.40
``px_ready``        -0.76 / +0.23    -1.04 / +0.46    -0.73 / +0.33
``rec_ready``       -0.02 / -0.31    +0.19 / -0.32    +0.20 / -0.27
Record out          -0.94 / +0.20    -0.92 / +0.40    -0.77 / +0.36
AHB in              -0.63 / +0.14    -0.37 / -0.08    -0.25 / -0.04
AHB out             -0.51 / +0.11    -0.33 / +0.09    -0.27 / +0.11
Scan in 0 to 6      -2.15 / +1.69    -2.08 / +1.67    -2.23 / +1.87
Scan out 0 to 6     -0.92 / -0.16    -0.97 / +0.35    -0.69 / +0.34
Scan in 7           -1.08 / +0.89    -1.13 / +0.93    -1.10 / +0.89
Scan out 7          -0.16 / -0.02    -0.01 / -0.02    -0.06 / +0.05
=================== ================ ================ ================

=================== ================ ================ ================
``wpe_w128``        SS (ps)          TT (ps)          FF (ps)
=================== ================ ================ ================
Pixel stream in     +0.78 / -0.94    +1.11 / -1.40    +1.17 / -1.45
``px_ready``        -1.38 / +0.80    -2.03 / +1.13    -2.03 / +1.14
``rec_ready``       +0.39 / -0.66    +0.86 / -1.13    +0.91 / -1.23
Record out          -1.65 / +0.91    -1.96 / +1.23    -1.88 / +1.14
AHB in              -0.38 / +0.37    -0.43 / -0.32    -0.34 / -0.31
AHB out             -0.97 / +0.33    -0.66 / +0.31    -0.55 / +0.31
Scan in 0 to 6      -3.02 / +2.89    -2.85 / +3.24    -3.53 / +2.73
Scan out 0 to 6     -1.13 / +0.67    -1.59 / +1.22    -1.78 / +1.12
Scan in 7           -2.54 / +2.43    -2.67 / +3.22    -2.96 / +3.19
Scan out 7          -0.12 / -0.12    -0.34 / +0.14    -0.39 / +0.30
=================== ================ ================ ================

Timed with ideal drivers on both sides, no interface of any block differs
by more than 0.79 ps (``wpe``'s ``px_ready``). The ports outside the
tolerance and listed with the driver's load as their cause are these.

=============== =================================== ==================== =====================
Block           Ports                               Corners              Without drivers
=============== =================================== ==================== =====================
``wpe``         445 ``clk`` ports (446 in shift),   FF                   within 0.59 ps
                through the ``clk`` pin (7.9 fF)
``wpe_g3``      ``scan_in[4]`` (6.5 fF)             SS, TT, FF           within 0.08 ps
``wpe_w128``    5 or 6 of ``scan_in[7:0]``          SS, TT, FF           within 0.15 ps
                (10.1 to 15.3 fF)
=============== =================================== ==================== =====================

``wpe``'s ``clk`` ports move together by about 2 ps at FF, where the
tolerance is 2 ps for all but the longest paths, so the differences of
1.7 to 2.8 ps in the table above fall outside it. ``rst_n`` read +46.2 to
+75.6 ps on ``wpe``, +48.7 to +78.6 ps on ``wpe_g3`` and +27.9 to +48.9 ps
on ``wpe_w128``, the model above the block.

5 Margins against the budgets
=============================

The budgets count from the block's mean register arrival, measured with
the BUFx2 on the clock pin. A top that knows only the model takes the
neighbours' clock at the middle of the model's clock tree paths at an ideal
edge. The check times the model that way too, and integration notes
section 11.3 gives the difference by interface. It is the gap between the
two references, 22.6 to 42.0 ps on ``clk`` and 12.9 to 19.5 ps on ``hclk``
at SS. The model shows that much more setup margin on the inputs and less
on the outputs, and the reverse in hold.

=============== ========================== ==========================
Block           ``clk`` mean / middle, SS  ``hclk`` mean / middle, SS
=============== ========================== ==========================
``wpe``         255.8 / 222.2 ps           89.3 / 75.4 ps
``wpe_g3``      272.6 / 249.9 ps           91.9 / 77.9 ps
``wpe_w128``    257.7 / 217.4 ps           67.2 / 48.3 ps
=============== ========================== ==========================

6 Not checked
=============

The check compares the model with the block in the timer that signs the
block off, and not in another one. The leakage is taken at the default
signal probabilities and not at the workload's. The SRAMs' share of the
leakage and of the paths through them comes from a typical view. The
models cover no exception with ``-to`` (the clock-domain bounds), which the
writer leaves out, and no port path crosses clocks.
