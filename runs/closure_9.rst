Closure-9: a shorter top flow, routing only what the repairs change
===================================================================

A clean ``make signoff`` of the flow at commit f03b0a3 takes about 7 hours 15 minutes on this machine: the lane's flow 63 minutes and the top's tree and routing 72 minutes (make-signoff-4), the ECO round 79 minutes with its report, the last stage 87 minutes with its report and GDS (make-signoff-7), the repair stage 24 minutes (top-trim-2), and the parasitics for the own checks and the top's sign-off 110 minutes (make-signoff-7). That does not fit in a working session of 6 hours. This record follows the changes that shorten it, the runs that tried them on the build folder of make-signoff-4, and a sign-off run that ended for want of memory.

Where the time went
-------------------

From the logs of make-signoff-4 and make-signoff-7:

* The ECO round (``flow/common/eco.tcl``) changed 7,549 of 82,378 signal nets on the top, removed every signal wire and routed the whole top again: 28 minutes for the first detailed route, then three antenna rounds (26, 2 and 1 nets) of about 11 minutes each, since each detailed route starts with the pin access of the whole top.
* The last stage (``flow/top/eco_fix.tcl``) changed 10 nets and routed all 89,921 signal nets again, for 77 minutes, and that route took an SRAM output's net from 56.98 fF to 78.14 fF (top-signoff-15).
* The flow's final report took 7 to 9 minutes at each of the top's stages and 2 to 2.5 minutes at each of the lane's, though only the last stage's database is read by sign-off, and its report is not.

Both stages routed everything again because they extracted the wires in the session in which they then routed, and OpenRCX rewrites the wires that it reads, so that the detailed router stops on them (DRT-1010). The repair stage of Closure-8 extracts in a session of its own and routes only the nets that it changes (top-trim-2).

Changes
-------

Commits e2fe746 and b89f46d, on the branch ``flow-speed``, merged into ``main`` with this record:

* ``flow/common/eco_steps.tcl`` holds the steps that the stages share: parasitics from an extraction in a session of its own (``flow/common/extract.tcl``, 1.12 and 0.88 of the extraction at the slow and the fast corner), the record of cells and nets before the edits, legalisation of the changed cells alone, the list of changed nets, and the route with its antenna rounds, fill and supply connections. This joins the three copies that the Closure-8 record listed; one block of eight lines, which sizes up or buffers a driver over a slew bound, still stands in both ``flow/common/eco.tcl`` and ``flow/top/eco_fix.tcl`` (``duplicates``, D3).
* The top's ECO round sets ``ECO_INCREMENTAL=1`` (``flow/top/eco.mk``): it reads its parasitics from the separate session and routes only the changed nets. Its fast corner now carries 0.88 of the extraction, where the round's own extraction gave 0.786. The lane's round keeps its own extraction and its full route, so that its layout is kept.
* The last stage routes only the nets that it changes, with its parasitics and its closing report from the separate session. The repair stage (``flow/top/eco_trim.tcl``, flow variant ``trim``) is gone: the last stage now sizes up, or buffers with an ``sg13g2_buf_4``, each driver of a pin over its slew or capacitance limit on its extracted wires. It does not call ``repair_design``, which stopped on the incremental round's output (below). Sign-off, the own checks and the hand-off read the variant ``fix`` again.
* Each stage writes its final database, DEF and netlist with ``flow/common/final_db.tcl``, the steps of the flow's final report before its extraction, and leaves the report out.
* ``make signoff`` extracts the lane's parasitics for the own checks right after the lane's sign-off, beside the top's flow, and only the top's after the top's flow.

Trials
------

The trials ran in a clean clone of the branch (``/var/cache/stanchion-ftrk/clean-5``) on a copy of make-signoff-4's build folder, with the clone's files dated before the build folder so that only the stages whose inputs' content changed were rebuilt. ``make final-top`` was given the lane's ECO output and views as old (``-o``), since ``flow/common/eco.tcl`` is an input of the lane's ECO.

