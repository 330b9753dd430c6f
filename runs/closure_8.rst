Closure-8: timing repair in the top's last stage
=================================================

make-signoff-4 rebuilt the top as top-fix-3, which missed setup by 0.079 ns on 5 endpoints and hold by 0.007 ns on one (top-signoff-14, Closure-7 run record). This record follows the change that the last stage (``flow/top/eco_fix.tcl``, settings in ``flow/top/fix.mk``) took for those misses, and the ``make signoff`` that rebuilt that stage and ran both sign-offs and the own checks again.

Cause
-----

An OpenROAD session on the last stage's input from make-signoff-4 (the ECO round's routed top, top-eco-9, read with the stage's own extraction at the slow corner) read setup at -0.040 ns on the same path that sign-off later read at -0.079 ns, through the same ``sg13g2_nand3_1`` (``_131937_``) with 100 fF of routed wire and 1.36 ns of slew. The same session on top-fix-3's final database with sign-off's own slow-corner parasitics read -0.079 ns, with that gate at 102 fF and 1.39 ns. The miss therefore stood before the last stage already: the ECO round's last repair ran on the placement's estimates, and after its route of every signal net that net carried 100 fF. The last stage extracted those wires and repaired only capacitance and clock slew on them, and its own full route took another 0.039 ns off the path.

The Closure-7 run record says that the ECO round closed this path on its estimates and that the two routes then took the slack below zero. Read with the stage's extraction, the ECO round's route alone took it to -0.040 ns.

Change to the last stage
------------------------

The stage now extracts its input at both corners and, on those wires and before anything else:

* repairs setup by sizing alone (``repair_timing -setup -sequence sizeup,swap``) with 0.1 ns of margin, since the full route had moved the failing path by 0.039 ns;
* buffers each driver on a path still under that margin whose slew is over 0.35 ns (none were left);
* repairs hold with 0.05 ns of margin, and puts an ``sg13g2_dlygate4sd1_1`` in front of each endpoint that ``repair_timing`` leaves under it, where the endpoint's setup slack is over 1 ns;

and, after its route and fill, extracts the new wires and prints the slack that they leave at both corners with the worst path of each, for the run's record.

Three runs of ``make signoff`` took the changed stage on the build folder of make-signoff-4, in the clean clone ``/var/cache/stanchion-ftrk/clean-3`` brought up to each commit with ``git pull``. Only the stage and the steps after it were rebuilt, since a stage is redone when its inputs' content changes; the lane, the top's synthesis, placement, tree, routing and ECO round (top-eco-9) are those of make-signoff-4.

* make-signoff-5, commit 8631399: stopped after 6 minutes, in the stage's detailed route. Its hold repair took lane 2's lockup latch only from 0.000 to 0.006 ns at the fast corner and stopped (``RSZ-0064``), so the layout would have kept the sign-off miss. Commit da1fc5c adds the delay cell for such endpoints. A trial of the stage's first two steps of da1fc5c on the same input, in a scratch folder, read::

      fix: hold endpoint u_lane2_scan_lockup/D at 0.006 ns (setup 19.400 ns) gets sg13g2_dlygate4sd1_1 fix_hold_buf43416
      fix: delayed, extracted fast  setup    2.643 ns  hold    0.098 ns

* make-signoff-6, commit da1fc5c: the lane's sign-off ran beside the top's flow (lane-signoff-11: SIGNOFF PASS, 28 checks, 2,740 s), and the stage ran to its end (top-fix-4). Its report on its own route read setup -1.087 ns at the slow corner, with every net's capacitance about 1.27 times the stage's first reading. The run was stopped in the flow's final report.
* make-signoff-7, commit 5398b5b: the run of record, below.

Capacitance factors of the extraction
-------------------------------------

