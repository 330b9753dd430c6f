Closure-6: top clock gates split by region, hold and skew met
=============================================================

The top was rebuilt from synthesis on commit d58e9ae with two changes: every clock gate whose registers lie in more than one clock region is split into one gate for each region before the tree, and the flat ``func`` timing keeps the lanes' scan paths. Its routed layout took one ECO round (top-eco-8). Its whole sign-off run (top-signoff-12) passes hold and setup at every corner and mode, port skew and DRC, and fails only on one repair buffer's capacitance and one flop's clock slew at the typical corner; every own check but the channel check passes. A scripted last stage on the routed top then sized up that buffer and put buffers halfway along five long ``cfg_clk`` leaf wires (top-fix-2), and its whole sign-off run (top-signoff-13) gives SIGNOFF OPEN: 28 checks pass, and only the mutant draw (25 of 30) and the feature-cycle goal (2,970 cycles), both listed as pending, stay open. The own checks on top-fix-2 pass but the channel check (50 um square). Release 1.0 is declared on top-fix-2. The lane was not rebuilt; it stays lane-eco-4, signed off in lane-signoff-9.

Changes for the top rebuild
---------------------------

.. list-table::
   :header-rows: 1

   * - Miss (closure-5)
     - Cause
     - Change
   * - hold -0.147 ns from Harris stage 9 to stage 10, port skew 0.570 ns, clock slew 215.8 ps on 4 pins (top-signoff-10); flat skew 1.206 ns (clock-report-7)
     - ``u_harris.g_stage_gate[10]`` had registers in the west arm and in the south arm; moved to their centroid, it lay inside lane 0, and legalization put it 780 um from its tree, which it drove with 1.38 ns of slew
     - before the tree, every clock gate whose registers lie in more than one of the nine clock regions gets a copy for each further region on the same clock, enable and test enable, and each copy takes that region's registers; each gate moves to its own registers' centroid, or onto the register nearest it where the centroid lies in a lane, an SRAM or a halo, and the step stops if a gate is left outside its region (``flow/top/pre_cts.tcl``; specification, Clocking; design review D6)
   * - 20 unconstrained ``SCD`` endpoints in flat ``func`` (flat-timing-6)
     - the ``func`` cut through the lanes' ``scan_in`` pins applied where the lanes are flat
     - the cut is made only where the lanes are timing views; flat, the paths are timed (``flow/top/ftrk.sdc``)

