Baddeck-WPE design review
=========================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and each finding below is one
failing case that they could show. Findings R1 to R11 came from the first review. R12 to R14 came from a
review of the revised plan and changed the reset scheme and the fit's latency, so the fixes of R4 and R6
stand as R12 and R13 left them. R15 to R21 came from a review of the revised plan after routing. P1 to P5
came from a review of the plan of release 1.1's power recovery, before that work began, and E1 to E5
from a review of the plan of release 1.2's spare cells and metal-only ECO, before it was started. G1 to
G4 came from a review of the plan of release 2.0's 1.6 GHz grade, before it was started, and D1 to D6
from a review of the plan of release 3.0's derivative ``wpe_g3`` (G = 3), before it was started. W1 to
W3 came from a reading of the plan of release 4.0's derivative ``wpe_w128`` (two rows to a memory word),
before it was started, and D7 from the release 3.0 run records. H1 to H5 came from a reading of the plan
of release 4.1's hand-off set, before it was started.

A finding is high when it loses or corrupts records or transfers, and medium when it corrupts status or
classification only, or leaves a timing margin at zero. The table below gives each finding with its
failing case, severity, fix and the test or run that covers it. The bench runs are named by their
plusargs, and the status names the run record in runs/ that shows the result. For P1 to P5, high means
that the plan would have accepted or rejected a change on a figure or a test that could not show it. For
H1 to H5, high means that a view of the set as planned could not be matched to a rebuild, judged by the
sign-off or reached by a top's router, and medium that a check or a view would pass a fault or add no
path.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Cb and Cr had one SATD field together in each candidate row, so a Cb sum of 10,000 with Cr at 0
       gave the same record as 5,000 each, and exact sums of nine fields (19 and 17 bits) did not fit
       beside the other 90 bits.
     - High
     - Nine 11-bit fields, each the plane's sum as a rounded mean per block, saturated at 2047, with a
       saturation flag.
     - Model and bench checks of all nine fields in every run, and ``+test=corner`` (Cb unlike Cr, one
       field at and past saturation).
     - Passed (r03)
   * - R2
     - ``rst_n`` asserted while a beat stall held ``step`` low found all clock gates closed, so the
       synchronous reset saw no edge, and the block resumed at the old beat position with a pending
       record intact.
     - High
     - Each gated bank is enabled by ``step`` or reset, the state-term flops run ungated with an enable
       of ``step`` or reset, and the port and record output stages are outside the step domain.
     - ``+test=reset_compute`` with ``rst_n`` asserted during a beat stall and during a record stall,
       each followed by clean records.
     - Passed (r03)
   * - R3
     - One beat lost upstream shifted every later frame by one beat for good, and a compute reset in
       mid-traffic did the same with a larger offset.
     - High
     - Resynchronisation on tag and reference index. An RR that ends early is completed with zero beats
       and flagged.
     - ``+test=malformed`` (short, long and wrong-plane RRs, then correct records).
     - Passed (r03)
   * - R4
     - ``rst_n`` falling in a cycle with ``px_valid`` and ``px_ready`` high let the beat be taken while
       the port register cleared, and ``rec_valid`` did the same. A synchroniser on ``hresetn`` held the
       register file in reset two cycles after release, so a write in the first cycle was answered OKAY
       and lost.
     - High
     - The ports close on the synchronised reset a cycle before the logic behind them resets (as revised
       by R12), and ``hresetn`` is used directly as the synchronous reset that it already is.
     - ``+test=reset_compute`` with ``rst_n`` falling mid-transfer, and ``+test=reset_fabric`` and
       ``+test=registers`` with an access in the first cycle after each reset.
     - Passed (r03)
   * - R5
     - With a toggle handshake reset on one side only, the compute side reloaded or ignored the held
       thresholds depending on the number of earlier writes, and after ``hresetn`` it could capture data
       while they changed.
     - Medium
     - A four-phase handshake on held data. The compute side follows the register file, which sends its
       values again after ``rst_n`` alone and its defaults after ``hresetn`` alone.
     - ``+test=reset_compute``, ``+test=reset_fabric`` and ``+test=thresholds``, with one and with two
       writes before each one-sided reset, fade and flash checked against the model.
     - Passed (r03)
   * - R6
     - On ``rst_n`` alone a Gray count cleared several bits at one edge, the ``hclk`` side could capture
       any subset, and reads returned live counts for two cycles after ``rst_n`` fell.
     - Medium
     - The ``hclk`` copies are cleared and held by ``rst_n`` synchronised into ``hclk`` (made synchronous
       by R13).
     - ``+test=reset_compute`` reading the counters during and right after the compute reset.
     - Passed (r03)
   * - R7
     - At G = 2 the weight copy was reloaded every 192 cycles while a pass took 192 cycles plus its
       pipeline depth, so the last chroma rows were weighted with the next RR's values and the record
       joined one RR's sums to the next one's fit, tag and flags.
     - High
     - A descriptor table of three entries indexed by slot. The groups load weights from it at the first
       row of each plane of a pass, and the record reads it at the end.
     - ``+test=workload`` with fits that differ between consecutive RRs, record for record against the
       model.
     - Passed (r03)
   * - R8
     - The lanes restarted 128/G cycles after luma ended, while the remap and the two histogram
       comparisons followed two exact divisions and needed about 94 cycles at one bin a cycle.
     - Medium
     - Merged sums and histograms are captured in the fit unit's input registers at the end of each
       plane.
     - ``+test=workload`` and ``+test=thresholds`` with fade and flash cases back to back.
     - Passed (r03)
   * - R9
     - The macro latches its address at every edge, so holding only the address register during a stall
       let the macro read the next row, and the candidate rows took it for the current one.
     - High
     - Each macro's clock passes through the step clock gate in its wrapper.
     - ``+test=backpressure +seed=1`` and ``+seed=2``, random back-pressure on both streams, stalling on
       both row parities, record for record.
     - Passed (r03)
   * - R10
     - With a record pending, the consumer ready and ``step`` held low by ``beat_wait``, the consumer
       took the record but the step-gated pending flag stayed set, so the record was presented twice.
     - High
     - The record output stage is outside the step domain, and its pending flag clears on a send
       whatever ``step`` is.
     - ``+test=backpressure +seed=1`` and ``+seed=2``, record for record.
     - Passed (r03)
   * - R11
     - From the north-edge ``px_valid`` copy to the farthest clock gate of a lane group, ``step`` had
       about 0 ps of slack in RVT (about 130 ps in LVT), and one copy drove about 36% of the gates.
     - Medium
     - Two copies of the state terms per lane group and one in each other unit, and the step logic in
       LVT or SLVT.
     - The timing report of the stall-enable and weight-broadcast paths at SS, with worst slack and
       endpoint count, and the flow runs through detailed routing.
     - Passed (r05)
   * - R12
     - ``rst_n`` alone falls at an arbitrary time, and ``px_ready`` and ``rec_valid``, ANDed with the
       asynchronously asserted reset, fell mid-cycle inside the neighbour's setup window.
     - High
     - The assertion of ``rst_n`` is synchronised to ``clk`` as well. The ports close from flops
       (``ports_open``), and the logic behind them resets one cycle later (``core_rst``).
     - ``+test=reset_compute`` with ``rst_n`` falling mid-transfer, the sign-off timing of ``px_ready``
       and ``rec_valid`` against their output budgets, and the sign-off crossing check of ``rst_n``.
     - Passed (r03, r05)
   * - R13
     - The compute reset, asserted asynchronously into the synchronous flops of the running ``hclk``
       domain, could let the counter copies capture a mix of old and cleared bits (0x000F, say).
     - Medium
     - ``rst_n`` enters the ``hclk`` domain through a two-flop synchroniser on both edges and clears the
       copies synchronously, reaching them no later than any count that the compute reset disturbs.
     - ``+test=reset_compute`` reading the counters during and right after the compute reset, and the
       sign-off crossing check.
     - Passed (r03, r05)
   * - R14
     - With a fit latency of up to 384/G cycles after the last beat, the next RR's luma capture, 256/G
       cycles after its first beat, could arrive while the fit was still busy.
     - High
     - The fit, classification included, completes within 256/G cycles of the RR's last beat.
     - ``+test=workload`` with RRs back to back and its figure of cycles per RR, and
       ``+test=thresholds``.
     - Passed (r03)
   * - R15
     - The interface defined the ``px_ready`` flop as high while the FIFO holds fewer than two beats
       after the edge. Built to that rule, ``px_ready`` would rise with ``ports_open`` at edge B+1 while
       ``core_rst`` still held the FIFO in reset, and a beat taken at B+2 would be lost.
     - High
     - Specification corrected. The RTL already loads 0 into the ``px_ready`` flop at every edge at
       which ``core_rst`` is high, so ``px_ready`` first rises at B+3 and the first beat transfers at
       B+4.
     - ``+test=reset_compute``, which checks ``px_ready`` low while the ports are closed and offers a
       beat in the first cycle that ``px_ready`` is high after each compute reset.
     - Passed (r03)
   * - R16
     - The count of an error record sent within about one ``hclk`` period before ``rst_n`` falls, or at
       edge A or A+1, can first be sampled in ``hclk`` at an edge that also samples ``rst_n`` low. The
       synchronised reset then clears the ``hclk`` copy of ERRORS at the edge at which the copy would
       take the new count, so STATUS.ERROR is not set for that record, while the interface said that
       every error record sets it.
     - Medium
     - Interface corrected to state the window at release 1.0. Release 1.2 holds each sent error flag
       on the ``clk`` side in a flag that the compute reset does not clear, passed to ``hclk`` by its own
       handshake (E3), and the window is gone.
     - ``+test=error_reset`` of the patched bench: an error record at every ``clk`` edge from A-6 to
       A+1 at 25 phases of ``hclk``; it fails on the release 1.1 RTL and passes on the patched RTL and
       on the ECO's netlist (sign-off bench and gatesim).
     - Passed (r16)
   * - R17
     - The specification described the step enable only from the state-term copies to the clock gates.
       Each copy registers need, empty and pending next-state values that depend on step in the same
       cycle, and its ``rec_ready`` and empty terms come from the ports, and none of these legs was
       named with a check.
     - Medium
     - Specification corrected. The RTL already registers every term in each copy, and the legs are
       timed by the sign-off run, held by the port-register skew check and reported apart by
       ``make critical_paths``.
     - The sign-off timing at SS, the port-register skew check and the critical-path report of run
       record r05.
     - Passed (r05)
   * - R18
     - The fit's latency limit is 256/G cycles after the last beat, 85 at G = 3, and the documents did
       not say that only G = 2 was verified, so a build at G = 3 could be taken as covered.
     - Medium
     - Specification corrected. The block is built and verified at G = 2 only, G = 3 was synthesized
       only for the trial cell count, and a build at G = 3 needs its fit latency verified against 85
       cycles before use.
     - No test at G = 3.
     - Documented
   * - R19
     - The interface said only that no record of the cut RR is sent at a compute reset. The reset
       discards every RR whose record has not been sent, which can be the cut RR and up to three
       complete ones (in the fit, in the candidate pass and one waiting behind a low ``rec_ready``).
     - Medium
     - Specification corrected. The RTL already clears the slot states, the fit and the pending record
       on ``core_rst``.
     - ``+test=reset_compute`` with resets in mid-traffic, during a beat stall and during a record
       stall, each followed by the records expected after it.
     - Passed (r03)
   * - R20
     - The IR drop was signed off with the top's stripes at one exact height. The SRAM band hangs
       below the nearest VSS row, and with the rows 5.8 um higher on the block the VSS drop rose
       from 0.90% to 1.42%.
     - Medium
     - The drop is analysed at the nominal heights and with every row moved by 5.8, 25 and 30.8 um
       within the 50 um period, and the specification allows any height.
     - Sign-off power and IR runs at the four placements, worst 1.42% (VSS).
     - Passed (r05)
   * - R21
     - The block took the whole 3% IR limit from its feed points, so any drop in the top's mesh
       made the chip exceed 3% at the cells, although the requirements share the limit between
       levels.
     - Medium
     - The block takes 2% and the top 1%. The sign-off configuration holds the block's drop to
       2% by a goal.
     - The sign-off goal on ``ir_drop_pct`` at 2%.
     - Passed (r05)
   * - P1
     - A power estimate on the placed database with default activity charges every gated clock pin,
       each SRAM's ``clk`` included, at the full clock rate, so gating the macro clock on its access
       shows no saving and a correct change is rejected.
     - High
     - Each change is judged by the sign-off power check alone, whose activity comes from the
       gate-level workload run on every pin, clock pins included, and its figure is stated beforehand
       from the chip enable's duty (30.7% in the workload): 110.9 - 32.9 = 78.0 mW expected.
     - ``signoff run --only power`` on the routed layout before and after, and the breakdown of
       ``make power_breakdown`` for both: 110.9 and 79.2 mW.
     - Passed (r12)
   * - P2
     - A gate in series with the step gate makes the macro clock one stage later (about 16 to 19 ps at
       FF) while the macro asks about 50 ps of hold at each of its 888 input pins, hold at 1.0 is
       +7.7 ps, and the pin channels must stay free of buffers.
     - High
     - The access joins the enable of the one gate that already stands in front of each macro. The
       hold repair at global route asks 15 ps more at the SRAM clock pins.
     - ``make sram_clock`` with the sign-off extraction of 1.0 and 1.1: insertion at SS and FF and
       the worst SRAM pin hold at FF, no worse at 1.1, and the sign-off clock skew of both.
     - Passed (r12)
   * - P3
     - The project's macro model changes its output only on an enabled edge, and the locked bench
       reaches no internal signal, so a test that the macro holds its word passes whatever the design
       does.
     - High
     - Assertions in the RTL: a macro is clocked only in a step with its chip enable high, outside
       reset and shift, and its read word is selected at the next edge and held through a stall until
       taken. One more run of the locked bench with the kit's macro model.
     - Every bench run (the assertions, each seen to fail on a changed copy of the RTL), and
       ``make kit_model_bench``: 13 of 13 runs pass.
     - Passed (r12)
   * - P4
     - A ``[power]`` window or another run in the project's configuration lowers ``power_mw`` with the
       design unchanged; at 1.0 it is 754.9 nJ over the whole 6,805 ns workload run.
     - Medium
     - ``[power]`` stays unset, and the record gives the window and the energy beside ``power_mw``.
     - The sign-off figures ``workload_ns`` and ``workload_energy_nj`` of 1.0 and 1.1 in the record:
       6,805.29 ns both, 754.9 and 539.0 nJ.
     - Passed (r12)
   * - P5
     - The plan listed a missed power goal as pending and still asked for SIGNOFF PASS under
       ``--release``, which fails on any open item.
     - Low
     - A missed target leaves 1.0 as the release; 1.1's best database and records land and the README
       says that 1.1 is not signed off.
     - Not needed: the goal was met, and 1.1 was released under the release bars.
     - Passed (r14)
   * - E1
     - The frozen check holds every wire and via of the layers that ``[frozen] layers`` names. Listing
       the metal that the ECO routes on (M2 to M7) makes every rerouted net a change on a frozen layer,
       so the check fails whatever the ECO does.
     - High
     - ``layers`` names only the grid's M8 and M9 and their vias V7 and V8. Rerouting is bounded by a
       goal on ``nets_rerouted``.
     - The ECO's sign-off frozen check: 8 of 8 items, no change on M8, M9, V7 or V8.
     - Passed (r16)
   * - E2
     - An incremental route also moves neighbours and clock trunks, whatever their wire type or
       dont_touch, and can stop on pins of nets that it never touched, so a bound on ``nets_rerouted``
       taken from the patch's nets fails.
     - High
     - The ECO routes the changed nets in a scratch session with every other net made special and its
       shapes turned into special wires, splices their wiring into the edited DEF, and compares the
       result with the base net by net. The bound comes from a trial run.
     - The net-by-net comparison in ``make eco`` (26 nets changed, all listed) and the
       ``nets_rerouted`` goal (26, at most 26); the run record lists every rerouted net.
     - Passed (r16)
   * - E3
     - A record sent at edge A+1 advances the error count at A+2 and ``core_rst`` clears it at A+3. The
       new count lives 680 ps against a 2 ns ``hclk`` period, and in about two thirds of phases no
       ``hclk`` edge samples it, so no scheme on the ``hclk`` side of the counter crossing can close R16.
     - High
     - The error is held on the ``clk`` side in a flag that ``core_rst`` leaves alone, cleared by its
       own four-phase handshake. A fabric reset holds the acknowledge high, which clears the flag, so
       it needs no reset of its own and ``hresetn`` does not enter ``clk``. The register-file groups
       hold the change's cells twice over.
     - ``+test=error_reset`` at phases where no ``hclk`` edge falls between A+2 and A+3 (128 of its 200
       resets): fails on release 1.1, passes on the ECO. The four-state check fails on a netlist whose
       acknowledge lost its reset.
     - Passed (r16)
   * - E4
     - The base's flops are all scan flops, stitched after global placement. A scan flop with a tied
       clock stops the stitching, fails the chain check if left out of a chain, and never shifts in one.
     - Medium
     - Spare flops are plain DFFHQN flops outside the eight chains (84 in the base, 6 of them taken by
       the ECO), as the specification states.
     - The floorplan and chain check and the scan shift through all eight chains on the base (r15) and
       on the ECO (r16).
     - Passed (r16)
   * - E5
     - Each DRC draw picks 60 of the 300 windows, weighted by their signal wire, and only the seed can be
       chosen. Thirteen draws on release 1.1 never picked some windows in the register file's lowest
       rows, so drawing until every window with a rerouted net is checked may never end.
     - Medium
     - At most twelve further draws on the ECO's layout, three at a time. Windows holding rerouted nets
       that no draw picked are listed as unchecked.
     - ``make drc_windows`` with the rerouted nets (``DRC_NETS``) over the ECO's thirteen draws: 35 of
       the 37 windows that they cross drawn, the other two listed as unchecked.
     - Done (r17)
   * - G1
     - The pixel inputs keep +16.3 ps at 680 ps under the block's own constraints and +37.3 ps in the
       Liberty read-back (release 1.2). Their 300 ps input delay is fixed in ns, so at 625 ps they
       fall to -38.7 and -17.7 ps. ``px_valid`` forms the push that enables the 271-bit beat queue,
       and ``px_region`` and ``px_ref`` pass a 14-bit compare before it. No layout setting recovers a
       port whose budget the chip fixes.
     - High
     - The inputs join the retiming list. They are captured in registers with no logic in front of
       them, and ``px_ready`` stays a flop output.
     - The 1.6 GHz grade's port budgets in sign-off, ``make port_margins`` at 625 ps (pixel inputs
       +43.0 ps setup at SS) and the read-back of the views at 625 ps (+68.0 ps).
     - Passed (r19)
   * - G2
     - The fixed core is 26,176.6 um2, and at 62.88% the cells take 8,033 um2. The floorplan stage
       and its check hold 63% +/- 0.5, which leaves about 160 um2. One register in each candidate
       row's magnitude adder is about 700 flops, 205 um2, which gives 63.66%, and the floorplan stage
       stops.
     - High
     - The window stays. Logic moves across the existing registers before a stage is added, flops
       are added only where no neighbour has slack, and synthesis takes back area where paths have
       slack. An overfill after that is a listed miss with its figure.
     - The floorplan stage and ``make check_floorplan`` in CI: 63.11% with the port register, which
       took out the queue's tail entry. A retiming of the candidate rows and lanes that saved 266 um2
       would have given 62.03%, below the window, and was not taken.
     - Passed (r19)
   * - G3
     - A 625 ps miss listed as pending makes the release bars fail the 1.6 GHz configuration, so a
       fallback to the 1.47 GHz grade could not be rebuilt by ``make release``. A locked bench check
       on a latency that the retiming changes would be open in both configurations, which share the
       RTL and the bench, so neither grade could be released.
     - High
     - In the fallback ``make release`` applies the bars to ``signoff/wpe.toml`` only and records the
       1.6 GHz verdict. The retiming keeps every latency that the locked bench checks.
     - The release run record: both grades signed off under the release bars, so no fallback was
       needed.
     - Passed (r21)
   * - G4
     - The bench's cycles-per-RR figure is rounded to whole cycles. 48 records at 192.3 cycles give
       192 and pass the limit of 192, yet 1.6 GHz / 192.3 is 8.320 M RRs per second, below the
       8,323,200 that 17 channels need.
     - Medium
     - ``make throughput`` holds the workload run's exact ratio of cycles to records at or below
       192.23. It fails on a copy of the run's log with 9036 cycles (192.255).
     - ``make throughput`` in CI and at release.
     - Passed (r19)
   * - D1
     - ``px_ready`` did not count the next cycle's pop, so after each cycle in which the head was
       popped with the port register full the port closed for a cycle. At G = 3 the loads fall on
       phases 0, 1 and 2, the head runs empty at phase 2, and three beats take five cycles: 160
       cycles per RR against the derivative's 128, which the locked bench's limit of 200 would not
       notice.
     - High
     - ``px_ready`` counts the next cycle's pop, rebuilt from the sequencer's and the step's next
       terms, so ``rec_ready`` enters its flop's input. The same rule lost cycles under
       back-pressure at G = 2, so it holds at every G > 1 and ``wpe`` is signed off again.
     - The workload at G = 3 under the patched bench's limit of 128 and ``make TOP=wpe_g3
       throughput`` (128.000, was 158.94); ``beat_kept_until_taken`` in the back-pressure runs.
     - Passed (r23, r24)
   * - D2
     - The bench's timing sits in its code, not in the case files, so case files generated again
       at G = 3 change nothing. ``reset_fabric`` resets the fabric at beat 40 of segment B to land
       before that segment's first classification, 58 cycles later at G = 2 and about 43 at G = 3.
     - High
     - ``tb/wpe_g3.patch`` changes the device's module, the ID value, the cycle limit and the beat
       offsets of the reset and threshold runs, each set from measured latencies, and nothing else.
     - The ten runs at G = 3 and the table of timing-dependent checks in the run record.
     - Passed (r23)
   * - D3
     - The shared sign-off file held the G = 2 power goal of 88.7 mW beside the 2% IR share, and
       the feed points ended at x = 240.4 um on a 113.4 um die, so ``wpe_g3`` would fail on power or
       drop its IR share, and group 2's macros at the east edge would have no feed.
     - Medium
     - Ports, crossings and the IR share stay in ``wpe.common.toml``; the power goal moves to
       ``wpe.power.toml`` for the G = 2 configurations; ``wpe_g3.feed.toml`` comes from its own grid.
     - The power and IR checks of ``wpe_g3``'s sign-off.
     - Passed (r24)
   * - D4
     - Group 2's logic held at the east edge repeats the fenced trial of r06, which took the
       histogram wire from 14.7 to 73.6 mm, the first overflow from 295 to 944 tracks and failed
       hold and the port-register skew.
     - Medium
     - Only the macros are placed by hand, group 2's in two mirrored columns at the east edge, and
       the logic is left to the placer. Another arrangement is judged at global route.
     - Plans A and B and a centred variant at global route and routed, over three placement seeds.
     - Passed (r22)
   * - D5
     - The lock's ``cells`` of 154,000 lets the size check pass up to 231,000 synthesized cells,
       far above the about 110,000 that one ASAP7 level of this machine signs off.
     - Medium
     - The setting stays the specification's allowance, and a first synthesis far above the trial's
       76,721 is traced before layout.
     - First synthesis of ``wpe_g3``: 75,027 cells, then the size check of its sign-off.
     - Passed (r22, r24)
   * - D6
     - The plan compared the G = 3 limit of 85 cycles from the last beat with the G = 2 chroma
       budget of 100 cycles from the Cr capture, which count from different events, and asked for a
       new fit schedule. A limit counted in ``clk`` cycles would also fire under back-pressure.
     - Medium
     - The fit stays as released. ``fit_within_budget`` holds 256/G steps from the last beat, and the
       specification's statement is corrected.
     - The ten runs at G = 3 with the assertion: the slot is handed over at step 61 of 85; a copy
       with the budget at 60 fails.
     - Passed (r23)
   * - D7
     - At G = 3 the threshold sweep lands the second pair over the first 48 of the classification's 77
       cycles, since the idle window of 51 cycles, one handshake of about 32 cycles and the first
       pair's 40 cycles of lead leave a window of 64 cycles. At G = 2 it covers the whole
       classification.
     - Medium
     - None. The fit samples the thresholds only at the edge at which the classification starts, and
       the classifier and the handshake have no parameter of G, so the late landings are those that the
       G = 2 sweep covers. A copy of the bench with landings up to 77 cycles mixed the next RR's pair.
     - ``+test=thresholds`` at G = 2 (whole classification) and at G = 3 (cycles -1 to 48).
     - Open (r30)
   * - W1
     - The slot's core of 26,176.6 um2 and the unchanged macro area leave the cells between 7,933 and
       8,195 um2 for 62.5 to 63.5% starting utilisation. ``wpe``'s netlist takes 8,114 um2, so the
       staging registers and the wider write port would lie at or over the window's top.
     - High
     - An area budget in the specification (section 16.2), synthesis at the derivative's own period,
       and the candidate-row half of release 2.0's retiming in reserve. The first synthesis at 680 ps
       fell 15 um2 under the window instead (62.44%), which the reserve cannot mend, so the netlist is
       synthesized at 625 ps, as ``wpe``'s is. The 625 ps synthesis serves only to fill the 62.5 to 63.5%
       window, whose lower edge means little for a block whose outline is fixed by its slot. Release 4.1
       leaves the layout as released (routed DEF 25463fb8).
     - The first syntheses at 680 and 625 ps, counted before layout, and the floorplan stage's own check
       (63.31%).
     - Passed (r27, r32)
   * - W2
     - Beside 84 um macros the rows end at different x, and the spare stage stopped on a row that does
       not span the lowest row's band, after global placement, so the flow never routed the
       derivative. Its reach of 23 um was derived for one rectangular band.
     - High
     - The spare grid is laid over the rows that exist, grid cells over macros and pin channels get no
       group, and the reach is restated for ``wpe_w128`` (24.3 um over every register).
     - ``wpe``'s and ``wpe_g3``'s routed DEFs rebuilt unchanged (33b00fa3, cc083e2b), and the spare
       stage on ``wpe_w128``.
     - Passed (r27)
   * - W3
     - In ``wpe_w128`` word k is read at edge t, its high half is taken at t+2, and the next word of the
       same macro is read at t+2, so the read register must take the old output at an edge at which the
       macro is clocked again. A model that updates its output at the edge would show the new word.
     - Medium
     - The specification states the relation (section 16.1). The models update the output after the
       edge, and ``low_half_taken`` and ``high_half_taken`` hold each half to its own step edge with no
       other edge on the macro between.
     - Hold at FF at the read registers in the sign-off and in ``make TOP=wpe_w128 sram_clock``; the
       bench with the project's model and with the kit's model of the wide macro.
     - Passed (r31, r32)
   * - H1
     - The GDS writer kept the layout tool's default options, which put the write time in the GDS header,
       so two writes of the same layout a second apart differ in SHA-256. A manifest that names its own
       commit and sign-off run cannot equal one rebuilt at a later commit, and a Liberty file that passes
       ``[[rebuilt]]`` within 1% may still differ in bytes. Under ``[[rebuilt]]`` the manifest would fail
       at every release, and left out of it, its GDS hash would match no rebuilt GDS.
     - High
     - The GDS is written without timestamps, so that it rebuilds byte for byte as the DEF does. The
       committed manifest names no commit or sign-off run (the build's commit file and the run records
       hold them) and hashes only files that rebuild byte for byte. The trial top checks the built
       netlist and SPEF against it before reading them.
     - Two clean builds giving one GDS hash (r39, r41, and CI's rebuilt GDS against the manifest), and
       ``rebuilt`` passing at the release (r41).
     - Passed (r39, r41)
   * - H2
     - The hand-off SPEF was to be copied from the whole sign-off run's parasitics, which that run
       extracts afresh after emptying its folder, so in a clean clone none exists before it. The layout
       tool's own extraction differs from the sign-off's by 5.6 to 11.7 ps on the same DEF (r29), so
       views built from it would describe parasitics that the sign-off never judged.
     - High
     - The views are built from a partial run's extraction (``signoff run CONFIG --only parasitics`` with
       its own ``--out``), and the whole run's SPEF must then equal that copy byte for byte. The
       extractor writes its date in the SPEF's header, so the hand-off copy carries an empty date and
       ``make same_spef`` compares the files with that one line cleared.
     - ``make same_spef`` after each whole run in ``make release``, and ``rebuilt`` (r41).
     - Passed (r41)
   * - H3
     - The abstract blocks every occupied layer over the whole die, and the read-back required a full-die
       rectangle on M1 to M8, so each M4 west pin and M5 north pin lies inside an obstruction on its own
       layer. A router finds no access point to such a pin, so the trial top fails, or passes only on a
       lenient router.
     - High
     - The LEF step that opens M9 also cuts a window on each pin's own layer (the pin's depth and a
       routing pitch either side), and the read-back requires the die covered except those windows.
     - ``make check_views``: the trial top routes every pin to a top port with no violation and no top
       wire on an obstruction, and fails on a LEF with one window closed (r38).
     - Passed (r38)
   * - H4
     - ``wpe``'s worst setup at 625 ps is internal (+11.4 ps), below the pixel inputs' +17.1 ps (r24). A
       hand-off SDC that lost the pixel inputs' reference pin (about 245 ps easier at SS), the
       clock-domain bounds or the reset's maximum delay re-times to the same worst slack per clock, so a
       comparison per clock passes it.
     - Medium
     - The SDC is re-timed per interface (the read-back's port groups: worst setup, worst hold and
       endpoint count) and per exception, within 0.5 ps at each corner, with the timer's constraint
       check reporting on it exactly what it reports on the sign-off's constraints. One file a mode,
       grade and corner is handed over, since the sign-off takes the budgets' reference register in each
       corner's session and a file for all corners missed by up to 0.73 ps.
     - ``make check_sdc``, which fails on an SDC with one budget changed (r39).
     - Passed (r39)
   * - H5
     - The constraints fix ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so no model of
       either mode gives it an arc. The ``func`` models already carry the scan inputs' and outputs' arcs
       and the clock trees are the same in ``shift``, so nine shift models may add no path.
     - Medium
     - The specification states that ``scan_en`` is static in both modes and that the top holds it by
       case analysis. Shift models are kept only where they differ from the ``func`` ones, and the
       integration notes say which model times scan.
     - ``make check_models``, which times every port path on the model and on the flat routed block in
       both modes, and ``make shift_models``, whose shift models equalled the ``func`` ones within
       0.2 ps, so none is handed over (r37).
     - Passed (r37)
