==================================
r03 Bench, coverage and mutants
==================================

The testbench's nine runs were taken through ``signoff run signoff/wpe.toml
--only design,bench,mutants,coverage`` on commit 335c1ed (RTL of 85d12d8).
All nine runs passed and the workload measured 192 cycles per
region-reference.

.. list-table:: Functional figures
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 9 of 9 runs, 0.8 s of simulation in all
   * - bench_cycles_per_region_reference
     - 192 (limit 200)
   * - coverage
     - lines 100% (982 of 982), branches 99.3% (436 of 439)
   * - mutants, all modules
     - 27 of 30 caught, 1 replaced as proved equivalent
   * - mutants, control logic
     - 18 of 20 caught, 2 replaced as proved equivalent

The three branches not reached are the default arms of the descriptor
table's read multiplexers (slot or plane 3), which no legal index selects.

Five mutants survived. Each was applied by hand to a copy of the RTL and
run through all nine bench runs, which passed, and each was then run
against the unchanged design on the same random port stimulus for about
28,000 region-references (resets of both domains, malformed streams,
back-pressure down to 5% and scan enable toggling), with every output
compared on both edges of both clocks. No output differed. A deliberately
visible mutant (an SRAM write address bit stuck at 0) differed at its first
record, so the comparison does see a real fault. The reasons follow.

Survivor 2, ``wpe_candidate_row.v`` line 275. The mutant inverts all four
signs of row 3 of the vertical transform, so every column total of that row
becomes the exact negative of the correct one. The totals restart at block
row 0, |T| stays within the 13-bit range, and the magnitude stage returns
the same value. The SATD sums and the record do not change.

Survivor 15, ``wpe_sram_256x64.v`` line 28, the chip enable stuck at 1.
The write enable is unchanged, so the contents never change, and the macro
only performs extra reads that nothing selects. Its output is used one
enabled edge after the macro's own read, with the same address as in the
correct design.

Survivor 100, ``wpe_lane_group.v`` line 285. Macro 4 of group 1 is enabled
on every read of its group. When it is being written the enable is already
high with the same address, and otherwise it makes an extra read that
nothing selects, as for survivor 15.

Survivor 20, ``wpe_fit.v`` line 204. The mutant forgets a Cr solution of
slot 2 that arrives before that slot's luma classification. The
classification is written 83 fit cycles after the luma close, while the Cr
solution comes no earlier than 100, because the Cr close follows the luma
close by 64 cycles and the solver's path is a fixed 36 cycles. Every unit
involved shares one step enable, so stalls do not change the order.

Survivor 95, ``wpe_fit_classifier.v`` line 67. The mutant marks the luma
fit ready one cycle after the classification starts. The fit pass also
waits for the end of the identity pass, which ends 37 cycles after the
luma capture, while the luma fit arrives after 30. Both designs start the
fit pass in the same cycle.

No port-visible difference exists for any of the five, so no test was
added, and they stay listed as survivors within the bars.