* final-db-1: ``flow/common/final_db.tcl`` on the lane's ECO output of make-signoff-4 wrote a ``6_final.odb``, DEF and netlist with the same MD5 sums as the flow's final report had, in 4 seconds against 2 minutes 27 seconds; and the flow's fill steps with it (``FINISH`` in ``mk/flow.mk``) on the lane's routed ``5_route.odb`` of make-signoff-4 wrote a ``6_final.odb``, netlist and SDC with the same MD5 sums as that run's ``do-finish``.
* lane-eco-6: the lane's ECO round with the changed ``flow/common/eco.tcl`` (without ``ECO_INCREMENTAL``, 4 threads) on the lane's routed layout of make-signoff-4 wrote a ``6_1_fill.odb`` with the same MD5 sum as lane-eco-5's (``8f91fe626699eee70c18e5e7252e90d7``), in 1,933 seconds beside other runs. The moved steps therefore leave the lane's layout as it was.
* top-eco-10: the top's ECO round with ``ECO_INCREMENTAL=1`` on make-signoff-4's routed top. Its log::

      eco: before       slow  setup   -0.452 ns  hold   -0.049 ns
      eco: before       fast  setup    2.516 ns  hold   -0.068 ns
      eco: hold, extracted slow  setup    0.097 ns  hold    0.355 ns
      eco: hold, extracted fast  setup    2.562 ns  hold    0.150 ns
      eco: repaired, estimated slow  setup    0.155 ns  hold    0.145 ns
      eco: 3678 cells new, resized or moved, 7334 nets changed
      eco: 0 signal wires removed, to be routed again

  The changed nets carried no wire once the incremental global route had ended, so the count of removed wires is 0, and the detailed router routed them with every other wire kept: its first route took 11 minutes 40 seconds (23 minutes 37 seconds in make-signoff-4), and three antenna rounds followed (20, 2 and 1 nets), as before. The round ran from 19:42 to 20:36, 54 minutes against 71, for its first half beside a top sign-off and the lane trial on a machine loaded to 21 threads.
* top-fix-6, first run: the last stage read the round's output at -0.287 ns of setup (``u_fetch.g_lane[0].u_control.feat_data[12]``) and -0.012 ns of hold at the fast corner, repaired both, and then stopped in ``repair_design``: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place37098/X' and net 'net37097' ... found route to 2 pins, expected 5``. No pin was over its slew or capacitance limit on the extracted wires, so commit b89f46d replaces ``repair_design`` by sizing or buffering each driver of a pin that is over its limit, by name.
* top-fix-6 (commit b89f46d), from 20:52 to 21:17, 25 minutes with its final database and GDS (111 minutes for the last stage and the repair stage before). Its log::

      fix: input, extracted   slow  setup   -0.287 ns  hold    0.048 ns
      fix: input, extracted   fast  setup    2.565 ns  hold   -0.012 ns
      fix: sized, extracted   slow  setup    0.171 ns  hold    0.048 ns
      fix: hold endpoint u_lane2_scan_lockup/D at -0.009 ns (setup 19.429 ns) gets sg13g2_dlygate4sd1_1 fix_hold_buf43305
      fix: 0 buffers beside drivers of pins over their limits
      fix: 3 clock buffers inserted
      fix: 6 cells new or resized, 12 nets to route again
      fix: routed, extracted  slow  setup    0.171 ns  hold    0.278 ns
      fix: routed, extracted  fast  setup    2.565 ns  hold    0.080 ns

  Sizing took two cells. The three clock buffers went on ``cfg_clk`` pins 520 to 1,233 um from their drivers, as in top-fix-5. The route of the 12 nets ended without violations after one antenna round (2 nets). The stage's slack after its route equals its slack before it, since no other wire moved.

Own checks on top-fix-6
-----------------------

``make check-parasitics-top`` (315 s) and ``make own-checks LANE_SIGNOFF=build/signoff/checks-ftrk_lane TOP_SIGNOFF=build/signoff/checks-ftrk`` (830 s) in the clone, the lane's parasitics those of make-signoff-7 for the same lane, beside the top's sign-off: all five pass (scan-check-13, xcheck-13, flat-timing-12, clock-report-13, layout-check-13).

* flat-timing-12: ``func`` setup +0.171, +1.701 and +2.527 ns and hold +0.183, +0.129 and +0.073 ns at the slow, typical and fast corners; ``shift`` setup +6.665 ns at the least, hold as in ``func``. The least hold of a crossing, at the fast corner, is lane 1's scan output into lane 2's lockup latch, +0.129 ns; the top-to-lane buses hold by +0.729 ns at the least, and the lanes' result chain into the top by +0.245 ns. Excerpt at the fast corner in ``func``::

      Crossing             Clock    Hold (ns) Setup (ns)  Worst hold endpoint
      u_lane1 to top       cfg_clk      0.129     19.424  u_lane2_scan_lockup/D
      u_lane3 to top       clk          0.245      6.774  u_fetch.result_data[9]$_DFFE_PN0P_/D
      u_lane0 to top       clk          0.384      6.707  u_fetch.g_lane[0].u_control.feat_valid$_DFFE_PN0P_/D
      top to u_lane0       clk          0.729      6.541  u_lane0/u_ctrl.g_command[1].stored[24]$_DFF_P_/D
      u_lane2 to u_lane1   clk          1.090      6.093  u_lane1/u_ctrl.results[7]$_DFFE_PN0P_/D

