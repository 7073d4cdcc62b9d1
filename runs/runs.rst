====
Runs
====

Every run of the layout flow that decided something is listed below, with a
record of its own. Slacks are at the SS corner (0.63 V, 100 C) from the flow's
own timer unless a row says otherwise; before the clock tree they use ideal
clocks. Hold is at the FF corner once the flow loads it.

.. list-table:: Runs of the wpe level
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 85d12d8
     - synthesis, G = 1, 2, 3
     - -209 (G = 2)
     - -132,405 (G = 2)
     - not timed
     - n/a
     - n/a
     - 8,076 (G = 2)
   * - `r02 <r02_first_placement.rst>`_
     - 401d1ec
     - placement
     - 0
     - 0
     - not timed
     - not run
     - not run
     - 9,159

Functional runs are recorded apart from the layout, in
`r03 <r03_bench_coverage_mutants.rst>`_ (bench, coverage and mutants).
