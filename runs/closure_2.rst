Closure-2: both levels rebuilt from committed files, and a third top ECO
========================================================================

The RTL is that of commit 95aa0ce, unchanged (RTL freeze). Nothing of closure-1's build folder survived: the machine was replaced, so every layout of this record was built again from a clean ``build/`` at commit 1173d27 (flow) with the make targets.

Rebuild (rebuild-2)
-------------------

``make -j2 final-lane build/top/results/ihp-sg13g2/ftrk/base/6_final.odb`` built the lane from synthesis through its ECO, final report, GDS and the three views (one corner to a session), and the top from synthesis through its routed ``6_final.odb`` on the final lane views, side by side, each flow step at 8 threads (the lane's ECO at 4). Two faults of the make files came out on the way and were fixed in commit 926d369: under ``make -j`` the flow's own make ran its steps in parallel (synthesis read a netlist not yet written), and the rule for the final lane views named the lane ECO's folder before it was set. Step times from the flow's logs, in seconds:

==============  =====  =====
Step            Lane    Top
==============  =====  =====
synthesis          52    151
floorplan           9     57
placement         193    777
clock tree         79    345
global route      347    793
detailed route   1194   3670
final report      133    496
==============  =====  =====

The lane's ECO (lane-eco-3, 4 threads) logged what lane-eco-2 logged, line for line: 19 slew, 2 fanout and 1 capacitance violations and 17 buffers on the extracted parasitics, 3 hold buffers, 1 more buffer on the estimates, 21 cells new, resized or moved, 42 nets changed, no routing violation after the full detailed route, one round of antenna repair on 2 nets. Lane-signoff-6 (``signoff run signoff/ftrk_lane.toml -j 6 --record``) on it gave the figures of lane-signoff-5 to the last digit, so ``runs/signoff.csv`` did not change::

    PASS  27 checks (lock, design, size, structure, placement, crossings, antenna, routing, lvs,
          grid, coverage, parasitics, electrical, corners, slack, bench, equiv, clocks,
          exceptions, constrained, sdc, macros, rtl, gatesim, power, ir, drc)
    OPEN  mutants
    figures: setup_slack_ns=0.26754 hold_slack_ns=0.063976 cell_area_um2=5.438e+05 power_mw=17.467
    SIGNOFF OPEN ftrk_lane (not signed off): 27 passed; open: mutants

The top's base differs from closure-1's: that one had been built on the lane views from before the lane's ECO. Extracted as sign-off extracts it, the rebuilt base reads setup -0.494 ns and hold -0.178 ns at the slow corner (closure-1's base: -0.314 ns and -0.195 ns).

Top ECO, third round (top-eco-3)
--------------------------------

Top-eco-2 had left setup 0.21 ns worse than its base, through a chain of 27 rebuffer cells that setup repair on the placement's estimates (0.4 ns margin) strung on ``res_tready``, and two scan inputs 0.020 ns short of hold at the fast corner. The stage now takes, for the top (``flow/top/eco.mk``, commit 1173d27):

* setup repair by sizing alone on the extracted parasitics first (0.1 ns margin), since only they show the load that the routed wires put on a driver;
* then setup repair on the estimates with 0.15 ns of margin, not 0.4 ns;
* hold repair with 0.15 ns of margin, not 0.1 ns;
* a clock slew bound of 0.14 ns at the slow corner, not 0.16 ns.

The lane sets none of the new variables and runs as before. ``make final-top`` ran the stage on the rebuilt base (8 threads). It logged::

    eco: before       slow  setup   -0.494 ns  hold   -0.178 ns
    eco: before       fast  setup    2.592 ns  hold   -0.129 ns
    eco: 11 clock drivers over the bound     (each gave 2 to 4 loads to a copy)
    eco: 2 clock delay buffers taken out, 5 clock gates delayed
    repair_design (extracted): 44 buffers in 38 nets, 1 cell resized
    repair_timing -setup, sizing (extracted, 0.1 ns): 39 cells resized, -0.494 to -0.394 ns
        (u_fetch.u_request.ar_index[3]; RSZ-0062)
    repair_timing -hold (extracted, 0.15 ns): 4,015 endpoints, 3,771 hold buffers (+0.8% area)
    repair_design (estimates): 6 buffers; repair_timing -setup (estimates, 0.15 ns):
        21 cells resized, 1 buffer, -0.039 ns on the estimates (u_lane2/scan_in[2]; RSZ-0062)
    eco: 3892 cells new, resized or moved, 7737 nets changed
    eco: 83641 signal wires removed, to be routed again
    detailed route: 24,716 violations in the first iteration, none in the sixth;
        antenna repair on 26 nets (49 diodes), routed again to none, then no antenna fault