The stage's ``adjust_rc`` calls gave the -1.087 ns. Two trials on top-fix-4's routed database, each in one OpenROAD session, summed the capacitance of every net in the SPEF written after each step (881.193 pF as extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Trial 1
     - Trial 2
   * - extraction
     - 881.193
     - 881.193
   * - ``adjust_rc`` 1.12
     - 986.936 (1.12)
     - 986.936 (1.12)
   * - ``adjust_rc`` 0.7857 (trial 1, as 0.88/1.12) or 0.88 (trial 2)
     - 692.353 (0.786)
     - 775.450 (0.88)
   * - ``adjust_rc`` 1.0 (trial 2 only), second extraction
     - 881.193
     - 881.193
   * - ``adjust_rc`` 1.12
     - 1,256.12 (1.426)
     - 986.936 (1.12)

``adjust_rc`` scales the values by the ratio of its factor to the factor that it last applied, and a new extraction does not reset that factor. The stage had divided each corner's factor by the one before, as ``flow/common/eco.tcl`` does, so its fast corner carried 0.786 of the extraction in place of 0.88, and its second extraction 1.426 in place of 1.12 at the slow corner. Commit 5398b5b gives each corner its factor as it stands and sets the factor back to 1 before the second extraction. This also settles the question left open since handoff-1: the ECO round's fast corner carries 0.786 of the extraction. ``flow/common/eco.tcl`` was not changed, since it is an input of the lane's ECO and an edit would rebuild the lane. The hand-off script writes 1.0, 1.12 and 0.88 in that order after one extraction, which gives each corner its factor.

make-signoff-7
--------------

``make signoff`` in ``/var/cache/stanchion-ftrk/clean-3`` at commit 5398b5b, started at 15:04. Its steps, from ``build/signoff_steps.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Ran
     - Time
     - Status
   * - lane-flow: nothing to rebuild
     - 15:04
     - 1 s
     - 0
   * - signoff-lane, 6 cores, beside the top's flow (lane-signoff-12)
     - 15:04 to 15:53
     - 2,923 s
     - 0
   * - top-flow: the last stage (top-fix-5), the final report and the GDS
     - 15:04 to 16:31
     - 5,224 s
     - 0
   * - check-parasitics
     - 16:31 to 16:38
     - 434 s
     - 0
   * - own-checks, beside the top's sign-off
     - 16:38 to 16:55
     - 1,003 s
     - 0
   * - signoff-top, 12 cores (top-signoff-15)
     - 16:38 to 18:21
     - 6,176 s
     - 2 (electrical failed; slack failed on its pending row)

lane-signoff-12 on lane-eco-5 gives SIGNOFF PASS again, with the figures of lane-signoff-10 (setup +0.166 ns, hold +0.073 ns, die 1,350,775 um2); the lock check is not applicable outside the project's checkout.

The last stage (top-fix-5) took 77 minutes on 8 threads (15:04 to 16:21), its final report 9 minutes and the GDS under a minute::

    fix: input, extracted   slow  setup   -0.040 ns  hold    0.077 ns
    fix: input, extracted   fast  setup    2.596 ns  hold    0.005 ns
    fix: sized, extracted   slow  setup    0.146 ns  hold    0.077 ns
    fix: 0 drivers over 0.35 ns of slew on setup paths under 0.1 ns
    fix: hold, extracted    fast  setup    2.596 ns  hold    0.009 ns
    fix: hold endpoint u_lane2_scan_lockup/D at 0.009 ns (setup 19.400 ns) gets sg13g2_dlygate4sd1_1 fix_hold_buf43416
    fix: delayed, extracted fast  setup    2.596 ns  hold    0.100 ns
    fix: 0 buffers sized up
    fix: 3 clock buffers inserted
    fix: 5 cells new or resized, 10 nets changed
    fix: 89921 signal wires removed, to be routed again
    fix: routed, extracted  slow  setup    0.067 ns  hold    0.293 ns
    fix: routed, extracted  fast  setup    2.594 ns  hold    0.090 ns

Sizing took one cell, the ``sg13g2_nand2_1`` behind the ``nand3_1`` (``_131945_``, now ``nand2_2``), which brought the path from -0.040 to +0.146 ns. The three clock buffers are those of top-fix-3, on ``cfg_clk`` pins 520 to 1,233 um from their drivers. The detailed route ended without violations after two antenna rounds (11 nets, then 1). The edits and the route's progress are the same as top-fix-4's.

The route took the top from +0.146 to +0.067 ns, now on another path: a clock gate's enable in the Harris selection (``u_harris.u_select.g_cell[13].u_gate.u_cell_south_inner/GATE``), where an ``sg13g2_nor2_1`` drives 102 fF with 1.31 ns of slew. Sign-off's own extraction, read in a separate OpenROAD session on the final database, gives the same +0.067 ns on that path, so the stage's report now agrees with sign-off at the slow corner.

Own checks on lane-eco-5 and top-fix-5
--------------------------------------

All five pass (``make own-checks`` on the parasitics of check-parasitics):

* scan-check-11 and xcheck-11: every chain of the lane, the top and the flat block shifts (chains 16 to 18 of 3,083 flops, 19 of 3,082 and 20 of 742 at the top), and no control output is unknown after reset.
* flat-timing-10, both modes, every corner::

      flat_timing: func slow_1p08V_125C setup WNS 0.067 ns, TNS 0.000 ns, 0 violating endpoints
      flat_timing: func slow_1p08V_125C hold WNS 0.183 ns, TNS 0.000 ns, 0 violating endpoints
      flat_timing: func typ_1p20V_25C setup WNS 1.746 ns, hold WNS 0.129 ns
      flat_timing: func fast_1p32V_m40C setup WNS 2.551 ns, hold WNS 0.073 ns
      flat_timing: shift slow, typical and fast: setup 6.356, 7.270 and 7.775 ns; hold 0.183, 0.129 and 0.073 ns

  The crossings between lanes and top at the fast corner, from ``build/checks/flat_timing/func_fast_1p32V_m40C.summary``::

      Crossing             Clock    Hold (ns) Setup (ns)  Worst hold endpoint
      u_lane1 to top       cfg_clk      0.140     19.414  u_lane2_scan_lockup/D
      u_lane3 to top       cfg_clk      0.198     39.242  u_ring.status_stage[5]$_DFF_PN0_/D
      u_lane3 to top       clk          0.247      6.772  u_fetch.result_data[9]$_DFFE_PN0P_/D
      top to u_lane0       clk          0.729      6.491  u_lane0/u_ctrl.g_command[1].stored[24]$_DFF_P_/D
      u_lane2 to u_lane1   clk          1.081      6.103  u_lane1/u_ctrl.results[7]$_DFFE_PN0P_/D

  The lockup latch that missed by 0.007 ns against the lane's view in top-signoff-14 now has +0.140 ns flat (+0.040 ns in flat-timing-9). The least hold of the flat top, +0.073 ns at the fast corner, lies inside the lanes, as in the lane's own sign-off.
* clock-report-11 passes at every corner in both modes: lane taps 1.537 to 1.557 ns (spread 0.020 ns), insertion 3.117 to 3.517 ns (mean 3.317 ns) and skew 0.400 ns at the slow corner, 0.233 ns typical and 0.171 ns fast; the nine regions' means of 3.261 to 3.390 ns against the lanes' 3.288 to 3.315 ns.
* layout-check-11: the lane at 51.9% of its rows and 4.66% hold cells, the top's die 2,862.72 x 3,254.58 um (aspect 1.137), 4.09% hold cells (4,178 cells) and a largest empty square of 30 um: pass.

Sign-off of top-fix-5
---------------------

``signoff run signoff/ftrk.toml --record -j 12`` on top-fix-5 (top-signoff-15), beside the own checks, handoff-6 and a trial below::

    PASS  design, size, antenna, structure, placement, equiv, bench (12 runs), crossings, grid,
          coverage, parasitics, corners, routing, exceptions, gatesim, constrained, clocks, sdc,
          power, macros, rtl, ir, lvs, drc (6,154 s), levels
    FAIL  electrical   15 of 19 items passed, 600 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_harris.u_sram_tensor1.u_macro/A_DOUT[30] 78.14 fF (at most 64)
          fail capacitance/func/typ_1p20V_25C: the same pin, 70.26 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C and shift/typ_1p20V_25C: the same
    FAIL  slack        39 of 40 items passed, 610 s
          fail pending/*: nothing fails under the pending row ftrk:slack: remove the row
    OPEN  mutants      1 of 2 items passed, 1970 s
          fail all: 83.333 % (at least 85), 25 of 30 caught; survivors 12, 15, 18, 24 and 26
    OPEN  goals        4 of 5 items passed
          fail bench_feature_cycles: 2970 (at most 2800)
    figures: setup_slack_ns=0.066811 hold_slack_ns=0.090297 power_mw=171.73 die_area_um2=9.317e+06
             cell_area_um2=1.6693e+06 wire_length_um=5.5283e+06
    SIGNOFF FAIL ftrk (not signed off): 25 passed; failed: slack, electrical; open: mutants, goals;
             not applicable: lock, frozen, rebuilt, faults, record

The static IR drop is 2.55 mV worst case (0.21%) from the 66 source points, from the check's own log. The run wrote its figures to ``runs/signoff.csv`` in the clone; the committed file keeps those of top-signoff-13 and lane-signoff-9, the release's runs.

The slack check meets setup and hold at every corner in both modes; it fails only on the pending row ``ftrk:slack``, which nothing fails under, and the row is removed. The electrical check fails on one SRAM output: ``u_harris.u_sram_tensor1.u_macro/A_DOUT[30]`` drives 78.14 fF at the slow corner against the SRAM view's 64 fF. That net has one load, an ``sg13g2_mux2_1`` 650 um from the pin (407 um across and 242 um up). On the stage's input it read 56.98 fF (89% of the limit) with the same two pins, so the stage's full route lengthened it by 37%. The stage's capacitance rule takes buffers only, and at 90% of the limit, and the ECO round's ``repair_design`` ran before that route.

Trial of a local repair
-----------------------

A trial in a scratch folder on top-fix-5 removed the fillers, put an ``sg13g2_buf_4`` on that net, legalized it alone, and routed only the two nets on it, with every other wire kept, on 4 threads. The detailed router ended without violations in 1,135 s, with no antenna violation. A separate session extracted the result: the SRAM pin then drives 5.22 fF and the buffer 53.26 fF, no pin is over its capacitance or slew limit at the slow corner, and setup is +0.067 ns on the same paths as before, so no other wire moved.

The same kind of route had stopped on the ECO round's input (top-fix-1) and on this stage's first run below, on wires at ports and macro pins that no edit had touched (``DRT-1010``, a non-orthogonal wire). The difference is the extraction: the trial did not extract before its route, and both failed runs had run OpenRCX in the same session first. OpenRCX rewrites the wires that it reads, and the router then reads the diagonals at off-grid pins back. That is why the ECO round and the last stage remove every signal wire and route the whole top again, which is the step that moved the 100 fF net in top-eco-9 and the SRAM output here.

Repair stage (top-trim-1, top-trim-2)
-------------------------------------

``flow/top/eco_trim.tcl`` (flow variant ``trim``, settings in ``flow/top/trim.mk``) follows the last stage and is now the top's final layout, which sign-off (``variant`` in ``signoff/ftrk.toml``), the own checks and the hand-off read. It reads its input's parasitics at both corners, runs ``repair_design`` with 10% of margin on slew and capacitance, puts an ``sg13g2_buf_4`` beside each driver that still reads over its capacitance limit, legalizes the new cells alone, routes only the nets that changed, repairs antennas, fills, and reports the slack and limits on its own extraction of the result.

* top-trim-1, commit 08e19ec, in a second clone (``/var/cache/stanchion-ftrk/clean-4``) with a copy of make-signoff-7's build folder: it extracted in its own session and its detailed route stopped with ``DRT-1010`` on 35 nets that it had not changed. Commit 87bf61c moves the extraction of the input into a child session (``flow/top/extract.tcl``), whose SPEF the stage reads.
* top-trim-2, commit 87bf61c, ``make final-top`` from 17:39 to 18:03 (24 minutes with its report and GDS, 8 threads)::

      trim: input, extracted   slow  setup    0.067 ns  hold    0.293 ns
      trim: input, extracted   fast  setup    2.594 ns  hold    0.090 ns
      [INFO RSZ-0035] Found 4 fanout violations.
      [INFO RSZ-0036] Found 2 capacitance violations.
      [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
      trim: u_harris.u_sram_tensor1.u_macro/A_DOUT[30] over its capacitance limit gets sg13g2_buf_4 trim_buf43421
      trim: 5 cells new, resized or moved, 10 nets to route again
      trim: routed, extracted  slow  setup    0.067 ns  hold    0.293 ns
      trim: routed, extracted  fast  setup    2.594 ns  hold    0.090 ns

  The detailed route of the 10 nets ended without violations and without antenna violations, and the stage's report after it lists no pin over a slew, capacitance or fanout limit. The four fanout repairs are of repair buffers that drive 9 to 11 loads against the Liberty's 8, which sign-off's electrical check does not count.

A weakness of the stage as written: after ``repair_design``, the checker still read the SRAM pin at 78 fF, since the nets that a repair changes keep the parasitics read from the SPEF until they are routed. The fallback then put a second buffer on it, so that net may now run through two buffers where one would serve. The stage's report after its route reads no violation and the same setup, and the double buffer was not examined further.

``signoff run signoff/ftrk.toml --only electrical,slack,antenna --out build/signoff/trim-check -j 4`` on top-trim-2, in the second clone at commit 87bf61c (trim-check-1, 18:05 to 18:11)::

    PASS  antenna      1 of 1 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 319 s
    FAIL  slack        39 of 40 items passed, 320 s
          fail pending/*: nothing fails under the pending row ftrk:slack: remove the row
    figures: period_ns=8.5 setup_slack_ns=0.067359 hold_slack_ns=0.090297

The clone's ``signoff/pending`` still held the ``ftrk:slack`` row, which commit b6699f4 removes. This is a partial run of three checks: DRC, LVS, IR drop and the rest were not run on top-trim-2, nor was the hand-off; the own checks below were.

Own checks on top-trim-2
------------------------

``make check-parasitics`` and ``make own-checks LANE_SIGNOFF=build/signoff/checks-ftrk_lane TOP_SIGNOFF=build/signoff/checks-ftrk`` in the second clone at commit a80cb21, from 18:37 to 18:56, on an otherwise idle machine: all five pass (scan-check-12, xcheck-12, flat-timing-11, clock-report-12, layout-check-12). Flat timing reads the figures of flat-timing-10 to the picosecond (setup +0.067, +1.746 and +2.551 ns and hold +0.183, +0.129 and +0.073 ns at the slow, typical and fast corners in ``func``; lane 2's lockup latch +0.140 ns). The clock report gives skew 0.400, 0.234 and 0.172 ns and a lane tap spread of 0.020 ns at the slow corner, and the layout check a largest empty square of 30 um and 4.09% hold cells at the top (68,223 um2 of 1,669,312 um2).

Hand-off views of top-fix-5
---------------------------

``make handoff HANDOFF_ONLY=1`` in the clone at commit 5398b5b (handoff-6, 16:47 to 16:54) built every view of lane-eco-5 and top-fix-5 and read each back in 10 sessions. Its mean register arrivals of the top are ``clk`` 3.329, 2.126 and 1.462 ns and ``cfg_clk`` 2.368, 1.537 and 1.058 ns at the slow, typical and fast corners; the lane's are ``clk`` 1.934, 1.233 and 0.841 ns and ``cfg_clk`` 0.962, 0.615 and 0.413 ns, as in handoff-5. Its timing of the top from the views read setup +0.067 ns and hold +0.259 ns in ``func`` at the slow corner, and setup +2.630 ns and hold +0.068 ns at the fast corner.

CI
--

``.ci/run`` in a clean clone of commit 5398b5b with an empty environment passed in 1,588 s (ci-12), beside the last stage on 8 threads and the lane's sign-off on 6 cores, and in a clean clone of commit b6699f4, which holds the repair stage and the new pending rows, in 1,168 s on an otherwise idle machine (ci-13). In the project's checkout at commit 8d2d1b5, ``signoff run --only lock`` passes at both levels (2 of 2 items each).

Not run
-------

* No ``make signoff`` from an empty build folder was run at any commit of this record. make-signoff-5 to make-signoff-7 reused the build folder of make-signoff-4, and top-trim-1 and top-trim-2 a copy of it.
* The whole sign-off run and the hand-off were not run on top-trim-2, the layout that the head of ``main`` builds; trim-check-1 ran three checks of the sign-off command on it, and the own checks passed on it. Release 1.0 stays on top-fix-2 with its views (handoff-5), and the integration notes keep its figures.
* ``make pictures-final`` was not run on top-fix-5 or top-trim-2; the committed picture is top-fix-2's.
* The ECO round and the last stage still extract in the session in which they route, and so still route every signal net again; moving their extraction into a session of their own, as the repair stage does, changes ``flow/common/eco.tcl``, an input of the lane's ECO, and was not tried.
* The mutant draws ran only inside the whole sign-off runs, with the bench of commit a555ba7, and the two survivors' records were not revisited.
