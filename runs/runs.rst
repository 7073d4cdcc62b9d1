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
   * - `r04 <r04_routed_layout.rst>`_
     - 5ca2f4f
     - routed, GDS
     - +7.8
     - 0
     - +8.2
     - 0
     - 0
     - 9,624
   * - `r05 <r05_full_signoff.rst>`_ run 2
     - 5ca2f4f
     - sign-off PASS
     - +10.4
     - 0
     - +8.2
     - 0
     - 0
     - 9,624
   * - `r05 <r05_full_signoff.rst>`_ run 3
     - 28ac67b
     - sign-off PASS
     - +10.9
     - 0
     - +7.7
     - 0
     - 0
     - 9,678
   * - `r06 <r06_fenced_lane_groups.rst>`_
     - 28ac67b, trial
     - routed, not adopted
     - +10.5
     - 0
     - -3.9
     - 0
     - 0
     - 9,796
   * - `r07 <r07_sram_pairs.rst>`_
     - ba1fedd, trial
     - routed, not adopted
     - +9.3
     - 0
     - +7.6
     - 0 (984 at first routes)
     - 0
     - 9,662
   * - `r08 <r08_fixed_outline_signoff.rst>`_
     - 1b28e6b
     - sign-off PASS, fixed outline
     - +10.9
     - 0
     - +7.7
     - 0
     - 0
     - 9,678
   * - `r09 <r09_handoff_views.rst>`_
     - e942319
     - hand-off views read back
     - +10.9 (SS model, 669.1 ps)
     - n/a
     - +15.0 (AHB inputs, FF model)
     - n/a
     - n/a
     - 9,678
   * - `r10 <r10_release.rst>`_
     - 75e267a
     - sign-off PASS, release bars
     - +10.9
     - 0
     - +7.7
     - 0
     - 0
     - 9,678
   * - `r11 <r11_release_make.rst>`_
     - 606c96f
     - make release, sign-off PASS, release bars
     - +10.9
     - 0
     - +7.7
     - 0
     - 0
     - 9,678
   * - `r12 <r12_power_recovery.rst>`_
     - d95068a
     - release 1.1 power recovery, sign-off PASS, 78.8 mW
     - +13.7
     - 0
     - +8.9
     - 0
     - 0
     - 9,669
   * - `r13 <r13_drc_draws.rst>`_
     - d95068a
     - DRC draws, seeds 1 to 12, 211 of 300 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,669
   * - `r14 <r14_release_1_1.rst>`_
     - 306beac
     - make release, sign-off PASS, release bars (release 1.1)
     - +13.7
     - 0
     - +8.9
     - 0
     - 0
     - 9,669
   * - `r15 <r15_spare_cell_base.rst>`_
     - 0fb9a10
     - release 1.2 base with 552 spare cells, sign-off PASS, 78.0 mW
     - +12.2
     - 0
     - +8.2
     - 0
     - 0
     - 9,705
   * - `r16 <r16_metal_only_eco.rst>`_
     - 91b1e89
     - release 1.2 ECO, first sign-off: hold missed at a synchroniser
     - +12.2
     - 0
     - -24.3
     - 0
     - 0
     - 9,705
   * - `r16 <r16_metal_only_eco.rst>`_
     - 3300591
     - release 1.2 ECO, 16 spares, 25 nets rerouted, sign-off PASS
     - +12.2
     - 0
     - +3.5
     - 0
     - 0
     - 9,705
   * - `r17 <r17_eco_drc_draws.rst>`_
     - 3300591
     - DRC draws on the ECO, seeds 1 to 12, 210 of 300 windows, 35 of 37 with rerouted nets
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,705
   * - `r18 <r18_release_1_2.rst>`_
     - 538a871
     - make release, base and ECO sign-off PASS, release bars (release 1.2)
     - +12.2
     - 0
     - +3.5
     - 0
     - 0
     - 9,705
   * - `r19 <r19_1g6_grade.rst>`_
     - 1c99f6d
     - release 2.0, sign-off PASS at 625 ps (``wpe_1g6``) and 680 ps (``wpe``)
     - +16.0 (625), +71.0 (680)
     - 0
     - +8.3
     - 0
     - 0
     - 9,395
   * - `r20 <r20_drc_draws.rst>`_
     - 1c99f6d
     - DRC draws on release 2.0, seeds 1 to 12, 209 of 300 windows; earlier releases' lock check
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,395
   * - `r21 <r21_release_2_0.rst>`_
     - 6e11b46
     - make release, sign-off PASS at both grades under the release bars (release 2.0)
     - +16.0 (625), +71.0 (680)
     - 0
     - +8.3
     - 0
     - 0
     - 9,395
   * - `r24 <r24_release_3_0_signoff.rst>`_
     - 9461828
     - release 3.0 layout (port's foreseen pop), sign-off PASS at 625 ps and 680 ps
     - +11.4 (625), +66.4 (680)
     - 0
     - +8.5
     - 0
     - 0
     - 9,436
   * - `r26 <r26_release_3_0.rst>`_
     - 946cff8
     - make release, sign-off PASS at both grades under the release bars (release 3.0)
     - +11.4 (625), +66.4 (680)
     - 0
     - +8.5
     - 0
     - 0
     - 9,436
   * - `r28 <r28_drc_and_ir.rst>`_
     - 166c21f
     - DRC draws on the 3.0 layout, sign-off draw and seeds 1 to 12, 209 of 300 windows; IR with the mesh moved
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,436
   * - `r29 <r29_step_setup_trace.rst>`_
     - 166c21f
     - routed at 2.0 and 3.0, step copies to the clock gates traced (route stage's extraction)
     - +116.2 (set, 3.0)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,436
   * - `r33 <r33_release_4_0.rst>`_
     - a2a14bd
     - make release, sign-off PASS at both grades under the release bars (release 4.0)
     - +11.4 (625), +66.4 (680)
     - 0
     - +8.5
     - 0
     - 0
     - 9,436
   * - `r35 <r35_drc_logic_band.rst>`_
     - d379d1d
     - DRC draws, seeds 15 and 17, the four logic-band windows r28 left; 218 of 300 windows, all of the logic band
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,436
   * - `r37 <r37_timing_models.rst>`_
     - 3fdb513
     - timing models at SS, TT and FF with leakage, validated against the routed block in both modes (make check_models PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,436
   * - `r38 <r38_trial_top.rst>`_
     - febe1ec
     - LEF pin windows and the trial top of two instances: routed, Pad grid, power-grid check, models and flat timing (make check_views PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 9,436
   * - `r39 <r39_gds_sdc_checks.rst>`_
     - 268e136
     - GDS without time stamps, the GDS check and the SDC files by corner re-timed per interface and exception (make check_gds, make check_sdc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,436
   * - `r41 <r41_release_4_1.rst>`_
     - 33b3246
     - make release, sign-off PASS at both grades under the release bars with the committed views rebuilt equal (release 4.1)
     - +11.4 (625), +66.4 (680)
     - 0
     - +8.5
     - 0
     - 0
     - 9,436
   * - `r42 <r42_release_rebuild.rst>`_
     - 8a423f8
     - make release on a replaced build machine, sign-off PASS at both grades under the release bars with the committed views rebuilt equal, the same hashes and figures as r41
     - +11.4 (625), +66.4 (680)
     - 0
     - +8.5
     - 0
     - 0
     - 9,436

The runs of the derivative ``wpe_g3`` (G = 3, 680 ps) are listed below in
the same way. Overflow is that of the first global routes; the final
global routes had none.

.. list-table:: Runs of the wpe_g3 level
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
   * - `r22 <r22_g3_floorplan.rst>`_ plan A
     - cf980d2
     - routed, GDS; macro plan A, taken
     - +16.8
     - 0
     - +5.9
     - 4,340 on 576 edges
     - 0
     - 12,812
   * - `r22 <r22_g3_floorplan.rst>`_ plan B
     - cf980d2
     - routed; macro plan B, groups 0 and 1 swapped
     - +9.9
     - 0
     - +5.0
     - 4,628 on 707 edges
     - 0
     - 12,803
   * - `r24 <r24_release_3_0_signoff.rst>`_
     - 9461828
     - routed with the foreseen pop, plan A, sign-off PASS
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 12,789
   * - `r25 <r25_g3_drc_draws.rst>`_
     - 9461828
     - DRC draws, sign-off draw and seeds 1 to 6, 254 of 420 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 12,789
   * - `r26 <r26_release_3_0.rst>`_
     - 946cff8
     - make release, sign-off PASS under the release bars (release 3.0)
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 12,789
   * - `r28 <r28_drc_and_ir.rst>`_
     - 166c21f
     - DRC draws, seeds 7, 10, 12 and 14, 281 of 420 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 12,789
   * - `r33 <r33_release_4_0.rst>`_
     - a2a14bd
     - make release, sign-off PASS under the release bars (release 4.0)
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 12,789
   * - `r37 <r37_timing_models.rst>`_
     - 3fdb513
     - timing models at SS, TT and FF with leakage, validated against the routed block in both modes (make check_models PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,789
   * - `r38 <r38_trial_top.rst>`_
     - febe1ec
     - LEF pin windows and the trial top of two instances: routed, Pad grid, power-grid check, models and flat timing (make check_views PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 12,789
   * - `r39 <r39_gds_sdc_checks.rst>`_
     - 268e136
     - GDS without time stamps, the GDS check and the SDC files by corner re-timed per interface and exception (make check_gds, make check_sdc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,789
   * - `r41 <r41_release_4_1.rst>`_
     - 33b3246
     - make release, sign-off PASS under the release bars with the committed views rebuilt equal (release 4.1)
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 12,789
   * - `r42 <r42_release_rebuild.rst>`_
     - 8a423f8
     - make release on a replaced build machine, sign-off PASS under the release bars with the committed views rebuilt equal, the same hashes and figures as r41
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 12,789

The runs of the derivative ``wpe_w128`` (G = 2 on six 256x128 SRAMs,
680 ps) are listed below in the same way. Its first netlist, synthesized at
680 ps, starts at 62.44%, below the floorplan stage's window, so the plan
runs lifted that stop in copies of the checkout. The layout and sign-off
runs take the netlist synthesized at 625 ps (63.31%).

.. list-table:: Runs of the wpe_w128 level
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
   * - `r27 <r27_w128_floorplan.rst>`_ plan A
     - 97430af
     - routed; macro plan A, six macros together in the south-east
     - +15.9
     - 0
     - +6.4
     - 4,169 on 2,229 edges
     - 0
     - 9,268
   * - `r27 <r27_w128_floorplan.rst>`_ plan B
     - 57201dc
     - routed, GDS; macro plan B, taken
     - +13.3
     - 0
     - +9.4
     - 1,127 on 766 edges
     - 0
     - 9,263
   * - `r27 <r27_w128_floorplan.rst>`_ section 8
     - 0d19a06
     - routed, GDS; plan B, netlist synthesized at 625 ps, committed flow
     - +8.5
     - 0
     - +8.4
     - 1,031 on 799 edges
     - 0
     - 9,450
   * - `r34 <r34_w128_drc_draws.rst>`_
     - 6c136d6
     - DRC draws, sign-off draw and seeds 3, 4, 5, 7, 10 and 12, 198 of 300 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,450
   * - `r32 <r32_w128_signoff.rst>`_
     - a98892f
     - sign-off PASS (routed DEF 25463fb8)
     - +11.4
     - 0
     - +8.4
     - 0
     - 0
     - 9,450
   * - `r33 <r33_release_4_0.rst>`_
     - a2a14bd
     - make release, sign-off PASS under the release bars (release 4.0)
     - +11.4
     - 0
     - +8.4
     - 0
     - 0
     - 9,450
   * - `r35 <r35_drc_logic_band.rst>`_
     - d379d1d
     - DRC draws, seeds 14, 22, 36 and 21, the fourteen logic-band windows r34 left; 218 of 300 windows, all of the logic band
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,450
   * - `r36 <r36_w128_sram_hold_buffers.rst>`_
     - 74c7149
     - routed DEF 25463fb8 and wpe's 33b00fa3, hold buffers at the SRAM pins traced by cause (sign-off FF extraction)
     - n/a
     - n/a
     - +20.6 (SRAM pins, FF)
     - n/a
     - n/a
     - 9,450
   * - `r37 <r37_timing_models.rst>`_
     - 3fdb513
     - timing models at SS, TT and FF with leakage, validated against the routed block in both modes (make check_models PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,450
   * - `r38 <r38_trial_top.rst>`_
     - febe1ec
     - LEF pin windows and the trial top of two instances: routed, Pad grid, power-grid check, models and flat timing (make check_views PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 9,450
   * - `r39 <r39_gds_sdc_checks.rst>`_
     - 268e136
     - GDS without time stamps, the GDS check and the SDC files by corner re-timed per interface and exception (make check_gds, make check_sdc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,450
   * - `r41 <r41_release_4_1.rst>`_
     - 33b3246
     - make release, sign-off PASS under the release bars with the committed views rebuilt equal (release 4.1)
     - +11.4
     - 0
     - +8.4
     - 0
     - 0
     - 9,450
   * - `r42 <r42_release_rebuild.rst>`_
     - 8a423f8
     - make release on a replaced build machine, sign-off PASS under the release bars with the committed views rebuilt equal, the same hashes and figures as r41
     - +11.4
     - 0
     - +8.4
     - 0
     - 0
     - 9,450
   * - `r43 <r43_powerup_property.rst>`_
     - 15c32ec
     - make release, sign-off PASS under the release bars with the committed views rebuilt equal, the same hashes and figures as r41 (release 4.2)
     - +11.4
     - 0
     - +8.4
     - 0
     - 0
     - 9,450

The flow's WNS and hold come from its own extraction; the sign-off rows
give the sign-off command's figures. Functional runs are recorded apart
from the layout, in `r03 <r03_bench_coverage_mutants.rst>`_ (bench,
coverage and mutants), `r23 <r23_g3_port_and_bench.rst>`_ (the port's
foreseen pop, the fit budget and the bench at G = 3),
`r30 <r30_mutant_survivors.rst>`_ (the mutant survivors of the three blocks
and the port check of the foreseen pop), `r31 <r31_w128_verification.rst>`_
(the netlist checks, the kit-model bench, the timing-dependent checks,
coverage and mutants of ``wpe_w128``), `r40 <r40_sync_busy_bound.rst>`_
(the bound on SYNC_BUSY and the bench top's check that catches the
handshake mutant), `r43 <r43_powerup_property.rst>`_ (``fit_within_budget``
after a power-up and the runs from random power-on states),
`r44 <r44_documented_values.rst>`_ (five values of the specification and
interface read from the RTL) and `r45 <r45_early_rr_counts.rst>`_ (the
record latency and classification start of RRs that end early).
