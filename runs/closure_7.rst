Closure-7: placement density and one clean make signoff
=======================================================

The 50 um empty square at the south end of the south arm came from the global placer's filler cells. The placer fills the difference between its target density and the utilization with fillers, which carry no nets and gather where no net pulls: at the die's edge and behind the score line SRAM. A target of 0.47, one point above the 46.9% utilization that the placer counts, leaves no square over 30 um after placement. Commit 3b38fb6 sets it. A clean ``make signoff`` of that commit stopped at the top's placement report, which read the final lane view before the lane had one; commit d99c94b lets that report read the early view that placed the top. One ``make signoff`` from a clean clone of d99c94b, with its build folder linked to an empty folder, then rebuilt both levels to GDS and ran the sign-off command at both levels and the own checks (make-signoff-4).

Empty square
------------

The square stood after placement already: ``scripts/check_floorplan.tcl`` on top-place-8's placed layout, from which top-fix-2 was routed, read the same 50 um at (1465, 50) um. Each idea was therefore judged on the placed top. Every run below took top-place-8's floorplan and ran the flow's placement step on 4 threads, with one setting changed.

A map of cell area in 10 um tiles showed the strip east of the score line SRAM's halo (x 1,413 to about 1,460 um) empty from the die's edge up to y = 150 um, and the rows under the SRAM empty too, while the SRAM's pins run along that edge from y = 42 um to 722 um and the rest of the corridor was dense. No blockage, region or missing row lies there. The placer's log shows 0.3% of inflation for routability, so that mode was not the cause either. The tie cells of that SRAM's unused pins lay 230 um east of their pins after global placement, which only a density force can do.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After global placement
     - Largest empty square, placed
     - Setup, placed (slow)
   * - top-place-9
     - none (4 threads)
     - the same map as top-place-8 on 8 threads
     - 50 um at (1465, 50) um
     - not read (stopped)
   * - top-place-10
     - no timing-driven mode
     - the strip filled above y = 80 um, a larger hole below it
     - not run (stopped)
     - not run
   * - top-place-11
     - ``PLACE_DENSITY`` 0.475
     - the strip and the rows under the SRAM filled
     - 45 um at (2865, 2090) um, at the east end of the horizontal arm
     - -0.015 ns
   * - top-place-12
     - ``PLACE_DENSITY`` 0.47
     - the strip and the rows under the SRAM filled
     - 30 um at (30, 30) um, under lane 0's corridor blockage
     - +0.020 ns

The earlier setting of 0.49 had been chosen because 0.55 left squares of 165 um at the arm ends; the trend from 0.55 to 0.47 follows the filler area, which shrinks from about 8% of the rows at 0.55 and 2% at 0.49 to nearly none at 0.47. The placer's timing-driven mode raises its target in proportion to the area that its repair adds (0.47 became 0.499), so the fillers stay few. A target below the utilization stops the placer with an error, so a larger top fails at placement rather than leaving squares.

Clean runs of make signoff
--------------------------

Three clean clones ran ``make signoff`` with their build folders linked to empty folders under ``/var/cache``, each with the whole machine's 15 cores, the flow pinned to 8 threads.

* make-signoff-2, commit d6d843e: stopped by hand after 22 minutes, in the lane's detailed routing, to take the new placement density.
* make-signoff-3, commit 3b38fb6: its first step (the lane's flow beside the top's synthesis and placement) failed after 17 minutes. The top's placement report read ``build/lane/ftrk_lane_slow.lib``, the routed lane's view, which a clean build does not have until the lane's ECO is done; the target did not name it as an input, so every earlier run had found the file left from before. The run was stopped. Its placed top read setup +0.158 ns and hold -0.629 ns in ``func`` (placement estimates, slow corner, ideal clocks) with the early lane view, and its largest empty square was 30 um at (30, 30) um.
* make-signoff-4, commit d99c94b: the run of record, below.

make-signoff-4
--------------

