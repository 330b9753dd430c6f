Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The record named in the last column gives the tool's own lines, the diagnosis and what followed. WNS and TNS are setup slack at the slow corner in ``func`` mode, in ns, with ideal clocks before the clock tree and from sign-off's extraction on a routed layout. Hold is the worst hold slack at the same point. Area is standard-cell area without SRAMs, in um².

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-place-1
     - 812a115
     - ftrk_lane
     - detailed placement
     - +0.054
     - 0
     - -0.625
     - not run
     - not run
     - 389,735 (synthesis)
     - :doc:`lane_place_1`
   * - top-place-1
     - 812a115
     - ftrk
     - floorplan (MPL-0065)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 1,215,922 (synthesis)
     - :doc:`top_place_1`
   * - mutants-1
     - f0b98db
     - ftrk, ftrk_lane
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_1`
   * - top-place-2
     - e27e661
     - ftrk
     - detailed placement
     - -0.154
     - -1.477
     - -0.469
     - not run
     - not run
     - 1,360,600 (synthesis)
     - :doc:`top_place_2`
   * - top-place-3
     - 17d1f5b
     - ftrk
     - detailed placement
     - +0.101
     - 0
     - -0.626
     - not run
     - not run
     - 1,419,445 (placed)
     - :doc:`top_place_3`
   * - bench-1
     - 95aa0ce
     - ftrk
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`bench_1`
   * - mutants-2
     - 95aa0ce
     - ftrk, ftrk_lane
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_2`
   * - top-place-4
     - 4033cb7
     - ftrk, ftrk_lane
     - detailed placement
     - +0.163
     - 0
     - -0.558
     - not run
     - not run
     - 1,421,855 (placed)
     - :doc:`top_place_4`
   * - lane-signoff-3
     - 506b587 (flow of c8d888b)
     - ftrk_lane
     - GDS, sign-off
     - -2.719
     - -36.86
     - +0.036
     - 0
     - 0
     - 543,407
     - :doc:`first_pass_2`
   * - lane-signoff-4
     - 506b587
     - ftrk_lane
     - GDS, sign-off
     - +0.259
     - 0
     - +0.028
     - 0
     - 0
     - 543,603
     - :doc:`first_pass_2`
   * - top-signoff-3
     - a23860c
     - ftrk
     - GDS, sign-off
     - -0.314
     - -1.998
     - -0.195
     - 0
     - not finished
     - 1,641,161
     - :doc:`first_pass_2`
   * - top-signoff-4
     - 803c19b (layout of a23860c)
     - ftrk
     - GDS, sign-off with drc
     - -0.314
     - -1.998
     - -0.195
     - 0
     - 0
     - 1,641,161
     - :doc:`closure_1`
   * - lane-eco-1
     - f2337a8 (trial)
     - ftrk_lane
     - ECO, partial sign-off
     - +0.250
     - 0
     - +0.066
     - not reported
     - not run
     - not reported
     - :doc:`closure_1`
   * - lane-signoff-5 (lane-eco-2)
     - 030fd3b
     - ftrk_lane
     - ECO, GDS, sign-off
     - +0.268
     - 0
     - +0.064
     - not reported
     - 0
     - 543,801
     - :doc:`closure_1`
   * - top-eco-1
     - f2337a8 (trial)
     - ftrk
     - ECO, partial sign-off
     - -0.451
     - -6.674
     - -0.028
     - not reported
     - not run
     - not reported
     - :doc:`closure_1`
   * - top-signoff-5 (top-eco-2)
     - 030fd3b
     - ftrk
     - ECO, GDS, sign-off
     - -0.523
     - -6.773
     - -0.020
     - not reported
     - not finished (run cut off)
     - not recorded
     - :doc:`closure_1`
   * - lane-signoff-6 (lane-eco-3)
     - 1173d27
     - ftrk_lane
     - rebuilt from a clean build folder: ECO, GDS, sign-off
     - +0.268
     - 0
     - +0.064
     - not reported
     - 0
     - 543,801
     - :doc:`closure_2`
   * - top-signoff-6 (top-eco-3)
     - 1173d27
     - ftrk
     - rebuilt from a clean build folder: ECO, GDS, sign-off
     - -0.414
     - -3.648
     - met
     - not reported
     - not ended
     - not recorded
     - :doc:`closure_2`
   * - top-signoff-7 (top-eco-3)
     - fc17bcb
     - ftrk
     - first ECO round, GDS, whole sign-off
     - -0.414
     - -3.648
     - +0.004
     - not reported
     - 0
     - 1,704,350
     - :doc:`closure_3`
   * - lane-signoff-7 (make-signoff-1)
     - 3d11acc
     - ftrk_lane
     - whole sign-off in make signoff
     - +0.268
     - 0
     - +0.064
     - not reported
     - 0
     - 543,801
     - :doc:`closure_3`
   * - top-signoff-8 (top-eco-4, make-signoff-1)
     - 3d11acc
     - ftrk
     - second ECO round, GDS, whole sign-off in make signoff
     - +0.013
     - 0
     - +0.080
     - not reported
     - 0
     - 1,704,992
     - :doc:`closure_3`
   * - mutants-3-lane
     - 37123c8
     - ftrk_lane
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_3`
   * - mutants-3-top
     - 37123c8
     - ftrk
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_3`
   * - handoff-1 (lane-eco-3, top-eco-4)
     - 7167d19
     - ftrk, ftrk_lane
     - hand-off views, each read back
     - +0.021 (hand-off SDC)
     - 0
     - +0.080
     -
     -
     -
     - :doc:`handoff_1`
   * - ci-5
     - 6795eb9
     - ftrk, ftrk_lane
     - CI: function checks, lane to global placement, early checks
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_1`
   * - bench-4a
     - 5fdd2a6
     - ftrk
     - RTL bench, ``make sim``: 6 of 6 runs pass, ``feature_cycles`` 2,970 (3,250 in bench-1), ``track_cycles`` 89,738
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - bench-4b
     - 84e2b58
     - ftrk
     - RTL bench, ``make sim``: the figures of bench-4a
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - bench-4
     - 84e2b58
     - ftrk
     - lock, design and bench of the sign-off command: design and bench (10 of 10) pass, lock fails on the changed locked limits
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - bench-4-lane
     - 84e2b58
     - ftrk_lane
     - lock, design and bench of the sign-off command: design and bench (10 of 10) pass, lock fails as in bench-4
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - trace-4
     - 84e2b58 (RTL)
     - ftrk
     - ``make trace``: where the longest features spend their cycles
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - mutants-rtl-4
     - 84e2b58
     - ftrk
     - coverage and mutants of the sign-off command: coverage passes (8 of 8), mutants 22 of 30 (survivors 2, 13 and 17 are new)
     -
     -
     -
     -
     -
     -
     - Design review, C3, and the specification's Cycle budgets
   * - mutants-4-lane
     - 6247ff6
     - ftrk_lane
     - RTL bench and lane testbench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_4`
   * - mutants-4-top
     - 6247ff6
     - ftrk
     - RTL bench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_4`
   * - bench-5
     - 6247ff6
     - ftrk, ftrk_lane
     - RTL bench (make sim), with the aligned run
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_4`
   * - mutants-4b-lane
     - a514ec0
     - ftrk_lane
     - RTL bench and lane testbench
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_4`
   * - bench-6
     - a8bfa35
     - ftrk, ftrk_lane
     - RTL bench (make sim), ring run with four rounds of one feature: 8 of 8 runs pass
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_6`
   * - mutants-6-top
     - a8bfa35
     - ftrk
     - RTL bench, coverage and mutants of the sign-off command: 23 of 30 (mutant 2 caught, 13 and 17 survive), control 15 of 20, bench 10 of 10 and coverage 8 of 8 pass
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_6`
   * - bench-7
     - 3fddadf
     - ftrk, ftrk_lane
     - RTL bench (make sim) with the lift and relay runs: 10 of 10 runs pass
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_7`
   * - mutants-7-top
     - 3fddadf
     - ftrk
     - RTL bench, coverage and mutants of the sign-off command: 25 of 30 (mutants 13 and 17 caught by the relay and lift runs), control 15 of 20, bench 12 of 12 and coverage 8 of 8 pass
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_7`
   * - lane-eco-4
     - 63d9884
     - ftrk_lane
     - GDS, one ECO round (outline at 52%)
     - +0.209 (before the ECO)
     - 0
     - +0.037
     - none
     - 0
     - 542,830
     - :doc:`closure_4`
   * - lane-signoff-8
     - fa0edbf
     - ftrk_lane
     - sign-off, whole: 28 pass, mutants open
     - +0.166
     - 0
     - +0.073
     -
     - clean
     - 542,830
     - :doc:`closure_4`
   * - cts-trial-1 to -3
     - fa0edbf
     - ftrk
     - tree stage on top-place-5, regional taps in three forms
     -
     -
     -
     -
     -
     -
     - :doc:`closure_4`
   * - top-place-6
     - ab3f310
     - ftrk
     - detailed placement (pipelined fetch engine)
     - +0.007 (estimates)
     -
     -
     -
     -
     -
     - :doc:`closure_4`
   * - top-eco-5
     - fa0edbf
     - ftrk
     - GDS, one ECO round
     - -0.424 before, +0.199 on estimates after
     -
     - -0.204 before
     - none
     - 0
     - 1,701,294
     - :doc:`closure_4`
   * - top-signoff-9
     - a420626
     - ftrk
     - sign-off without DRC: slack and the pending row of clocks fail
     - -0.133
     - -0.558
     - met
     -
     - not run
     - 1,701,294
     - :doc:`closure_4`
   * - flat-timing-5, clock-report-5, layout-check-6, scan-check-6, xcheck-6
     - a420626
     - ftrk, ftrk_lane
     - own checks on lane-eco-4 and top-eco-5
     - -0.133
     - -0.558
     - +0.062
     -
     -
     -
     - :doc:`closure_4`
   * - sim-6
     - 7ad8897
     - ftrk, ftrk_lane
     - RTL bench, ``make sim``: 8 of 8 runs pass, ``longest_iteration_cycles`` 286
     -
     -
     -
     -
     -
     -
     - :doc:`closure_4`
   * - ci-6
     - 7ad8897
     - ftrk, ftrk_lane
     - CI in a clean clone: passed in 29 minutes beside the top's ECO
     -
     -
     -
     -
     -
     -
     - :doc:`closure_4`
   * - ci-7
     - 7bb94c8
     - ftrk, ftrk_lane
     - CI in a clean clone on a quiet machine: passed in 20 minutes 22 seconds
     -
     -
     -
     -
     -
     -
     - :doc:`closure_4`
   * - lane-signoff-9
     - e44f330
     - ftrk_lane
     - whole sign-off run on lane-eco-4: SIGNOFF PASS
     - +0.166
     - 0
     - +0.073
     -
     - 0 (drc passed)
     - 542,830
     - :doc:`closure_5`
   * - sim-7
     - cd98a56
     - ftrk, ftrk_lane
     - RTL bench, ``make sim``: 8 of 8 runs pass with ``frames != 0`` in a flop, figures as sim-6
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - top-place-7
     - cd98a56
     - ftrk
     - detailed placement (gates moved in the tree step, north-row pixel SRAM)
     - +0.061 (estimates)
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - top-eco-6
     - cd98a56
     - ftrk
     - GDS, first ECO round
     - -1.338 before, +0.103 on estimates after
     -
     - -0.159 before
     - none
     - 0 (detailed route)
     - 1,691,153
     - :doc:`closure_5`
   * - sim-8
     - a555ba7
     - ftrk, ftrk_lane
     - RTL bench, ``make sim``: 10 of 10 runs pass, with the lift and relay runs
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - mutants-8-top
     - a555ba7
     - ftrk
     - bench, coverage and mutants: 25 of 30 caught, control 15 of 20
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - top-signoff-10
     - a555ba7
     - ftrk
     - whole sign-off run on top-eco-6: hold, electrical and clocks fail
     - +0.105
     - 0
     - -0.147
     -
     - 0 (drc passed)
     - 1,691,153
     - :doc:`closure_5`
   * - flat-timing-6, clock-report-7, layout-check-7, scan-check-7, xcheck-7
     - a555ba7
     - ftrk, ftrk_lane
     - own checks on lane-eco-4 and top-eco-6: hold, skew 1.206 ns, 50 um square and 20 unconstrained endpoints fail
     - +0.105
     - 0
     - -0.147
     -
     -
     -
     - :doc:`closure_5`
   * - handoff-2
     - a555ba7
     - ftrk, ftrk_lane
     - hand-off views of lane-eco-4 and top-eco-6, each read back
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - top-eco-7
     - 78b4d2c
     - ftrk
     - GDS, second ECO round (taken out of the flow at dbf87e6)
     - +0.105 before
     -
     - -0.147 before, +0.223 on its own timing after
     - none
     - 0 (detailed route)
     -
     - :doc:`closure_5`
   * - top-signoff-11
     - 78b4d2c
     - ftrk
     - sign-off without drc, coverage and mutants on top-eco-7: clocks pass, hold and electrical fail
     - +0.040
     - 0
     - -0.194
     -
     - not run
     -
     - :doc:`closure_5`
   * - handoff-3
     - dbf87e6
     - ftrk, ftrk_lane
     - hand-off views of lane-eco-4 and top-eco-6, each read back; arrivals for the integration notes
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - ci-8
     - 80a9ed6
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty home: passed in 18 minutes 47 seconds, the machine otherwise idle but for one DRC run
     -
     -
     -
     -
     -
     -
     - :doc:`closure_5`
   * - top-place-8
     - d58e9ae
     - ftrk
     - detailed placement (the rebuild with split clock gates)
     - +0.101 (estimates)
     - 0
     - -0.603 (estimates)
     -
     -
     -
     - :doc:`closure_6`
   * - top-eco-8
     - d58e9ae
     - ftrk
     - GDS, one ECO round; 80 clock gate copies made before the tree
     - -0.637 before, +0.205 sized (extracted)
     -
     - +0.332 after hold repair (extracted)
     - none
     - 0 (detailed route)
     - 1,667,864
     - :doc:`closure_6`
   * - top-signoff-12
     - d58e9ae
     - ftrk
     - whole sign-off run on top-eco-8: hold, setup, port skew and DRC pass; one capacitance and one clock slew fail
     - +0.208
     - 0
     - +0.104
     -
     - 0 (drc passed)
     - 1,667,864
     - :doc:`closure_6`
   * - flat-timing-7, clock-report-8, layout-check-8, scan-check-8, xcheck-8
     - d58e9ae
     - ftrk, ftrk_lane
     - own checks on lane-eco-4 and top-eco-8: all pass but the 50 um square
     - +0.208
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_6`
   * - ci-9
     - d58e9ae
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty home: passed in 20 minutes 17 seconds beside the top's flow
     -
     -
     -
     -
     -
     -
     - :doc:`closure_6`
   * - top-fix-1
     - draft before 899580e
     - ftrk
     - last fixes on top-eco-8 with only the changed nets routed again: stopped by the detailed router (DRT-1010 on 34 untouched nets)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_6`
   * - top-fix-2
     - 899580e
     - ftrk
     - GDS, last fixes on top-eco-8: one buffer sized up, five cfg_clk leaf buffers, every signal net routed again
     -
     -
     -
     - none
     - 0 (detailed route)
     -
     - :doc:`closure_6`
   * - flat-timing-8, clock-report-9, layout-check-9, scan-check-9, xcheck-9
     - 899580e
     - ftrk, ftrk_lane
     - own checks on lane-eco-4 and top-fix-2: all pass but the 50 um square
     - +0.146
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_6`
   * - handoff-4
     - 899580e
     - ftrk, ftrk_lane
     - hand-off with views left from top-eco-6 beside new Liberty views; discarded
     -
     -
     -
     -
     -
     -
     - :doc:`closure_6`
   * - handoff-5
     - 899580e (working tree of efb7cfc)
     - ftrk, ftrk_lane
     - hand-off views of lane-eco-4 and top-fix-2, each read back; arrivals for the integration notes
     -
     -
     -
     -
     -
     -
     - :doc:`closure_6`
   * - top-signoff-13
     - 899580e
     - ftrk
     - whole sign-off run on top-fix-2 (release 1.0): SIGNOFF OPEN, 28 checks pass, mutants and feature-cycle goal open
     - +0.146
     - 0
     - +0.039
     -
     - 0 (drc passed)
     - 1,668,130
     - :doc:`closure_6`
   * - ci-10
     - efb7cfc
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty home: passed in 21 minutes 14 seconds beside a DRC run
     -
     -
     -
     -
     -
     -
     - :doc:`closure_6`
   * - top-place-9, top-place-10
     - d6d843e
     - ftrk
     - placement of top-place-8's floorplan on 4 threads: the 50 um square again; without the timing-driven mode a larger hole at the south edge (global placement only)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - top-place-11
     - d6d843e, PLACE_DENSITY 0.475
     - ftrk
     - placement: largest empty square 45 um
     - -0.015
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - top-place-12
     - d6d843e, PLACE_DENSITY 0.47
     - ftrk
     - placement: largest empty square 30 um
     - +0.020
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - make-signoff-2
     - d6d843e
     - ftrk, ftrk_lane
     - clean make signoff, stopped after 22 minutes for the new density
     -
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - make-signoff-3
     - 3b38fb6
     - ftrk, ftrk_lane
     - clean make signoff: the top's placement report found no final lane view; stopped
     -
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - ci-11
     - d99c94b
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty home: passed in 21 minutes 49 seconds beside the lane's ECO
     -
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - lane-eco-5
     - d99c94b
     - ftrk_lane
     - lane from an empty build folder in make-signoff-4: the same layout as lane-eco-4
     - +0.209
     - 0
     - +0.037
     - 0
     - 0
     -
     - :doc:`closure_7`
   * - lane-signoff-10
     - d99c94b
     - ftrk_lane
     - whole sign-off run on lane-eco-5 in make-signoff-4: SIGNOFF PASS
     - +0.166
     - 0
     - +0.073
     -
     - 0 (drc passed)
     - 542,830
     - :doc:`closure_7`
   * - top-place-13
     - d99c94b
     - ftrk
     - placement in make-signoff-4: largest empty square 30 um
     - +0.158
     - 0
     - -0.629
     -
     -
     - 1,080,495 (synthesis)
     - :doc:`closure_7`
   * - top-eco-9
     - d99c94b
     - ftrk
     - tree, routing and one ECO round in make-signoff-4
     - +0.155 (estimated)
     -
     - +0.026 (fast, estimated)
     - 0
     - 0 (detailed route)
     -
     - :doc:`closure_7`
   * - top-fix-3
     - d99c94b
     - ftrk
     - last stage and GDS in make-signoff-4: three clock buffers, every signal wire routed again
     -
     -
     -
     -
     - 0 (detailed route)
     - 1,669,239
     - :doc:`closure_7`
   * - flat-timing-9, clock-report-10, layout-check-10, scan-check-10, xcheck-10
     - d99c94b
     - ftrk, ftrk_lane
     - own checks in make-signoff-4: channel 30 um passes; flat setup -0.079 ns fails
     - -0.079
     - -0.228
     - +0.040
     -
     -
     -
     - :doc:`closure_7`
   * - top-signoff-14
     - d99c94b
     - ftrk
     - whole sign-off run on top-fix-3 in make-signoff-4: slack fails (setup -0.079 ns, hold -0.007 ns); stopped before DRC, LVS, IR drop and mutants
     - -0.079
     - -0.228
     - -0.007
     -
     - not run
     -
     - :doc:`closure_7`
   * - make-signoff-4
     - d99c94b
     - ftrk, ftrk_lane
     - clean make signoff: lane SIGNOFF PASS; top flow 12,565 s; flat timing and the top's slack fail
     -
     -
     -
     -
     -
     -
     - :doc:`closure_7`
   * - make-signoff-5
     - 8631399
     - ftrk, ftrk_lane
     - make signoff on make-signoff-4's build folder: stopped in the top's last stage, whose hold repair left lane 2's lockup latch at +0.006 ns (fast)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - make-signoff-6
     - da1fc5c
     - ftrk, ftrk_lane
     - make signoff on the same folder: lane-signoff-11 SIGNOFF PASS; top-fix-4 built, its own report read -1.087 ns from a compounded capacitance factor; stopped
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - lane-signoff-11
     - da1fc5c
     - ftrk_lane
     - whole sign-off run on lane-eco-5 in make-signoff-6: SIGNOFF PASS
     - +0.166
     - 0
     - +0.073
     -
     - 0 (drc passed)
     - 542,830
     - :doc:`closure_8`
   * - top-fix-4
     - da1fc5c
     - ftrk
     - last stage with setup and hold repair on its extraction; report after its route read with the slow factor applied twice
     -
     -
     -
     -
     - 0 (detailed route)
     -
     - :doc:`closure_8`
   * - make-signoff-7
     - 5398b5b
     - ftrk, ftrk_lane
     - make signoff on the same folder, only the last stage and the steps after it rebuilt: lane SIGNOFF PASS, every own check passes, top electrical fails on one SRAM pin
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - lane-signoff-12
     - 5398b5b
     - ftrk_lane
     - whole sign-off run on lane-eco-5 in make-signoff-7: SIGNOFF PASS
     - +0.166
     - 0
     - +0.073
     -
     - 0 (drc passed)
     - 542,830
     - :doc:`closure_8`
   * - top-fix-5
     - 5398b5b
     - ftrk
     - last stage in make-signoff-7: one cell sized, one delay cell, three clock buffers, every signal wire routed again
     - +0.067 (stage's extraction)
     - 0
     - +0.090 (fast)
     -
     - 0 (detailed route)
     - 1,669,268
     - :doc:`closure_8`
   * - flat-timing-10, clock-report-11, layout-check-11, scan-check-11, xcheck-11
     - 5398b5b
     - ftrk, ftrk_lane
     - own checks in make-signoff-7: all pass
     - +0.067
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_8`
   * - top-signoff-15
     - 5398b5b
     - ftrk
     - whole sign-off run on top-fix-5 in make-signoff-7: SIGNOFF FAIL: 25 checks pass (DRC, LVS, IR drop among them); electrical fails on one SRAM output at 78.14 fF against 64 fF; slack met and failed only on its pending row; mutants and the feature-cycle goal open
     - +0.067
     - 0
     - +0.090
     -
     - 0 (drc passed)
     -
     - :doc:`closure_8`
   * - handoff-6
     - 5398b5b
     - ftrk, ftrk_lane
     - every hand-off view of lane-eco-5 and top-fix-5 built and read back
     - +0.067
     -
     - +0.068 (fast)
     -
     -
     -
     - :doc:`closure_8`
   * - ci-12
     - 5398b5b
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty environment: passed in 26 minutes 28 seconds beside the last stage and the lane's sign-off
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - top-trim-1
     - 08e19ec
     - ftrk
     - repair stage on top-fix-5, extracting in its own session: detailed route stopped (DRT-1010 on 35 untouched nets)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - top-trim-2
     - 87bf61c
     - ftrk
     - repair stage on top-fix-5 with its input extracted in a child session: 4 repair buffers and 1 beside the SRAM pin, 10 nets routed again
     - +0.067 (stage's extraction)
     - 0
     - +0.090 (fast)
     -
     - 0 (detailed route)
     -
     - :doc:`closure_8`
   * - trim-check-1
     - 87bf61c
     - ftrk
     - electrical, slack and antenna checks of the sign-off command on top-trim-2: electrical and antenna pass; slack met, failed only on the pending row ftrk:slack
     - +0.067
     - 0
     - +0.090
     -
     - not run
     -
     - :doc:`closure_8`
   * - ci-13
     - b6699f4
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty environment: passed in 19 minutes 28 seconds on an otherwise idle machine
     -
     -
     -
     -
     -
     -
     - :doc:`closure_8`
   * - flat-timing-11, clock-report-12, layout-check-12, scan-check-12, xcheck-12
     - a80cb21
     - ftrk, ftrk_lane
     - own checks on top-trim-2: all pass
     - +0.067
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_8`
   * - top-signoff-16
     - f03b0a3
     - ftrk
     - whole sign-off of top-trim-2: stopped at 2,134 s when the kernel ended its DRC sessions and the command for want of memory, beside two flow runs; 23 checks had passed, no verdict
     - +0.067
     - 0
     - +0.090
     -
     - not ended
     -
     - :doc:`closure_9`
   * - handoff-7
     - f03b0a3
     - ftrk, ftrk_lane
     - every hand-off view of lane-eco-5 and top-trim-2 built and read back
     -
     -
     -
     -
     -
     -
     - :doc:`closure_9`
   * - final-db-1
     - e2fe746
     - ftrk_lane
     - final database, DEF and netlist without the flow's report on lane-eco-5: same MD5 sums as the report's
     -
     -
     -
     -
     -
     -
     - :doc:`closure_9`
   * - lane-eco-6
     - e2fe746
     - ftrk_lane
     - the lane's ECO round with the shared steps moved out: the same database as lane-eco-5 (same MD5 sum)
     -
     -
     -
     -
     - 0 (detailed route)
     -
     - :doc:`closure_9`
   * - top-eco-10
     - e2fe746
     - ftrk
     - the top's ECO round on make-signoff-4's routed top with its parasitics from a session of its own and only the 7,334 changed nets routed, 54 minutes
     - +0.155 (estimates)
     -
     - +0.026 (fast, estimates)
     -
     - 0 (detailed route)
     -
     - :doc:`closure_9`
   * - top-fix-6
     - b89f46d
     - ftrk
     - last stage on top-eco-10 with only its 12 changed nets routed, 25 minutes with GDS (the first run, at e2fe746, stopped in repair_design with RSZ-0074)
     - +0.171 (stage's extraction)
     - 0
     - +0.080 (fast)
     -
     - 0 (detailed route)
     - 1,667,361
     - :doc:`closure_9`
   * - flat-timing-12, clock-report-13, layout-check-13, scan-check-13, xcheck-13
     - b89f46d
     - ftrk, ftrk_lane
     - own checks on top-fix-6: all pass
     - +0.171
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_9`
   * - top-signoff-17
     - b89f46d
     - ftrk
     - whole sign-off of top-fix-6, 12 cores: 24 checks passed, mutants open (25 of 30); stopped after 10,725 s with DRC and the goals not ended, after the kernel stopped one DRC deck for want of memory; LVS failed one item of 15 for want of the lane's sign-off folder in the clone
     -
     -
     -
     -
     - not ended
     -
     - :doc:`closure_9`
   * - ci-14
     - c2d0ea8
     - ftrk, ftrk_lane
     - CI in a clean clone with an empty environment: passed in 23 minutes 5 seconds beside an LVS run on 4 cores
     -
     -
     -
     -
     -
     -
     - :doc:`closure_9`
   * - lvs-check-1
     - b89f46d
     - ftrk
     - sign-off's LVS check alone on top-fix-6 with the lane's sign-off folder in place: stopped unfinished in the extraction after 33 minutes, beside CI
     -
     -
     -
     -
     -
     -
     - :doc:`closure_9`
   * - make-signoff-8
     - 00ca97f
     - ftrk, ftrk_lane
     - ``make signoff`` in a clean clone with an empty build folder: both levels to GDS (lane-eco-5 and top-fix-6 again, same MD5 sums), both sign-off runs and the own checks, in 6 hours 54 minutes
     - +0.171
     - 0
     - +0.080 (flow, fast)
     - none
     - see sign-off rows
     -
     - :doc:`closure_10`
   * - lane-signoff-13
     - 00ca97f
     - ftrk_lane
     - whole sign-off of lane-eco-5 in make-signoff-8, 6 cores, 2,889 s: SIGNOFF PASS, 28 checks
     - +0.166
     - 0
     - +0.073
     -
     - 0
     - 542,830
     - :doc:`closure_10`
   * - top-signoff-18
     - 00ca97f
     - ftrk
     - whole sign-off of top-fix-6 in make-signoff-8, 12 cores, 8,868 s: SIGNOFF OPEN: 27 checks pass, with mutants (25 of 30 against 26) and the feature-cycle goal (2,970 cycles against 2,800) open
     - +0.171
     - 0
     - +0.080
     -
     - 0
     - 1,667,361
     - :doc:`closure_10`
   * - handoff-8
     - 00ca97f
     - ftrk, ftrk_lane
     - every hand-off view of top-fix-6 and lane-eco-5 built and read back (10 sessions), 374 s
     - +0.171
     -
     - +0.067 (fast)
     -
     -
     -
     - :doc:`closure_10`
   * - own checks 14
     - 00ca97f
     - ftrk, ftrk_lane
     - scan-check-14, xcheck-14, flat-timing-13, clock-report-14 and layout-check-14 in make-signoff-8: all pass, 1,447 s
     - +0.171 (flat)
     - 0
     - +0.073 (flat)
     -
     -
     -
     - :doc:`closure_10`
   * - ci-15
     - 05e27e5
     - ftrk, ftrk_lane
     - ``.ci/run`` in a clean clone on an otherwise idle machine: passed in 1,601 s against the aim of 1,200 s; the mutant checks end last (1,526 s and 1,596 s)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_11`
   * - top-eco-11
     - 8032904 (branch ``runtime-3``)
     - ftrk
     - the ECO round with antenna repairs at a 20% margin on make-signoff-8's routed top: the same 20 nets and 28 diodes in the first antenna round and the same 2 nets in the second; stopped in the second round, no layout written
     -
     -
     -
     -
     -
     -
     - :doc:`closure_11`
   * - lane-eco-7
     - 8032904 (branch ``runtime-3``)
     - ftrk_lane
     - the lane's ECO round with its own extraction and only its changed nets routed, on make-signoff-8's routed lane: 12 minutes 25 seconds against 34 minutes 47 seconds; 15 cells and 30 nets changed
     - +0.104 (estimated)
     -
     - +0.108 (estimated, fast)
     - none
     -
     -
     - :doc:`closure_11`
   * - lane-signoff-14
     - 8032904 (branch ``runtime-3``)
     - ftrk_lane
     - whole sign-off of lane-eco-7, 6 cores, 3,618 s beside the top's trials: SIGNOFF PASS, 28 checks
     - +0.160
     - 0
     - +0.050
     -
     - 0
     - 542,776
     - :doc:`closure_11`
   * - lane-eco-8
     - de85b27
     - ftrk_lane
     - the lane's ECO round with the shared sizing procedures, on make-signoff-8's routed lane: the same ECO output as lane-eco-5 (MD5 sum), the same LEF and Liberty views
     - +0.104 (estimated)
     -
     - +0.108 (estimated, fast)
     - none
     -
     -
     - :doc:`closure_11`
   * - top-eco-12, top-fix-7
     - de85b27
     - ftrk
     - the top's ECO round and last stage with the shared sizing procedures, on make-signoff-8's routed top: the same ECO output as make-signoff-8's and the same final database as top-fix-6 (MD5 sums)
     - +0.171 (flow)
     - 0
     - +0.080 (flow, fast)
     - none
     -
     -
     - :doc:`closure_11`
   * - ci-16
     - 1aa5b8c
     - ftrk, ftrk_lane
     - ``.ci/run`` in a clean clone on an otherwise idle machine: passed in 1,724 s
     -
     -
     -
     -
     -
     -
     - :doc:`closure_11`
   * - reset-place-1
     - 098bcea (branch ``reset-1``)
     - ftrk
     - the reset distribution of release 1.1's top read on top-fix-6, and the reset tree stage run on its placed top at output slews of 0.25, 0.2 and 0.15 ns (scratch sessions): core recovery +3.34, +3.85 and +4.20 ns at placement parasitics, against +1.49 ns for placement repair's tree
     -
     -
     -
     -
     -
     -
     - :doc:`closure_12`
   * - reset-flow-1
     - 098bcea (branch ``reset-1``)
     - ftrk
     - ``make final-top`` with the reset tree, from synthesis to GDS, on release 1.1's lane; core recovery +3.95 ns (release 1.1: +0.49 ns), worst reset-pin slew 0.52 ns (0.95 ns)
     - +0.138 (last stage's extraction)
     - 0
     - +0.107 (fast)
     - none
     - none in the router's last iteration
     - 1,667,862
     - :doc:`closure_12`
   * - top-signoff-19
     - 098bcea (branch ``reset-1``)
     - ftrk
     - ``signoff run --only logic,layout,timing`` on reset-flow-1's top: SIGNOFF PARTIAL, 20 passed; DRC, LVS and the function checks not run
     - +0.138
     - 0
     - +0.107 (fast)
     -
     - not run
     - 1,667,862
     - :doc:`closure_12`
   * - scan-check-15, xcheck-15, flat-timing-14, clock-report-15, layout-check-15
     - 098bcea (branch ``reset-1``)
     - ftrk, ftrk_lane
     - the own checks on reset-flow-1's top and release 1.1's lane: all pass; flat setup +0.138 ns and hold +0.073 ns at the least, skew 0.357 ns
     - +0.138 (flat)
     - 0
     - +0.073 (flat, fast)
     -
     -
     -
     - :doc:`closure_12`
   * - top-signoff-20
     - 098bcea (branch ``reset-1``)
     - ftrk
     - ``signoff run --only gatesim`` on reset-flow-1's top: the bench passes on its final netlist, 16 of 16 items
     -
     -
     -
     -
     -
     -
     - :doc:`closure_12`
   * - top-signoff-21
     - 098bcea (branch ``reset-1``)
     - ftrk
     - ``signoff run --only lvs`` on reset-flow-1's top, with lane-signoff-13's folder beside it: 14 of 14 items pass
     -
     -
     -
     -
     -
     -
     - :doc:`closure_12`
   * - pictures-14
     - 098bcea (branch ``reset-1``)
     - ftrk
     - the picture of reset-flow-1's top, ``doc/pictures/ftrk_final_reset1.png`` (700 x 796)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_12`
   * - lane-eco-9
     - f432f61
     - ftrk_lane
     - ``make final-lane`` from an empty folder, 33 minutes alone on the machine: ECO output ``6_1_fill.odb`` with lane-eco-5's MD5 sum
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - lane-signoff-15
     - ee7708c
     - ftrk_lane
     - ``make signoff-lane`` on lane-eco-9 (1,700 s on 6 cores): SIGNOFF PASS, 29 checks; the bench figures are those of the top RTL at ee7708c
     - +0.166
     - 0
     - +0.073
     -
     - 0
     - 542,830
     - :doc:`closure_13`
   * - sim-9a
     - f432f61 with the bench of 4cc35e3
     - ftrk
     - ``make sim`` with the new runs on release 1.1's RTL: instep 90,576 round cycles, 2,952 for the longest feature, 291 for the longest iteration with its waits; moveup 91,269, 2,996, 306; wrap loses the wrapping frame's round
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - sim-9
     - df62e4c
     - ftrk
     - ``make sim``: 13 of 13 runs pass; workload 89,288 / 2,764 / 159, instep 89,279 / 2,759 / 158, moveup 89,293 / 2,765 / 159
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - trace-5
     - df62e4c
     - ftrk
     - ``make trace``: workload medians 2,745 and 2,744 cycles, no wait in a first iteration, first commands 682 to 1,405 cycles into the round
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - fn-top-1
     - df62e4c
     - ftrk
     - ``signoff run --only lock,design,bench,coverage``: 4 passed; the bench's runs take 55 s
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - fetch-flow-1
     - df62e4c
     - ftrk
     - ``make final-top`` in a clean clone on lane-eco-9's views, stopped in the clock tree stage: placement setup -1.133 ns from ``u_fetch.start_age`` through the lanes' start grants
     - -1.133 (placement)
     - -95.5
     - -0.458 (placement)
     -
     -
     -
     - :doc:`closure_13`
   * - sim-10
     - b9ecb88
     - ftrk
     - ``make sim``: 13 of 13 runs pass; workload 89,342 / 2,759 / 158, instep 89,270 / 2,758 / 158, moveup 89,378 / 2,771 / 159
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - trace-6
     - b9ecb88
     - ftrk
     - ``make trace``: workload median 2,746 cycles, longest 2,762, switches 143 to 183 cycles, first commands 683 to 1,409 cycles into the round
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - fn-top-2
     - ef68dd0
     - ftrk
     - ``signoff run --only lock,design,bench,coverage,mutants`` (1,151 s on 6 cores): mutants 23 of 30 in the draw over all modules; survivors 13 and 17 are new
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - fn-lane-1
     - a9bf9c5
     - ftrk_lane
     - ``signoff run --only lock,design,bench,coverage,mutants`` (1,145 s on 4 cores): 5 passed, mutants included
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - mut-check
     - 9f97106 (branch ``tb-mut``)
     - ftrk
     - ``signoff run --only mutants`` with the rise run (1,478 s on 4 cores): 24 of 30 over all modules, 14 of 20 in control logic
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - htree-grt-1
     - 06af9b1 (branch ``htree-26``)
     - ftrk
     - global routing of release 1.1's top RTL without the H-tree hook: 13 of the H-tree's 15 nets leave Metal5 and TopMetal1 (3,701 um on Metal2, 2,369 um on Metal3)
     - -0.008 (global route)
     -
     - +0.009 (fast)
     - 0
     -
     -
     - :doc:`closure_13`
   * - htree-route-1
     - c8c405d (branch ``htree-26``)
     - ftrk
     - detailed routing of the same top with ``flow/top/pre_global_route.tcl``: the 15 H-tree nets take 2,576 um of Metal5 and 3,679 um of TopMetal1 and 56 um below Metal5 within a routing cell of their pins; 0 router violations
     - -0.007 (global route)
     -
     - +0.050 (fast)
     - 0
     - 0
     -
     - :doc:`closure_13`
   * - lane-signoff-16
     - 234d1aa
     - ftrk_lane
     - ``make signoff-lane`` on lane-eco-9 (2,089 s on 6 cores): SIGNOFF PASS, 29 checks
     - +0.166
     - 0
     - +0.073
     -
     - 0
     - 542,830
     - :doc:`closure_13`
   * - fetch-flow-2
     - b9ecb88
     - ftrk
     - ``make final-top`` with the H-tree hook, on lane-eco-9's views: no overflow; the ECO round's extraction +0.130 ns setup and +0.071 ns fast hold; the last stage stops on unrouted nets
     - +0.130 (flow extraction)
     -
     - +0.071 (fast)
     - 0
     -
     -
     - :doc:`closure_13`
   * - fetch-flow-3
     - ddcf2d0
     - ftrk
     - the last stage again, listing the unrouted net: ``htree_trunk_0_clock``
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - htree-check-1
     - ddcf2d0
     - ftrk
     - ``scripts/htree_layers.tcl`` on fetch-flow-2's ECO database: ``htree_trunk_0_clock`` fails with 44.6 um on Metal3, 33.1 um off its pins; 14 nets pass
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - top-signoff-22
     - ddcf2d0
     - ftrk
     - ``signoff run --only logic,layout,timing -D variant=eco`` on fetch-flow-2's ECO database: SIGNOFF FAIL, 17 passed; two H-tree nets open, two ``cfg_clk`` pins at 164 ps of clock slew
     - +0.130
     - 0
     - +0.071 (fast)
     -
     - not run
     - 1,824,700
     - :doc:`closure_13`
   * - ci-17
     - 7884597
     - both
     - ``.ci/run`` in a clean clone with an environment of only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, beside fetch-flow-4 on 8 threads: passes in 1,213 s; the top's mutants OPEN on the pending list, the lane's pass
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - fetch-flow-4
     - fe2792b
     - ftrk
     - ``make final-top`` without the H-tree hook, on lane-eco-9's views: through global routing into the antenna rounds of detailed routing; not finished in the session
     -
     -
     -
     -
     -
     -
     - :doc:`closure_13`
   * - mendtest-1
     - fe0797f
     - ftrk
     - the ECO mend on fetch-flow-2's ECO database, all 15 H-tree nets routed again alone: ``htree_trunk_3_clock`` 190.3 um below Metal5 off its pins
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - mendtest-2
     - fe0797f
     - ftrk
     - the mend with corridor nets, H-tree nets among them: three H-tree nets moved to Metal3 or Metal4
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - mendtest-3
     - e8ae54c
     - ftrk
     - the mend with corridor nets, no H-tree net among them, and an antenna round: layer check passes, 0 antenna violations
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - mutants-8
     - fe0797f
     - ftrk
     - ``+test=repeat`` catches survivor 13 on a scratch build of the mutated bench; the other five survivors change no output
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_8`
   * - fn-top-3
     - e8ae54c
     - ftrk
     - ``signoff run --only design,bench,coverage,mutants``: bench and coverage pass, mutants 25 of 30 (OPEN on the pending list), control 14 of 20
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - lane-eco-10
     - e8ae54c
     - ftrk_lane
     - the lane's ECO round alone in a clean clone: ``6_1_fill.odb`` with lane-eco-9's MD5 sum
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - lane-signoff-17
     - e8ae54c
     - ftrk_lane
     - whole sign-off with ``--record`` on htree-flow-1's lane (lane-eco-9's database): SIGNOFF PASS, 29 checks
     - +0.166
     - 0
     - +0.073
     -
     - 0
     - 542,830
     - :doc:`closure_14`
   * - fetch-flow-5
     - 10e7ddd
     - ftrk
     - ``make final-top`` without the H-tree hook, a fall-back beside htree-flow-1: stopped in detailed routing once mendtest-3 passed; no result
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - htree-flow-1
     - fe0797f (ECO stages e8ae54c)
     - both
     - ``make -j2 final-top`` with the H-tree hook and the ECO mend: the lane's round rebuilt lane-eco-9's database; the top through its ECO round and last stage to GDS; last stage's own extraction setup +0.125, hold +0.044 (fast)
     - +0.125
     - 0
     - +0.044
     -
     -
     - 1,825,820
     - :doc:`closure_14`
   * - top-signoff-23
     - e8ae54c
     - ftrk
     - whole sign-off with ``--record`` on htree-flow-1's top: antenna FAIL (2 nets), mutants OPEN, DRC not ended when stopped at landing, every other check passes
     - +0.125
     - 0
     - +0.044
     -
     - not ended
     - 1,825,820
     - :doc:`closure_14`
   * - flat-timing-15, clock-report-16, layout-check-16, scan-check-16, xcheck-16
     - e8ae54c
     - both
     - the own checks on htree-flow-1's layouts: all pass, the H-tree layer check among them
     - +0.125
     - 0
     - +0.044
     -
     -
     -
     - :doc:`closure_14`
   * - pictures-15
     - e8ae54c
     - ftrk
     - ``make pictures-final`` on htree-flow-1
     -
     -
     -
     -
     -
     -
     - :doc:`closure_14`
   * - switch-trial-1 to -8
     - 1d646f7
     - ftrk
     - read port and switch command variants on a scratch build with a switch monitor; trial 3 became commit 1d646f7 (see the record's table)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - sim-11
     - 1d646f7
     - ftrk
     - ``make sim``: 20 of 20 runs pass; rounds at most 89,530 cycles, features at most 2,772, iterations 158
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - trace-7
     - 1d646f7
     - ftrk
     - ``make trace``: the ring run's ties round has first iterations that wait 51 and 77 cycles, which led to commit c9b979c
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - fn-top-4
     - 1d646f7
     - ftrk
     - ``signoff run --only lock,design,bench,coverage,mutants``: mutants 24 of 30, survivor 13 back
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - lane-eco-11
     - 1f34e6f
     - ftrk_lane
     - the lane's ECO round with the new ``eco_route`` tail: clean after one repair round (1 antenna net)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - eco-tail-trial-1
     - 1f34e6f
     - ftrk
     - the new ``eco_route`` tail on a copy of htree-flow-1's final top: 0 antenna nets, 4 H-tree nets mended, layer check passes
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - switch-flow-1
     - 1f34e6f
     - ftrk
     - ``make -j2 final-top``: routed, stopped in the ECO round when the RTL changed
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - switch-trace-2
     - c9b979c
     - ftrk
     - switch monitor on eleven runs of make sim's inputs and the ring run: no first-iteration wait in the make sim inputs, smallest margin 22 cycles; one iteration of 161 cycles in the ring's ties round
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - sim-12
     - c9b979c
     - ftrk
     - ``make sim``: 20 of 20 runs pass; rounds at most 89,530 cycles, features at most 2,775, iterations 158 without a wait
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - trace-8
     - c9b979c
     - ftrk
     - ``make trace`` on the head
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - fn-top-5
     - c9b979c
     - ftrk
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the head: bench (93 s of runs) and coverage pass; stopped in the mutants for fn-top-6
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - lane-signoff-18
     - c9b979c
     - ftrk_lane
     - whole sign-off on lane-eco-11 (GDS MD5 0edd2c96daee6376c64661f553ec58e3): SIGNOFF PASS, 30 checks
     - +0.166
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_15`
   * - switch-flow-2
     - c9b979c
     - ftrk
     - ``make -j2 final-top`` on the head: ECO round top-eco-13 (tail clean after two rounds, 48 diodes) and last stage top-fix-8 (own extraction: setup +0.151 ns, hold +0.116 ns)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - mutants-9
     - c9b979c
     - ftrk
     - the repeat case on a scratch build with mutant 13 at seeds 1 to 150 and constant latencies 2 to 64: seeds 25 and 110, latencies 3, 6, 38 and 44 catch it
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_9`
   * - fn-top-6
     - c6fcbb2
     - ftrk
     - ``signoff run --only lock,design,bench,coverage,mutants`` with the repeat run at seed 25: lock, design, bench (87 s of runs) and coverage pass, mutants 25 of 30 (OPEN on the pending list)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - xcheck-17
     - c6fcbb2
     - ftrk
     - ``make xcheck`` on switch-flow-2's synthesised netlists of both levels: 631 samples, 0 unknown values, pass
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - sim-13
     - c6fcbb2
     - ftrk
     - ``make sim`` with the repeat run at seed 25: 20 of 20 runs pass
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - eco-signoff-1
     - c9b979c
     - ftrk
     - ``signoff run --only logic,layout,timing -D variant=eco`` on top-eco-13: SIGNOFF FAIL, 17 passed; two H-tree junction nets open at the leaf buffers of lanes 2 and 3, one Metal5 minimum-area shape; no antenna violation
     - +0.151
     - 0
     - +0.116
     -
     - 1
     -
     - :doc:`closure_15`
   * - top-signoff-24
     - c9b979c
     - ftrk
     - ``signoff run --only logic,layout,timing`` on top-fix-8: SIGNOFF FAIL, 17 passed; routing and parasitics fail on two open H-tree junction nets; no antenna violation
     - +0.151
     - 0
     - +0.116
     -
     -
     -
     - :doc:`closure_15`
   * - pictures-16
     - c9b979c
     - ftrk
     - ``make pictures-final`` on top-fix-8
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - open-test-1
     - c9b979c
     - ftrk
     - a pin-touch test of the H-tree nets on top-eco-13, in a scratch copy: every pin touched, the two open nets not found
     -
     -
     -
     -
     -
     -
     - :doc:`closure_15`
   * - sim-14
     - 5735ff4
     - ftrk
     - ``make sim``: 9 of 24 pass; the bound probe fails 11 runs, in-step features 2,850 cycles with template row pairs bounded at 48 cycles
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - sim-15
     - 9542fff
     - ftrk
     - ``make sim``: 18 of 24 pass; first-iteration pairs up to 5 cycles after their bounds in relay, chain and chain128 (the probe seen to fail), moveup 2,801 cycles
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - sim-16
     - 19ddfba
     - ftrk
     - ``make sim``: 21 of 24 pass; longest iteration 158 in every run, no first-iteration pair after its bound within the budgets' conditions; features 2,807 (moveup), 2,806 (drift), 2,821 and round 90,006 (moveup2 at random latency), round 90,019 (drift)
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - trace-9
     - 19ddfba
     - ftrk
     - ``make trace``: workload features 2,760 median, 2,784 longest, first commands 622 to 1,348 cycles; ring single features 2,752 to 2,796, switches 155 to 184
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - fn-top-7
     - fa83430
     - ftrk
     - ``signoff run --only lock,design,bench,coverage,mutants``: bench (728 s on a loaded machine) and coverage pass, mutants 24 of 30 with survivor 13 back
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - ci-18
     - fa83430
     - both
     - ``.ci/run`` on a clean clone: passed in 1,390 s
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - switch-flow-3 (top-eco-14, top-fix-9)
     - 19ddfba
     - ftrk
     - ``make -j2 final-top``: ECO round clean after two antenna and H-tree rounds, last stage routed two open H-tree nets again
     - +0.121
     - 0
     - +0.107
     -
     -
     -
     - :doc:`closure_16`
   * - top-signoff-25
     - 3c9baee
     - ftrk
     - every group but DRC on top-fix-9: 25 pass; routing and parasitics fail on stale pending rows, levels on the lane's older report, mutants 24 of 30
     - +0.121
     - 0
     - +0.100
     -
     - not run
     -
     - :doc:`closure_16`
   * - own-checks-17
     - 3c9baee
     - both
     - ``make own-checks`` on top-signoff-25: scan-check, xcheck, flat-timing (hold +0.073 ns fast), clock-report and layout-check pass
     - +0.121
     - 0
     - +0.073
     -
     -
     -
     - :doc:`closure_16`
   * - handoff-9
     - 3c9baee
     - both
     - ``make handoff HANDOFF_ONLY=1`` on top-fix-9 and lane-eco-11: every view read back, 10 sessions
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
   * - pictures-17
     - 3c9baee
     - ftrk
     - ``make pictures-final`` on top-fix-9
     -
     -
     -
     -
     -
     -
     - :doc:`closure_16`