Before the rebuild, a copy of one gate made by hand on top-eco-6 (half of ``u_harris.g_stage_gate[10]``'s tree moved to a second ``sg13g2_slgcp_1`` on the same inputs) passed sign-off's ``equiv`` and ``structure`` checks (``--only equiv,structure``), so that a split gate does not break the proof of the netlist. The new SDC, run flat on top-eco-6 in ``func`` at the slow and fast corners, left no unconstrained endpoint; the lanes' first scan flops met setup and hold there.

``make final-top`` ran from synthesis to GDS in 2 hours 11 minutes on 8 threads (01:15 to 03:26), beside ci-9: synthesis 2 minutes, floorplan 1, placement 7, tree 5, global route 10, detailed route 45, fill and report 13, ECO 43, report and GDS 6.

* Placement (top-place-8): setup +0.101 ns and hold -0.603 ns on the estimates, 13,072 scan flops and 89 clock gates.
* Tree: ``pre_cts: 89 clock gates, 80 copies for registers in further regions``; no gate needed the nearest-register rule. Gate balancing put 24 buffers in front of the 169 gates, and the nine regions met the lanes' mean (3.987 ns on the estimates) within 0.08 ns after three rounds of the H-tree script (77 buffers). The lane taps read 2.124 to 2.145 ns.
* Global route: no overflow (Metal2 60.8% used); its setup repair stopped at -0.251 ns on the enable of ``u_harris.u_select.g_cell[3]``'s gate, 11 endpoints.
* Detailed route: no violation.

ECO round (top-eco-8)::

    eco: before       slow  setup   -0.637 ns  hold   -0.112 ns
    eco: before       fast  setup    2.521 ns  hold   -0.125 ns
    eco: 3 clock drivers over the bound
    eco_regions: 8 of 9 region taps lost one delay buffer, 1 gained one  (regions 3.378 to 3.611 ns, lanes 3.440 ns)
    eco: sized, extracted slow  setup    0.205 ns  hold   -0.112 ns
    eco: hold, extracted slow  setup    0.205 ns  hold    0.332 ns     (3,618 hold buffers)
    eco: hold, extracted fast  setup    2.588 ns  hold    0.150 ns
    eco: repaired, estimated slow  setup    0.126 ns  hold    0.325 ns
    eco: repaired, estimated fast  setup    2.220 ns  hold   -0.122 ns
    eco: 3686 cells new, resized or moved, 7375 nets changed
    detailed route: no violation

These lines were read from the round's log while it ran; a later run of the make target that was stopped at once overwrote that log (see Not run).

Whole sign-off of the ECO round
-------------------------------

``signoff run signoff/ftrk.toml --record -j 10`` on commit d58e9ae (top-signoff-12), on top-eco-8, beside the own checks::

    PASS  lock, design, size, antenna, structure, placement, equiv, grid, bench (12 runs), crossings,
          coverage, parasitics, corners, exceptions, constrained, sdc, routing, macros, gatesim,
          power, ir, rtl, lvs, drc (5,660 s), levels
    PASS  setup and hold at every corner and mode: setup +0.208 ns (slow, func),
          hold +0.104 ns (fast), +0.283 ns at the slow corner
    PASS  port skew 0.239 ns (at most 0.5) at the slow corner
    FAIL  slack  pending/*: nothing fails under the pending row ftrk:slack: remove the row
    OPEN  electrical  capacitance/func/slow_1p08V_125C: wire39548/X 317.5 fF (at most 300)
    OPEN  clocks  slew/func/typ_1p20V_25C: 207.09 ps (at most 150), u_ring.u_shadow_reset_sync.q$_DFF_P_/CLK; 1 of 13077 pins
    OPEN  mutants 25 of 30;  goals: bench_feature_cycles 2970 (at most 2800)
    figures: setup_slack_ns=0.20793 hold_slack_ns=0.10411 power_mw=170.87 die_area_um2=9.317e+06
    SIGNOFF FAIL ftrk (not signed off): 25 passed; failed: slack; open: mutants, clocks, electrical, goals

The hold misses, the port skew and the clock slew of top-signoff-10 are gone. The run failed only because the pending row for hold no longer matched a miss. Two new single-pin misses remained:

* ``wire39548``, an ``sg13g2_buf_1`` that the ECO round's repair on the placement's estimates put at (437.8, 1,202.0) um, drives 1,000 um of wire to ``wire38961`` on the path from the input buffer ``input10286`` on the west edge, 317.5 fF on the extracted wires.
* ``u_ring.u_shadow_reset_sync.q`` is clocked from ``clkbuf_2_3_1_cfg_clk_regs_eco_split``, the copy that the round's clock split made of a ``cfg_clk`` leaf driver. The split gives the far half of a driver's loads to a copy at their centroid; here those loads were this flop at (1,219.7, 1,179.4) um and lane 2's lockup latch at (1,681.0, 2,438.1) um, so the copy stood 1,291 um from the flop.

Own checks on top-eco-8
-----------------------

With the top's parasitics from ``signoff run signoff/ftrk.toml --only parasitics --out build/signoff/checks-ftrk`` and the lane's from lane-signoff-9, ``make own-checks`` on commit d58e9ae:

.. list-table::
   :header-rows: 1

   * - Check
     - top-eco-6 (closure-5)
     - top-eco-8
   * - flat setup and hold, both modes, every corner
     - hold -0.147 ns (flat-timing-6)
     - met; setup +0.208 ns, hold +0.073 ns at the least (flat-timing-7)
   * - flat ``func``, unconstrained endpoints
     - 20
     - none
   * - flat clock skew, slow corner
     - 1.206 ns (clock-report-7)
     - 0.423 ns (clock-report-8)
   * - insertion, slow corner
     - 4.296 ns at most, mean 3.301 ns
     - 3.483 ns at most, mean 3.292 ns
   * - regions' means against the lanes' (slow)
     - 3.244 to 3.461 ns against 3.261 to 3.288 ns
     - 3.245 to 3.360 ns against 3.274 to 3.301 ns
   * - largest empty square between the lanes
     - 50 um (layout-check-7)
     - 50 um, ending at (1465, 50) um (layout-check-8)
   * - hold cells, share of cell area
     - top 4.88%
     - top 4.02% (4,103 cells)
   * - scan shift (scan-check-8), four-state reset (xcheck-8)
     - pass
     - pass

Last fixes (top-fix-1, top-fix-2)
---------------------------------

``flow/top/eco_fix.tcl`` is a scripted stage on the ECO round's routed top (flow variant ``fix``, settings in ``flow/top/fix.mk``). It extracts the routed wires as the round does, sizes up each buffer that drives more than 90% of its slow-corner capacitance limit, and puts an ``sg13g2_buf_8`` halfway along the wire to each clock pin over the round's slew bound (0.14 ns at the slow corner) that lies more than 400 um from its driver. It then legalizes only those cells and routes the changed nets' guides again. Its choices on top-eco-8::

    fix: wire39548 (sg13g2_buf_1) drives 317.5 fF of its 300 fF limit, now sg13g2_buf_2
    fix: clock pin u_ring.u_copy_gate.u_cell_west_outer/CLK at 0.143 ns of slew, 560 um from delaybuf_5_cfg_clk
    fix: clock pin u_ring.u_shadow_reset_sync.q$_DFF_P_/CLK at 0.267 ns of slew, 1291 um from clkbuf_2_3_1_cfg_clk_regs_eco_split
    fix: clock pin u_ring.u_status_request_sync.stage1$_DFF_PN0_/CLK at 0.170 ns of slew, 684 um from clkbuf_2_3_1_cfg_clk_regs
    fix: clock pin u_lane2_scan_lockup/GATE_N at 0.155 ns of slew, 429 um from clkbuf_2_3_1_cfg_clk_regs_eco_split
    fix: clock pin u_lane1_scan_lockup/GATE_N at 0.173 ns of slew, 712 um from clkbuf_2_3_1_cfg_clk_regs
    fix: 6 cells new or resized, 10 nets changed

The first run (top-fix-1), from a draft of the script that removed only the changed nets' wires and was not committed, stopped in the detailed router on 34 nets that no edit had touched, at ports and macro pins (DRT-1010, a non-orthogonal wire read back from the routed database), as the ECO round had found before. The second (top-fix-2) removes every signal wire (89,848) and routes the whole top again along the round's guides. Its detailed route ended without violations after three antenna rounds (15, 3 and 1 nets), and the stage with its report and GDS took 68 minutes on 8 threads (04:04 to 05:12).

Hand-off views
--------------

``make handoff HANDOFF_ONLY=1`` on commit 899580e (handoff-4) rebuilt only the top's Liberty views and SDCs. With ``HANDOFF_ONLY=1`` the target marks the final layouts as old (``make -o``), so the GDS, abstract, netlists and SPEF left in ``build/handoff`` from top-eco-6 counted as up to date and were kept, and its timing of the top read the fast corner's hold at -0.093 ns, the figure of top-eco-6 (handoff-3), against +0.104 ns in top-signoff-12. Its views were discarded. The target now empties ``build/handoff`` first, so that every view comes from the final layouts as they stand, and handoff-5 built them all afresh.

Own checks on top-fix-2
-----------------------

With the top's parasitics from ``signoff run signoff/ftrk.toml --only parasitics --out build/signoff/checks-ftrk -j 4`` on top-fix-2 and the lane's from lane-signoff-9, ``make own-checks LANE_SIGNOFF=build/signoff/ftrk_lane TOP_SIGNOFF=build/signoff/checks-ftrk`` on commit 899580e, beside top-signoff-13:

* scan-check-9: the lane (5 chains, 2,970 scan flops), the top with the lanes cut out (21 chains, 13,073 flops, 4 lockup latches) and the flat block (24,953 flops) shift through: PASS.
* xcheck-9: four-state reset of the synthesised top, 600 ``clk`` cycles, no unknown value: PASS.
* flat-timing-8: no constraint problem from ``check_setup`` in either mode; setup and hold met in all six sessions::

      func   slow  setup 0.146 ns  hold 0.183 ns      shift  slow  setup 6.763 ns  hold 0.183 ns
      func   typ   setup 1.687 ns  hold 0.129 ns      shift  typ   setup 7.482 ns  hold 0.129 ns
      func   fast  setup 2.505 ns  hold 0.073 ns      shift  fast  setup 7.884 ns  hold 0.073 ns

  The crossings between the levels at the fast corner in ``func``, the closest of each kind (hold, setup, worst hold endpoint); the other 14 have more than 0.76 ns of hold::

      u_lane1 to top      cfg_clk   0.084  19.497  u_lane2_scan_lockup/D
      u_lane3 to top      clk       0.244   6.452  u_fetch.result_data[9]$_DFFE_PN0P_/D
      u_lane0 to top      cfg_clk   0.334  19.270  u_lane1_scan_lockup/D
      u_lane0 to top      clk       0.355   6.705  u_fetch.g_lane[0].u_control.feat_valid$_DFFE_PN0P_/D
      top to u_lane0      clk       0.726   6.617  u_lane0/u_ctrl.g_command[1].stored[14]$_DFF_P_/D
      top to u_lane3      clk       0.731   6.039  u_lane3/u_ctrl.g_command[1].stored[13]$_DFF_P_/D
      top to u_lane2      clk       0.732   6.624  u_lane2/u_bus.bus_addr[2]$_DFF_P_/D
      top to u_lane0      cfg_clk   0.888  17.923  u_lane0/u_ring.ring_dout[3]$_DFF_PN0_/RESET_B
      u_lane1 to u_lane2  clk       1.060   6.391  u_lane2/u_merge.upstream_data[22]$_DFF_P_/D

  The window buses and level commands into the lanes have +0.726 ns of hold at the least at the fast corner, +1.150 ns at the typical and +1.904 ns at the slow corner. The chain from lane 1 into lane 2's lockup latch lost 0.067 ns of hold against flat-timing-7 (0.151 ns), since the last stage put a buffer in front of that latch's ``GATE_N``.

* clock-report-9, ``clk``, the same in ``func`` and ``shift`` (arrivals in ns from the ``clk`` pin)::

      corner  lane taps (0 1 2 3)       spread  regions' means   lanes' means     insertion (min..max, mean)  skew
      slow    1.541 1.528 1.528 1.530   0.013   3.245 to 3.358   3.279 to 3.309   3.056..3.485, 3.292         0.428
      typ     1.000 0.981 0.981 0.990   0.019   2.080 to 2.148   2.106 to 2.139   1.971..2.234, 2.114         0.262
      fast    0.698 0.678 0.678 0.690   0.021   1.436 to 1.481   1.456 to 1.488   1.377..1.554, 1.462         0.177

  At the slow corner the regions' means are centre 3.344, east inner 3.268, east outer 3.245, north inner 3.270, north outer 3.335, south inner 3.253, south outer 3.272, west inner 3.358 and west outer 3.296 ns against the lanes' 3.287 ns, all within 0.071 ns. The limits are 0.15 ns of tap spread, 5.1 ns of insertion and 0.6 ns of skew; ``cfg_clk`` has none (skew 0.588 ns at the slow corner over its 1,298 sinks). Result: pass at every corner and mode.
* layout-check-9: the lane at 51.9% of its rows and 4.66% hold cells, the top's die 2,862.72 x 3,254.58 um (aspect 1.137) and 4.02% hold cells pass; the largest empty square between the lanes is 50 um, ending at (1465, 50) um, against 40 um: FAIL.

Hand-off views, again
---------------------

``make handoff HANDOFF_ONLY=1`` on the working tree of commit 899580e with the target's new first step (handoff-5) built every view of lane-eco-4 and top-fix-2 and read each back in 10 sessions. Its mean register arrivals of the top are ``clk`` 3.297, 2.112 and 1.457 ns and ``cfg_clk`` 2.029, 1.320 and 0.907 ns at the slow, typical and fast corners, which the integration notes now quote; the lane's are unchanged (``clk`` 1.934, 1.233 and 0.841 ns). Its timing of the top from the views read setup +0.163 ns and hold +0.127 ns in ``func`` at the slow corner, and hold +0.039 ns at the fast corner.

CI
--

A clean clone of commit d58e9ae with an empty home ran ``.ci/run`` beside the top's flow on 8 threads: ``make ci`` passed in 1,217 s (ci-9). The top's function stream stands open on the listed mutants; the lane's function checks, the lane's flow through global placement with its floorplan and flow checks, and the early checks of both levels pass. A second clean clone, of commit efb7cfc, which adds the last stage, the hand-off target's change and the fix variant's paths, passed in 1,274 s beside top-signoff-13's DRC (ci-10). The commits after it change records and documents only.

The ECO round's log
-------------------

While the last stage was being added, its settings first went into ``flow/top/eco.mk``, an input of the ECO round's stamp, and ``make`` started the round again on top-eco-8's inputs. It was stopped within a minute, before it wrote a layout, but it had already removed ``6_1_fill.odb`` of the eco variant and overwritten the round's log and its copy of the input database with the same content. The settings moved to ``flow/top/fix.mk``; the stamp was written again from the committed inputs, and ``6_1_fill.odb`` was restored as a copy of the round's ``6_final.odb``, which the final report had written from it, so that ``make`` does not run the round again. The round's lines quoted above were read from its log before that. Sign-off, the own checks and the hand-off read ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` of the eco and fix variants, which were not touched.

Not run
-------

* ``make signoff`` was not run as one command from an empty build folder; the top was built by ``make final-top`` and the stage targets in turn, and the lane was not rebuilt (lane-eco-4, lane-signoff-9).
* ``signoff run --release`` was not run at either level; with the open items below it fails by rule.
* Mutants were not run outside the whole sign-off runs; the bench is that of a555ba7 (sim-8).
* The 50 um square's cause was not searched beyond reading the cells around it.

Whole sign-off of the release layout
------------------------------------

``signoff run signoff/ftrk.toml --record -j 10`` on commit 899580e (top-signoff-13), on top-fix-2, beside the own checks, handoff-5 and ci-10, from 05:12 to 06:52::

    PASS  lock, design, size, structure, equiv, placement, antenna, bench (12 runs), coverage, grid,
          crossings, parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc,
          routing, gatesim, power, macros, ir, rtl, lvs, drc (5,812 s), levels
    PASS  slack: setup +0.146 ns (slow, func), +1.689 ns (typical), +2.510 ns (fast);
          hold +0.127 ns (slow), +0.083 ns (typical), +0.039 ns (fast), the same in shift
    PASS  electrical: worst capacitance _143747_/X 296.4 fF (at most 300)
    PASS  clocks: port skew 0.241 ns (clk, slow), 0.101 ns (cfg_clk); clock slew 102.33 ps at the
          typical corner, u_ring.u_shadow_reset_sync.q$_DFF_P_/CLK
    OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  goals    bench_feature_cycles: 2970 (at most 2800)
    figures: setup_slack_ns=0.14608 hold_slack_ns=0.038738 power_mw=170.87 die_area_um2=9.317e+06
             cell_area_um2=1.6681e+06 ir_drop_pct=0.227 drc_violations=0
    SIGNOFF OPEN ftrk (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

Both misses of top-signoff-12 are gone: the sized buffer is no longer the worst driver, and the flop's clock pin went from 207.09 to 102.33 ps. The full detailed route of the last stage moved the fast corner's hold from +0.104 to +0.039 ns and the slow corner's setup from +0.208 to +0.146 ns; the worst capacitance is now 296.4 fF at ``_143747_/X``, 3.6 fF under its limit. Top-fix-2 is the layout of release 1.0.