``make signoff`` in a clean clone of commit d99c94b, its build folder linked to an empty folder, started at 07:58. Its steps, from ``build/signoff_steps.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Ran
     - Time
     - Status
   * - lane-flow: the lane to GDS with its ECO and views, beside the top's synthesis and placement
     - 07:58 to 09:01
     - 3,767 s
     - 0
   * - signoff-lane, 6 cores, beside the top's flow
     - 09:01 to 09:44
     - 2,559 s
     - 0
   * - top-flow: the top's tree, routing, ECO round, last stage and GDS
     - 09:01 to 12:30
     - 12,565 s
     - 0
   * - check-parasitics: netlists and parasitics of both levels for the own checks
     - 12:30 to 12:37
     - 442 s
     - 0
   * - own-checks, beside the top's sign-off
     - 12:37 to 12:58
     - 1,215 s
     - 2 (flat timing failed)
   * - signoff-top, 12 cores
     - 12:37 to 13:06, stopped
     - 
     - slack failed

The lane's ECO round read setup +0.209 ns at the slow corner and hold +0.037 ns at the fast corner before its edits, changed 18 cells and routed again clean, as lane-eco-4 did. The rebuilt lane (lane-eco-5) is lane-eco-4 again: its netlist, DEF, database, LEF abstract and Liberty views have the same SHA-1 sums, and KLayout's layout comparison finds its GDS identical (the files differ only in their time stamps).

``signoff run signoff/ftrk_lane.toml --record -j 6`` on lane-eco-5 (lane-signoff-10)::

    PASS  design, size, structure, crossings, lvs, parasitics, electrical, slack, corners, antenna,
          routing, grid, equiv, placement, clocks, constrained, exceptions, sdc, macros, bench,
          power, coverage, rtl, gatesim, ir, drc (2,289 s), mutants, goals
    N/A   lock  (no locked limits beside the clone, so nothing to compare)
    SIGNOFF PASS ftrk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.166 hold_slack_ns=0.072764 die_area_um2=1.3508e+06 synth_cells=35803 power_mw=17.021

The clone lies outside the project's checkout, where the locked limits are not beside it, so the lock check found nothing to compare. In the project's checkout at commit d99c94b, ``signoff run signoff/ftrk_lane.toml --only lock`` and the same for ``ftrk`` pass (2 of 2 items each). The mutant draw passes with the lane's own testbench; by the design's own bench alone it is 76.7%, which binds at a release.

The top's flow (top-fix-3) started once the lane's views were written. Its placement had run beside the lane's flow (07:58 to 08:12, top-place-13): 61,897 logic cells without buffers and ties, 13,073 scan flops and 89 clock gates, setup +0.158 ns and hold -0.629 ns on the placement estimates with the early lane view, and a largest empty square of 30 um. Then:

* Tree (09:01 to 09:06): ``pre_cts: 89 clock gates, 80 copies for registers in further regions``; one copy, of ``u_harris.g_stage_gate[12]`` in the south inner region, took the register nearest its centroid, which lay in the score line SRAM. Gate balancing put 17 buffers in front of the 169 gates, and after three rounds of the H-tree script (77 buffers) the nine regions met the lanes' mean of 3.987 ns within 0.06 ns on the estimates; the lane taps read 2.124 to 2.145 ns.
* Global route (09:06 to 09:15): no overflow, Metal2 62.4% used; its setup repair ended at +0.005 ns and its hold repair added 62 buffers.
* Detailed route (09:15 to 10:06): no violation.
* ECO round (10:13 to 11:24, top-eco-9), four antenna rounds with a detailed route each::

      eco: before       slow  setup   -0.452 ns  hold   -0.049 ns
      eco: before       fast  setup    2.554 ns  hold   -0.089 ns
      eco: 2 clock drivers over the bound
      eco: sized, extracted slow  setup    0.198 ns  hold   -0.049 ns
      eco: buffered, extracted slow  setup    0.097 ns  hold   -0.049 ns
      eco: hold, extracted slow  setup    0.097 ns  hold    0.355 ns
      eco: hold, extracted fast  setup    2.613 ns  hold    0.150 ns
      eco: repaired, estimated slow  setup    0.155 ns  hold    0.145 ns
      eco: repaired, estimated fast  setup    2.195 ns  hold    0.026 ns
      eco: 3789 cells new, resized or moved, 7549 nets changed

  Four of the nine regions lost one delay buffer of their taps, as the region script found them 0.05 to 0.19 ns behind the lanes' mean of 3.477 ns.
* Last stage (top-fix-3, from 11:40): no buffer was near its capacitance limit; three ``cfg_clk`` pins of 0.149 to 0.237 ns of slew, 520 to 1,233 um from their drivers, got a buffer halfway, and every signal wire was routed again::

      fix: 0 buffers sized up
      fix: 3 clock buffers inserted
      fix: 89925 signal wires removed, to be routed again