The stage took 72 minutes (04:33 to 05:44 by the machine's clock), its first routing iterations beside the comparison run below.

Against 0.1 ns, the 0.15 ns hold margin found 4,015 endpoints in place of 530: most scan data inputs of the top lie between 0.10 and 0.15 ns of hold slack at the fast corner. The same stage with the settings of top-eco-2 (variant ``eco2``, started beside it for comparison) reached the same -0.039 ns on the estimates with 81 cells resized and 79 buffers, and 500 hold buffers; it was stopped in its first routing iteration so that top-eco-3 had the machine, and has no result.

Top-signoff-6 (``signoff run signoff/ftrk.toml -j 12 --record``) on top-eco-3::

    PASS  lock, design, placement, antenna, structure, bench, coverage, grid, parasitics,
          electrical, crossings, corners, macros, exceptions, constrained, sdc, routing, gatesim,
          power, ir, lvs
    OPEN  size        61,654 cells against 48,000
    OPEN  slack       setup -0.414 ns at the slow corner in func (u_fetch.g_lane[3].u_control.oldest
                      to u_fetch.u_request.ar_index[3]; 44 of 27,013 endpoints, 3.648 ns in all);
                      the other 38 items pass, hold at every corner and mode among them
    OPEN  clocks      slew 179.29 ps against 150 ps at the typical corner on 4 of 13,024 pins
                      (u_harris.pixel0[2]/CLK), in both modes
    OPEN  mutants     23 of 30 caught
    OPEN  equiv       the 4 lane scan_in[4] inputs behind the lockup latches
    OPEN  rtl         5 of 13,327 registers' next states undecided (u_harris.vertical_xx7 and
                      vertical_yy7 bits 10 and 11, u_ransac.u_mac.sum[40]); the 4 lane scan_in[4]
    drc, levels, record: not ended; the run was stopped 87 minutes in (07:20), with the kit's
          deck still running, so that the results could land. No report.json and no figures
          in runs/signoff.csv come from it; the figures above are its printed lines.

On the worst path a ``nor4_2`` (``_116843_``) drives 122.6 fF with 1.63 ns of slew and 1.375 ns of delay; the sizing step has no larger NOR4, and the buffering step read the placement's estimates, which put far less load on that net. Of the 4 clock pins over the slew limit, the worst hangs on ``clknet_2_2__leaf_u_harris.u_stage0_gate.gclk``, whose driver the ECO had split at 0.153 ns: the full detailed route after the split moved its wires again. Hold, which missed by 0.020 ns in top-signoff-5, is met; so are the electrical limits.

Own checks
----------

Run with the make targets on the final layouts of lane-eco-3 and top-eco-3 and on the netlists and parasitics of lane-signoff-6 and top-signoff-6, while top-signoff-6 ran its later checks:

* ``make clock-report`` (clock-report-3), every mode and corner. Clock ``clk``: the lane taps arrive at 1.844 to 1.873 ns at the slow corner (spread 0.029 ns; 0.019 ns typical, 0.016 ns fast, limit 0.15 ns); insertion is 4.262 ns at most (limit 5.1 ns), mean 3.762 ns; skew over all 23,640 flop and SRAM clock pins is 0.925 ns at the slow corner, 0.599 ns at the typical and 0.409 ns at the fast corner, against 0.6 ns, the same in both modes. The top's registers arrive at 3.539 to 4.262 ns and the lanes' at 3.337 to 3.768 ns (slow). The session fails at the slow corner on the skew. The SDC sets no clock-path transition limit, so the report judges none.
* ``make flat-timing`` (flat-timing-3): in ``func``, setup -0.414 ns at the slow corner (45 endpoints, TNS -3.683 ns, the fetch request paths that sign-off names), +1.670 ns typical, +2.508 ns fast; hold +0.070, +0.018 and +0.004 ns. In ``shift`` at the slow corner setup is -0.363 ns on 32 endpoints: the asynchronous reset from ``cfg_rst_n``, held to 8.5 ns by ``set_max_delay``, reaches ``u_lane0/u_ring.status_stage[5]`` through the top's reset buffers and eight hold delay cells inside the lane, which sign-off, timing each level on its own, does not see as one path. At the typical and fast corners ``shift`` meets setup (+3.188 and +3.780 ns) and hold (+0.018 and +0.004 ns). All 25 crossings between taps meet in all six sessions; the closest hold is +0.181 ns (lane 2 into the fetch engine's ``feat_valid``, ``func``, fast corner) and the closest setup +1.261 ns.
* ``make layout-check`` (layout-check-4): lane utilization 55.2% (a lane of 1,164.38 x 1,160.70 um would hold 52%), top 57.2% (reported only), aspect 1.140, largest empty square 30 um, hold cells 4.89% of the lane's cell area (1,833 cells) and 5.37% of the top's (5,609 cells). Both levels pass.
* ``make scan-check-lane``, ``scan-check-top`` and ``scan-check-flat`` (scan-check-4) on sign-off's netlists: the lane's 5 chains (2,970 flops), the top's 21 with the lanes cut (13,020 flops, 4 lockup latches) and the flat design's 21 (24,900 flops) shift without a mismatch; ``make scan-check-broken`` rejects the 3 broken lane netlists.
* ``make xcheck``: no control output is unknown after reset (631 samples); ``make xcheck-broken``, without reset, finds 6,910 unknown values and fails as it must.

Not run
-------

* The DRC of top-eco-3's GDS (see top-signoff-6 above). The top's last DRC result is that of closure-1's layout before its ECO (top-signoff-4, clean); every ECO routes all signal nets again, so that result does not carry over.
* ``make signoff`` as one command. Its steps ran with its recipes' commands: the make targets above for both levels, then the sign-off runs and the own checks one by one.
* The comparison ECO with top-eco-2's settings (stopped, see above).
