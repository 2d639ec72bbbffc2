Runs
====

Every flow run that decided something has a row here and a record beside this
file. Slack is in ps at the slow corner (SS, setup) and the fast corner (FF,
hold) as the flow's own timer reports it, before sign-off extraction. Area is
standard-cell area in um2 without fill. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - gsu_slice
     - b918951
     - global route
     - -10.7
     - -144
     - 6.1
     - 0
     - ``-``
     - 2,106 (synthesis)
     - `001_slice_first_pass.rst`
   * - 2
     - gsu
     - 378d5e1
     - global route
     - -317.9
     - -3,127
     - 13.4
     - 0
     - ``-``
     - 6,413 (synthesis)
     - `002_top_first_pass.rst`
   * - 3
     - gsu_slice
     - ed0b7f5
     - GDS and sign-off
     - +21.6
     - 0
     - +0.8
     - 0
     - 0
     - 2,788
     - `003_slice_to_gds.rst`
   * - 4
     - gsu_slice
     - 1f7d5c1
     - GDS and sign-off
     - +19.3
     - 0
     - +11.7
     - 0
     - 0
     - 2,872
     - `004_slice_hold_margin.rst`
   * - 5
     - gsu
     - f8ebe48
     - global route
     - -215.6
     - -1,641,806
     - +4.9
     - 0
     - ``-``
     - 8,476
     - `005_top_scan_and_clock.rst`
   * - 6
     - gsu
     - 8353a79
     - detailed route (pass 2 of the router, not finished)
     - -215.6
     - -1,641,806
     - +4.9
     - 0
     - 9,938 (router, after pass 1)
     - 8,476
     - `006_top_to_gds.rst`
   * - 7
     - gsu
     - c8ea5da
     - global route
     - -101.8
     - -443,484
     - -0.5
     - 0
     - ``-``
     - 8,793
     - `007_top_gates_and_trunks.rst`
   * - 8
     - gsu
     - c8ea5da (trials, settings not kept)
     - global route
     - -341.3 (C), -2,074.0 (D)
     - -978,141 (C), -460,833 (D)
     - -17.1 (C), -6.8 (D)
     - 0 (C), 378 (D)
     - ``-``
     - 8,317 (C), 8,350 (D)
     - `008_top_trials_c_and_d.rst`
   * - 9
     - gsu
     - 6604cf8 (by hand from run 7)
     - GDS and sign-off (layout, timing, logic)
     - -145.3
     - -280,292
     - -4.7 (SS, scan inputs)
     - 0
     - 0 (router)
     - 8,460
     - `009_top_route_with_grid_fix.rst`
   * - 10
     - gsu
     - 736ecc0
     - global route (trial, 4 threads)
     - -78.0
     - -357,646
     - +5.8
     - 0
     - ``-``
     - 8,250
     - `010_top_gates_without_tree.rst`
   * - 11
     - gsu
     - 5805336
     - GDS and sign-off (all groups)
     - +0.6
     - 0
     - +3.5
     - 0
     - 0 (router), deck clean on 308 windows
     - 8,237
     - `011_top_make_build.rst`
   * - 12
     - gsu
     - c7fd8ff (trials by hand on run 9)
     - routed repair (trial A not routed)
     - -24.2 (B), -66.1 (A)
     - -1,898 (B), -82,836 (A)
     - +1.1 (B)
     - ``-``
     - ``-``
     - 8,460 (run 9)
     - `012_top_routed_repair_trial.rst`
   * - 13
     - gsu
     - c611492 (trials by hand on run 11, not kept)
     - global route
     - -76.4 (clock split), -103.2 (ICGx8DC), -64.2 (gate enable branch)
     - -348,245, -506,793, -349,007
     - +5.6, -0.1, +0.8
     - 0
     - ``-``
     - ``-``
     - `013_top_clock_trials.rst`
   * - 14
     - gsu_slice
     - 3cb6e2c
     - GDS and sign-off (SIGNOFF PASS)
     - +9.6
     - 0
     - +6.8
     - 0
     - 0
     - 3,205
     - `014_slice_queue_depth_12.rst`
   * - 15
     - gsu
     - 683d812
     - GDS and sign-off (SIGNOFF FAIL on slew)
     - -37.3
     - -37
     - +2.5
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,053
     - `015_top_queue_depth_12.rst`
   * - 17
     - gsu
     - 3461f77
     - GDS and sign-off (SIGNOFF PASS)
     - +0.3
     - 0
     - +5.5
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,147
     - `017_top_trunk_stitch_slew.rst`
   * - 18
     - gsu_slice
     - 0197037
     - release: GDS and sign-off (SIGNOFF PASS, release bars), equal to run 14
     - +9.6
     - 0
     - +6.8
     - 0
     - 0
     - 3,205
     - `018_release_1_0.rst`
   * - 18
     - gsu
     - 0197037
     - release: GDS and sign-off (SIGNOFF PASS, release bars), equal to run 17
     - +0.3
     - 0
     - +5.5
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,147
     - `018_release_1_0.rst`
   * - 24
     - gsu
     - 2e37b59 with the run's changes (trials A to C)
     - detailed route (A), global route (B, C)
     - -33.1 (A), -403.8 (B), -44.9 (C)
     - -98 (A), -49,472 (B), -359 (C)
     - +3.2 (A)
     - 0
     - 0 (A, router)
     - ``-``
     - `024_route_correlation.rst`
   * - 24
     - gsu_slice
     - 6395dd9
     - GDS and sign-off (SIGNOFF PASS)
     - +12.6
     - 0
     - +7.7
     - 0
     - 0
     - 3,205
     - `024_route_correlation.rst`
   * - 24
     - gsu
     - 6395dd9
     - GDS and sign-off (SIGNOFF PASS after the record was renewed)
     - +10.4
     - 0
     - +6.7
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,818
     - `024_route_correlation.rst`
   * - 25
     - gsu_slice
     - e739f42
     - GDS and sign-off, release run (SIGNOFF PASS)
     - +12.6
     - 0
     - +7.7
     - 0
     - 0
     - 3,205
     - `025_release_1_0_1.rst`
   * - 25
     - gsu
     - e739f42
     - GDS and sign-off, release run (SIGNOFF PASS)
     - +10.4
     - 0
     - +6.7
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,818
     - `025_release_1_0_1.rst`
   * - 26
     - gsu_slice
     - e739f42
     - GDS and sign-off, release run (SIGNOFF PASS)
     - +14.4
     - 0
     - +7.0
     - 0
     - 0
     - 3,205
     - `026_release_1_0_1_second.rst`
   * - 26
     - gsu
     - e739f42
     - GDS and sign-off, release run (SIGNOFF FAIL, hold -0.6 ps at FF)
     - +10.5
     - 0
     - +5.4
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,814
     - `026_release_1_0_1_second.rst`
   * - 27
     - gsu_slice
     - 07788a8
     - GDS and sign-off, release run (SIGNOFF PASS)
     - +18.1
     - 0
     - +7.5
     - 0
     - 0
     - 3,205
     - `027_release_fixed_flow.rst`
   * - 27
     - gsu
     - 07788a8
     - GDS and sign-off, release run (SIGNOFF PASS; hand-off check failed, passed with f4e4d8c's check)
     - +10.6
     - 0
     - +7.3
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,804
     - `027_release_fixed_flow.rst`
   * - 28
     - gsu_slice
     - f4e4d8c
     - GDS and sign-off, release run (SIGNOFF PASS), equal to run 27
     - +18.1
     - 0
     - +7.5
     - 0
     - 0
     - 3,205
     - `028_release_1_0_1_first.rst`
   * - 28
     - gsu
     - f4e4d8c
     - GDS and sign-off, release run (SIGNOFF PASS, hand-off check passes), equal to run 27
     - +10.6
     - 0
     - +7.3
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,804
     - `028_release_1_0_1_first.rst`
   * - 29
     - gsu_slice
     - 8fb8a19
     - GDS and sign-off, release run (SIGNOFF PASS), SRAM hold checks at 55 ps
     - +16.1
     - 0
     - +8.4
     - 0
     - 0
     - 3,205
     - `029_sram_hold_derate.rst`
   * - 29
     - gsu
     - 8fb8a19
     - GDS and sign-off, release run (SIGNOFF PASS, hand-off check passes)
     - +10.4
     - 0
     - +0.6
     - 0
     - 0 (router), deck clean on 331 windows
     - 8,808
     - `029_sram_hold_derate.rst`

Records that ran no flow stage: `016_own_checks_on_bad_inputs.rst` (each
own check on a bad input), `019_survivor_premises.rst` (the pipeline
premises behind the three surviving mutants), `020_drc_draws.rst`
(further DRC draws over the released layout of both levels),
`021_selftest_last_cases.rst` (the last three own-check cases in the
self-test), `022_premise_proofs.rst` (proofs from reset of the
premises of run 19), `023_handoff_sdc.rst` (stand-alone hand-off SDC
files checked against sign-off, and the timing views of both modes) and
`024_route_correlation.rst` (the top's wire estimate, fanout trees and
setup margin, after a release run on another machine failed).