* clock-report-13 passes at every corner in both modes. At the slow corner in ``func``: lane taps 1.532 to 1.555 ns (spread 0.023 ns), insertion 3.113 to 3.515 ns (mean 3.315 ns), skew 0.402 ns; 0.240 ns typical and 0.172 ns fast. The nine regions' means lie between 3.257 and 3.384 ns, against the lanes' 3.284 to 3.310 ns.
* layout-check-13: lane utilization 51.9%, top die 2,862.72 x 3,254.58 um (aspect 1.137), largest empty square 30 um, hold cells 3.98% of the top's cell area (66,394 of 1,667,361 um2) and 4.66% of the lane's.
* scan-check-13 and xcheck-13: every chain of the lane, the top and the flat block shifts, and no control output is unknown after reset.

Sign-off runs
-------------

top-signoff-16 on top-trim-2 (commit f03b0a3, ``make signoff-top`` on 12 cores in ``/var/cache/stanchion-ftrk/clean-4``) ran from 19:21 beside top-eco-10 on 8 threads and lane-eco-6 on 4. At 2,134 seconds the kernel stopped two of its DRC sessions (9.6 and 13.1 GB) and the sign-off command itself (8.9 GB) for want of memory, and the run ended without a verdict. Its checks that had ended by then passed: design, size, structure, placement, equivalence, bench, antenna, coverage, crossings, grid, electrical, parasitics, slack, corners, exceptions, clocks, constrained, sdc, routing, gatesim, power, macros and rtl. DRC, LVS, IR drop, mutants and the goals did not end. A top sign-off must run with nothing but light work beside it: in top-signoff-17, with nothing else running, its DRC sessions took the machine to 47.8 GB, the kernel stopped one of them (12.9 GB), and the sign-off command ran that deck again.

handoff-7 (``make handoff HANDOFF_ONLY=1`` on top-trim-2 and lane-eco-5, commit f03b0a3, 268 s on 3 sessions beside top-signoff-16) built and read back every view (10 sessions). The top's ``clk`` arrives at 3.323, 2.122 and 1.460 ns on average at the slow, typical and fast corners, and ``cfg_clk`` at 2.368, 1.537 and 1.058 ns; the lane's as in handoff-6.

top-signoff-17 on top-fix-6 (commit b89f46d, ``make signoff-top`` on 12 cores in ``/var/cache/stanchion-ftrk/clean-5``) started at 21:23, beside ``make check-parasitics-top`` and the own checks until 21:43 and alone after that. It passed 24 checks (design, size, antenna, structure, placement, equivalence, bench, grid, coverage, crossings, parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc, routing, gatesim, power, macros, IR drop and rtl) and left mutants open with the same survivors as top-signoff-15. At 21:51 the kernel stopped one DRC deck for want of memory (12.9 GB, with 47.8 GB of the machine's 48 GB in use), and the command ran that deck again. Its later decks then ran side by side near the memory limit, with under 1 GB of file cache: the back-end deck reached rule M1.b after 43 minutes, where top-signoff-15 reached it after 7, and it had read 364 of its 925 log lines after 55 minutes. The run was stopped at 00:24, after 10,725 seconds, since it could not end within the session. DRC and the goals have no verdict.

The LVS check ended before the stop with an error on one item of 15: ``error inside/ftrk_lane: nothing shows that this macro is clean``. The clone's build folder held the lane's layout, views and parasitics of make-signoff-4 but not the lane's own sign-off folder, from which the top's sign-off learns that the lane is signed off; the other 14 items passed. lvs-check-1 ran ``signoff run signoff/ftrk.toml --only lvs -j 4`` again from 00:25 with lane-signoff-12's folder copied in beside the lane's layout that it signed off; beside CI it took 23 minutes to reach the extraction, and it was stopped at 00:58, in the extraction, so that the work could land within the session. The LVS of top-fix-6 therefore has no verdict either.

Time of a clean run
-------------------

From the times above and those of make-signoff-4 and make-signoff-7, a ``make signoff`` of this flow from an empty build folder should take about 5 hours 15 minutes: the lane's flow about 59 minutes (63 less its two final reports), the top's tree and routing 66 minutes (72 less its final report), the ECO round about 54 minutes (top-eco-10, partly under load), the last stage with its GDS 25 minutes (top-fix-6), the top's parasitics for the own checks 5 minutes, and the top's sign-off about 1 hour 45 minutes (top-signoff-15); the lane's sign-off and the own checks run beside these. The top's sign-off alone can take the machine to its memory limit, so nothing but the own checks should run beside it. No clean run of this flow has been made.

CI
--

``.ci/run`` in a clean clone of commit c2d0ea8 (``/var/cache/stanchion-ftrk/ci-14``), with an empty environment but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, passed in 1,385 s beside lvs-check-1 on 4 cores (ci-14)::

    ci: streams ended after 1382 s
    ci: make ci took 1385 s

In the project's checkout at commit 420c9e4, ``signoff run --only lock,design`` passes at both levels (lock 2 of 2 items, design 14 of 14 at each).