Own checks on lane-eco-5 and top-fix-3
--------------------------------------

* scan-check-10 and xcheck-10 pass: every chain of the lane, the top and the flat block shifts (chains 16 to 18 of 3,083 flops, 19 of 3,082 and 20 of 742 at the top), and no control output is unknown after reset.
* layout-check-10: the lane at 51.9% of its rows and 4.66% hold cells, the top's die 2,862.72 x 3,254.58 um (aspect 1.137) and 4.09% hold cells pass, and the largest empty square between the lanes is 30 um, ending at (45, 30) um, under lane 0's corridor blockage: pass. The channel rule holds on a routed top for the first time.
* clock-report-10 passes at every corner in both modes: lane taps 1.545 to 1.567 ns (spread 0.022 ns), insertion 3.125 to 3.521 ns (mean 3.326 ns) and skew 0.395 ns at the slow corner, 0.232 ns typical and 0.171 ns fast; the nine regions' means of 3.271 to 3.395 ns lie within 0.081 ns of the lanes' 3.314 ns.
* flat-timing-9 fails::

      flat_timing: func slow_1p08V_125C setup WNS -0.079 ns, TNS -0.228 ns, 5 violating endpoints
      flat_timing: func slow_1p08V_125C hold WNS 0.156 ns, TNS 0.000 ns, 0 violating endpoints
      flat_timing: func fast_1p32V_m40C hold WNS 0.040 ns, TNS 0.000 ns, 0 violating endpoints

  Every other mode and corner passes, and every crossing between lanes and top meets setup and hold (the least hold is +0.040 ns at the fast corner, from lane 1's ``scan_out[4]`` to lane 2's lockup latch).

Sign-off of the clean top
-------------------------

``signoff run signoff/ftrk.toml --record -j 12`` on top-fix-3 (top-signoff-14), beside the own checks. The lines below are those printed by 13:05. The run was stopped at 13:06, with its IR drop and mutant checks running and its DRC, LVS and the checks after them not started, to leave the machine to CI at the end of the session::

    PASS  design, placement, size, antenna, structure, crossings, bench (12 runs), equiv, grid,
          parasitics, electrical, corners, coverage, exceptions, clocks, constrained, sdc, gatesim,
          power, routing
    FAIL  slack        36 of 39 items passed, 493 s
          fail setup/func/slow_1p08V_125C: -0.078665 ns (at least 0),
               u_fetch.g_lane[0].u_control.level[1]$_DFF_PN0_/Q to
               u_fetch.g_lane[0].u_control.feat_data[12]$_DFFE_PN0P_/D; 5 of 27198 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.006714 ns (at least 0), u_lane1/scan_out[4] to
               u_lane2_scan_lockup/D; 1 of 26897 endpoints miss
          fail hold/shift/fast_1p32V_m40C: the same path, -0.006714 ns

The setup misses all start at ``u_fetch.g_lane[0].u_control.level[1]``, whose clock arrives at 3.578 ns, and end at ``feat_data`` bits clocked at 3.103 to 3.105 ns. On that 0.47 ns of skew, one ``sg13g2_nand3_1`` (``_131937_``) drives 102 fF with 1.39 ns of slew. The ECO round closed this on its estimates (setup +0.155 ns after its last repair), and both that round and the last stage then routed every signal wire again, which the last stage does not follow with a setup check on extracted wires. top-fix-2 kept +0.146 ns through the same steps, so the margin that the flow leaves is smaller than the change that a full reroute makes. The hold miss is the lane-1 scan output into lane 2's lockup latch timed against the lane's fast view, 7 ps short; flat, the same path has +0.040 ns.

Next, each is a change to the last stage, judged on the routed top-fix-3 before a rebuild: extract after its routing and repair setup and hold there, size the weak driver, and hold the lockup latches' data to the hold margin that the views need.

Not run
-------

* top-signoff-14 was stopped before its DRC, LVS, IR drop and mutant checks ended, and with it make-signoff-4, which had failed by its flat-timing step and the top's slack check already. The steps table has no end for them in ``build/signoff_steps.log``.
* ``make handoff`` was not run on top-fix-3, which misses timing. Release 1.0 stays on top-fix-2 and its hand-off views (handoff-5).
* No ECO was tried on top-fix-3: a stage that routes the top again and a new sign-off take longer than was left.
* The mutant draws ran only inside the whole sign-off runs; the bench is that of commit a555ba7.
