Closure-10: one clean make signoff of the present flow
======================================================

This record follows make-signoff-8: ``make signoff`` at commit 00ca97f, in a clean clone of ``main`` (``/var/cache/stanchion-ftrk/clean-6``) whose ``build`` links to an empty folder, on the otherwise idle 15-core machine. Nothing else ran beside it but the hand-off build (handoff-8), which ran beside the top's parasitics for the own checks, before the top's sign-off began. No file of the project changed for it.

Steps and times
---------------

From ``build/signoff_steps.log`` (start and end in seconds since 1970, then the status) and the flow's log dates::

    lane-flow 1798334843 1798338972 0
    signoff-lane 1798338972 1798341861 0
    check-parasitics-lane 1798341861 1798342013 0
    top-flow 1798338972 1798350314 0
    check-parasitics-top 1798350314 1798350811 0
    own-checks 1798350811 1798352258 0
    signoff-top 1798350811 1798359679 0

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Step
     - Time
     - Beside it
   * - Lane to GDS with its ECO round (lane-flow, with the top's synthesis and placement)
     - 4,129 s (01:27 to 02:36)
     - the top's synthesis and placement, which ended at 01:50
   * - Lane sign-off on 6 cores (lane-signoff-13)
     - 2,889 s
     - the top's tree and routing
   * - Lane parasitics for the own checks
     - 152 s
     - the top's routing
   * - Top flow: tree 6 min, global route 11 min, detailed route with its antenna rounds 66 min, ECO round 71 min, last stage with GDS 35 min
     - 11,342 s (02:36 to 05:45)
     - the lane's sign-off until 03:24, alone after that
   * - Top parasitics for the own checks
     - 497 s
     - handoff-8 (374 s)
   * - Own checks
     - 1,447 s
     - the top's sign-off
   * - Top sign-off on 12 cores (top-signoff-18)
     - 8,868 s
     - the own checks for their first 24 minutes, nothing after that

The top's ECO round took 71 minutes alone, against 54 minutes for top-eco-10 under load: its three antenna rounds (20, 2 and 1 nets) each reran the detailed router's first passes over the whole top, as before. The last stage took 35 minutes against 25 for top-fix-6. The estimate of 5 hours 15 minutes in the Closure-9 run record took these two stages from those trials; the run's whole time is 6 hours 54 minutes.

The layouts repeat
------------------

The flow runs at a pinned thread count, and the clean run gave the same databases as the trials built on make-signoff-4's folder:

* The lane's ECO output ``6_1_fill.odb`` has the MD5 sum ``8f91fe626699eee70c18e5e7252e90d7``, that of lane-eco-5 and lane-eco-6. Its log reads as lane-eco-5's (setup +0.209 ns and hold +0.177 ns before the round at the slow corner, 18 cells changed).
* The top's final database ``fix/6_final.odb`` has the MD5 sum ``bed0df9ae8064a6f6c8979c759fdcfc5``, the same as top-fix-6 in ``clean-5``. The GDS files differ in their bytes, since a GDS carries the date on which it was written. The logs of the ECO round and the last stage read as those of top-eco-10 and top-fix-6::

      eco: before       slow  setup   -0.452 ns  hold   -0.049 ns
      eco: before       fast  setup    2.516 ns  hold   -0.068 ns
      eco: hold, extracted slow  setup    0.097 ns  hold    0.355 ns
      eco: hold, extracted fast  setup    2.562 ns  hold    0.150 ns
      eco: 3678 cells new, resized or moved, 7334 nets changed
      fix: routed, extracted  slow  setup    0.171 ns  hold    0.278 ns
      fix: routed, extracted  fast  setup    2.565 ns  hold    0.080 ns

So the layouts of make-signoff-8 are lane-eco-5 (the same layout as lane-eco-4) and top-fix-6, now built from an empty folder by one command.

Lane sign-off
-------------

lane-signoff-13 (``make signoff-lane SIGNOFF_CORES=6``, beside the top's tree and routing)::

    SIGNOFF PASS ftrk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's checkout, since the locked limits are not beside it; in the checkout it passes (below). Setup +0.166 ns and hold +0.073 ns (fast corner) in ``func``; mutants 26 of 30 with the lane's testbench and 23 of 30 (76.7%) by the design's own bench, with the same survivors as lane-signoff-9; IR drop 0.031% (0.37 mV); power 17.02 mW; DRC in 2,109 s; the mutants check ended last, at 2,882 s.

Hand-off
--------

handoff-8 (``make handoff HANDOFF_ONLY=1 HANDOFF_RUN=handoff-8``, 374 s) built every view of both levels and read each back (10 sessions). The top's ``clk`` arrives at 3.327, 2.125 and 1.462 ns on average at the slow, typical and fast corners, and ``cfg_clk`` at 2.361, 1.533 and 1.055 ns; the lane's ``clk`` at 1.934, 1.233 and 0.841 ns and ``cfg_clk`` at 0.962, 0.615 and 0.413 ns. The read-back timed each level with its hand-off SDC::

    handoff-check: ftrk_lane in shift at the typ corner, setup 2.357 ns, hold 0.129 ns
    handoff-check: ftrk_lane in func at the slow corner, setup 0.262 ns, hold 0.183 ns
    handoff-check: ftrk_lane in func at the fast corner, setup 2.400 ns, hold 0.073 ns
    handoff-check: ftrk in func at the slow corner, setup 0.171 ns, hold 0.261 ns
    handoff-check: ftrk in func at the fast corner, setup 2.606 ns, hold 0.067 ns
    handoff-check: ftrk in shift at the typ corner, setup 7.442 ns, hold 0.131 ns
    handoff-check: every view read back (10 sessions)

Own checks
----------

``make own-checks`` with the parasitics that the sign-off command extracted for them (``build/signoff/checks-ftrk_lane`` and ``checks-ftrk``) ran in 1,447 s beside the top's sign-off, and all five pass. Each figure equals the one of the same check on top-fix-6 in the Closure-9 run record, as the layouts and the extraction are the same.

* scan-check-14: the lane's five chains (708 flops on each ``clk`` chain, 138 on ``cfg_clk``), the top's own 21 chains and the flat block's 21 chains shift (``clk`` chains 708, 3,083 and 3,082 long, ``cfg_clk`` 1,294 with four lockup latches).
* xcheck-14: ``XCHECK PASS``.
* flat-timing-13: 240,673 cells linked. ``func`` setup +0.171, +1.701 and +2.527 ns and hold +0.183, +0.129 and +0.073 ns at the slow, typical and fast corners; ``shift`` setup +6.665, +7.442 and +7.868 ns, hold as in ``func``. The crossings at the fast corner in ``func``::

      Crossing             Clock    Hold (ns) Setup (ns)  Worst hold endpoint
      u_lane1 to top       cfg_clk      0.129     19.424  u_lane2_scan_lockup/D
      u_lane3 to top       cfg_clk      0.202     39.241  u_ring.status_stage[5]$_DFF_PN0_/D
      u_lane3 to top       clk          0.245      6.774  u_fetch.result_data[9]$_DFFE_PN0P_/D
      u_lane0 to top       clk          0.384      6.707  u_fetch.g_lane[0].u_control.feat_valid$_DFFE_PN0P_/D
      top to u_lane0       clk          0.729      6.541  u_lane0/u_ctrl.g_command[1].stored[24]$_DFF_P_/D

  The top's buses into the lanes hold by +1.139 ns at the typical and +1.913 ns at the slow corner.
* clock-report-14, excerpt at the slow corner in ``func``::

      Clock clk, lane taps
        u_lane0  u_lane0/delaybuf_49_clk/A                       1.543
        u_lane1  u_lane1/delaybuf_49_clk/A                       1.555
        u_lane2  u_lane2/delaybuf_49_clk/A                       1.554
        u_lane3  u_lane3/delaybuf_49_clk/A                       1.532
        Spread 0.023 ns, limit 0.150 ns
      Clock clk, insertion delay to flop and SRAM clock pins
        Level       Sinks   Min (ns)  Mean (ns)   Max (ns)
        top         12341      3.131      3.327      3.515
        u_lane0      2838      3.139      3.310      3.435
        u_lane3      2838      3.113      3.284      3.408
        all         23693      3.113      3.315      3.515
        centre           1809      3.256      3.384      3.515
        south_inner      1086      3.132      3.257      3.304
        Insertion 3.515 ns at most, limit 5.100 ns; mean 3.315 ns
        Skew 0.402 ns, limit 0.600 ns

  Skew 0.240 ns at the typical and 0.172 ns at the fast corner, tap spread 0.014 and 0.008 ns; the ``shift`` mode gives the same figures. ``cfg_clk`` reaches its registers at 2.335 ns on average (skew 0.741 ns, no limit) at the slow corner.
* layout-check-14: lane utilization 51.9% (1,164.00 x 1,160.46 um; 1,163.50 x 1,159.96 um would give exactly 52%), top die 2,862.72 x 3,254.58 um (aspect 1.137), largest empty square 30 um, hold cells 4.66% of the lane's cell area and 3.98% of the top's (4,066 cells, 66,394 of 1,667,361 um2).

pictures-13 (``make pictures-final`` in the clone) drew the top's picture with the same bytes as pictures-12's of top-fix-6; it is now ``doc/pictures/ftrk_final.png``, with the lane's picture beside it.


Top sign-off
------------

top-signoff-18 (``make signoff-top``, 12 cores) ran from 05:53 to 08:21, beside the own checks until 06:18, handoff-8's last minutes and pictures-13, and alone after that. Sampled every 10 seconds, the machine's memory in use peaked at 24.9 GB, against 47.8 GB in top-signoff-17: its DRC decks ran at most four at a time here, and none was stopped. Its last lines::

    PASS  lvs          14 of 14 items passed, 3226 s
    OPEN  mutants      1 of 2 items passed, 2647 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 8838 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_feature_cycles: 2970 (at most 2800)
    figures: bench_track_cycles=89738 bench_feature_cycles=2970 bench_iteration_overhead_cycles=29 synth_cells=1.3078e+05 die_area_um2=9.317e+06 core_area_um2=9.317e+06 cell_area_um2=1.6674e+06 wire_length_um=5.5287e+06 power_mw=171.71 period_ns=8.5 setup_slack_ns=0.17063 hold_slack_ns=0.080449 timed_endpoints=63464 exceptions=11 excepted_endpoints=10084 max_delays_ns=28.5
    SIGNOFF OPEN ftrk (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record

From its report: setup +0.171, +1.702 and +2.533 ns and hold +0.278, +0.172 and +0.080 ns at the slow, typical and fast corners in ``func``, ``shift`` setup +6.665 ns; port skew 0.236 ns; clock slew 141.0 ps; worst capacitance 56.93 fF against 64 fF on an SRAM output; IR drop 0.213% on VDD and 0.221% on VSS; power 171.7 mW; 61,895 logic cells; coverage 99.6% of lines and 99.1% of branches. The DRC decks passed with no violation, and LVS passed 14 of 14 items with the lane's sign-off folder of lane-signoff-13 beside it. The mutants' survivors are those of top-signoff-15 and top-signoff-17. This is the first DRC and LVS verdict on top-fix-6.

The top's slack equals the last stage's own reading (setup +0.171 ns, hold +0.080 ns at the fast corner) and flat-timing-13's setup; flat hold is +0.073 ns inside the lanes, which the top's run times by their views. The run wrote the top's 16 figures to ``runs/signoff.csv``, in place of top-signoff-13's.

Verdict and what follows
------------------------

One clean ``make signoff`` gives SIGNOFF PASS at ``ftrk_lane`` and SIGNOFF OPEN at ``ftrk``, whose two open checks each have three recorded attempts in ``signoff/pending``, and every own check passes. Release 1.1 is declared on these layouts. The run took 6 hours 54 minutes against the aim of 6 hours: the top's ECO round (71 minutes) and last stage (35 minutes) ran longer than their trials, and the top's DRC ended 8,838 s into its sign-off, against 5,812 s in top-signoff-13.

In the project's checkout, ``signoff run --only lock,design`` passes at both levels with the documents of this record (lock 2 of 2 items, design 14 of 14 at each).

