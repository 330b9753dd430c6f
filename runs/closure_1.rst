Closure-1: the top's DRC, and an ECO stage on both routed levels
=================================================================

The RTL is that of commit 95aa0ce, unchanged (RTL freeze). The layouts of first-pass-2 (runs/first_pass_2.rst) were the starting point.

Top-signoff-4: the whole sign-off of the routed top, DRC included
-----------------------------------------------------------------

On the routed top of first-pass-2 (flow variant ``base``), ``signoff run signoff/ftrk.toml -j 10 --record`` ran every check to its end in 1 h 17 min; drc alone took 4,291 s::

    PASS  lock, design, placement, antenna, structure, bench, crossings, grid, parasitics, corners,
          coverage, exceptions, constrained, sdc, gatesim, macros, power, routing, ir, lvs
    FAIL  drc        3 of 4 items passed: the kit's deck passed; the one failure is the pending row
                     ftrk:drc, under which nothing failed any more (the row was removed)
    FAIL  levels     build/signoff/ftrk_lane/report.json says FAIL (lane-signoff-4 had failed on a
                     stale pending row, removed since)
    OPEN  size, mutants, equiv, rtl, slack, clocks, electrical, goals (as in top-signoff-3)
    figures: setup_slack_ns=-0.31358 hold_slack_ns=-0.19501 cell_area_um2=1.6412e+06 power_mw=175.68

Its figures are the ``ftrk`` rows of ``runs/signoff.csv``. The drc check notes that it did not check density. The structure check now passes with the nine constant AXI outputs listed under ``[[allow]]``.

ECO stage
---------

``flow/common/eco.tcl`` runs on a copy of a level's routed ``6_final.odb`` as the flow variant ``eco`` (``make final-lane`` and ``make final-top`` now end with it; the flow's own final report and GDS steps follow, and sign-off, the own checks and the top's lane views read this variant). Its settings are in ``flow/lane/eco.mk`` and ``flow/top/eco.mk``. In order:

#. Extraction as sign-off does it: the kit's OpenRCX rules, the kit's cut resistances (the platform's LEF gives a tenth of them: 2 ohm a Via1 cut, against 20), capacitance times 1.12 at the slow corner and 0.88 at the fast one. On the routed top this gave setup -0.3136 ns and hold -0.1950 ns at the slow corner, sign-off's figures to the picosecond; the flow's own extraction (``6_final.spef``) had read setup +0.040 ns.
#. Clock pins over 0.16 ns of slew at the slow corner get a larger leaf driver, or, where it is already the largest buffer, a copy of it that takes the farther half of its loads.
#. At the top only, ``flow/top/eco_balance.tcl`` balances the clock tree on the extracted arrivals (see below).
#. ``repair_design`` and hold repair on the extracted parasitics, then ``repair_design`` and setup repair on the placement's estimates. The estimates read the top's setup at -0.401 ns (0.09 ns worse than extraction) but its SRAM input hold as met, and without an estimator the resizer could only resize (setup went from -0.314 to -0.290 ns, and every buffering move failed with RSZ-0075).
#. Legalisation of the new, resized and moved cells only; every other cell is locked.
#. The global router in incremental mode, and a full detailed route of every signal net along its guides (see below), with up to three rounds of antenna repair.
#. Fill, supply connections, and a check that every net is routed.

What the detailed router of this OpenROAD did with a routed database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the wires of the changed nets alone removed, ``detailed_route`` stopped in its first iteration on 42 nets that no edit had touched, at ports and macro pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1218.84) end=(0.96, 1218.42), layer Metal3 on net scan_out[14]

The stored wire has no diagonal: its decoded paths run (0.48, 1218.84) to (0.96, 1218.84) and (0.96, 1218.42) to (0.96, 1218.84), the first starting on a point with an extension. The router's reader pairs the wrong points where a path meets a point with an extension. With the wires of every net that holds such a point removed too (2,871 at the top, 877 in the lane), the router routed every net again from the guides over the remaining wires and did not converge: 178,318, 178,633 and 178,451 violations in its first three iterations in the lane, against 7,427 in the lane's own first routing. The stage therefore removes every signal wire and routes the whole level again along the guides of the incremental global route. In lane-eco-2 the router then reached no violation in its seventh iteration (7,373 violations in the first), and one round of antenna repair on 2 nets followed; in top-eco-2 it reached none in its sixth (24,633 in the first), and three rounds of antenna repair followed, on 30, 1 and 1 nets. A full route also moves the clock tree's wires, which the repairs before it cannot foresee (see top-eco-1).

Lane after the ECO
------------------

Lane-eco-1 (the stage with ``repair_design`` on the placement's estimates only, 4 threads) inserted 3 hold buffers and 13 buffers for slew; a partial sign-off of it (``signoff run signoff/ftrk_lane.toml --only parasitics,slack,electrical,clocks --out build/signoff/lane-eco-quick``) passed slack (setup +0.250 ns, hold +0.066 ns) and clocks, and left 2 slew pins over: ``u_sram_tmpl.u_macro/B_ADDR[0]`` 0.669 ns and ``u_sram_even.u_macro/B_DIN[3]`` 0.635 ns against 0.595 ns. The estimates had put both under the limit. The stage now runs ``repair_design`` on the extracted parasitics as well, before hold repair. Lane-eco-2, the lane of this record, is the stage of commit 030fd3b, run with the commands of the ECO recipe of ``make final-lane`` (4 threads): ``repair_design`` on the extracted parasitics found 19 slew, 2 fanout and 1 capacitance violations and inserted 17 buffers, hold repair 3 buffers, and ``repair_design`` on the estimates 1 more; 21 cells new, resized or moved, 42 nets changed. Its final report, GDS and the three views followed with the commands of the same target.

Lane-signoff-5 (``signoff run signoff/ftrk_lane.toml -j 5 --record``, after the pending row for the lane's electrical limits was removed) on lane-eco-2::

    PASS  lock, design, size, placement, structure, crossings, antenna, grid, parasitics, corners,
          electrical, slack, coverage, macros, rtl, lvs, bench, routing, power, constrained,
          exceptions, clocks, sdc, ir, gatesim, drc, equiv (27 checks)
    OPEN  mutants     23 of 30 caught (at least 85%)
    figures: setup_slack_ns=0.26754 hold_slack_ns=0.063976 cell_area_um2=5.438e+05 power_mw=17.467
    SIGNOFF OPEN ftrk_lane (not signed off): 27 passed; open: mutants

The lane now misses only the mutant bar. Its views for the top were written from lane-eco-2, one corner to a session; the slow view's clock-tree path is 1.439 to 1.835 ns (1.442 to 1.834 ns before the ECO).

Top after the ECO
-----------------

Top-eco-1 was a trial of the stage with a 0.05 ns setup margin and three ``sg13g2_buf_2`` in front of each lane's clk pin, on the lane views of the lane before its ECO. Its partial sign-off (``--only parasitics,slack,electrical,clocks --out build/signoff/top-eco-quick``) gave::

    OPEN  electrical  6 slew pins over, worst _204777_/A2 2.647 ns (at most 2.507); capacitance met
    OPEN  slack       setup -0.451 ns (template_busy[0] to ar_index[3], 74 endpoints);
                      hold -0.028 ns at the fast corner on one scan input (u_ransac.mask[109]/SCD)
    OPEN  clocks      one pin over: u_lane2_scan_lockup/GATE_N 169.5 ps at the typical corner

Hold on the SRAM inputs was met. The setup repair had read +0.069 ns on the estimates; routed and extracted, ``template_busy[0]`` (a ``sg13g2_sdfrbpq_1``) drove 149 fF in 0.98 ns and a ``nor4_2`` 115 fF in 1.35 ns on the same path. Its clock report (``scripts/clock_report.tcl`` on the trial's sign-off parasitics, func, slow corner) showed the lane taps moved by 0.50 to 0.65 ns, not the 0.3 ns planned, and spread over 0.154 ns against 0.15 ns; the top's registers reached 3.562 to 4.283 ns, the lanes' 3.964 to 4.516 ns, a skew of 0.954 ns. The gated groups that the balance had pulled in arrived 0.137 ns earlier, as planned, but the full detailed route made RANSAC's mask, best-mask and map groups 0.25 ns later. For the stage as committed, the lanes get no tap buffers, setup is repaired with a 0.4 ns margin on the estimates, hold keeps 0.1 ns, and the clock slew step also reads latches' GATE_N pins.

Top-eco-2 is the top of this record: the stage of commit 030fd3b, run with the commands of the ECO recipe of ``make final-top`` (8 threads, on the views of lane-eco-2), from the routed top of first-pass-2. It logged::

    eco: before       slow  setup   -0.314 ns  hold   -0.195 ns
    eco: before       fast  setup    2.535 ns  hold   -0.129 ns
    eco: 6 clock drivers over the bound            (each gave 2 to 4 loads to a copy)
    eco: 2 clock delay buffers taken out, 5 clock gates delayed
    repair_design (extracted): 45 buffers in 39 nets, 3 cells resized
    repair_timing -hold (extracted, 0.1 ns margin): 528 endpoints, 503 hold buffers
    repair_design (estimates): 5 buffers; repair_timing -setup (estimates, 0.4 ns margin):
        146 endpoints, 101 buffers, 85 cells sized up, WNS -0.535 to -0.041 ns (RSZ-0062)
    eco: 721 cells new, resized or moved, 1364 nets changed
    detailed route: 24,633 violations in the first iteration, none in the sixth;
        antenna repair on 30 nets, then 1, then 1, then none

Top-signoff-5 (``signoff run signoff/ftrk.toml -j 12 --record``) on top-eco-2 was cut off while its drc check ran: the machine it ran on was shut down, and the drc, levels and record checks never finished, so the run has no report and no recorded figures. The checks that had ended printed::

    PASS  lock, design, antenna, bench, placement, structure, crossings, coverage, grid,
          parasitics, electrical, corners, exceptions, constrained, sdc, gatesim, power,
          routing, macros, ir, lvs
    OPEN  slack       setup -0.523 ns at the slow corner (res_tready through a chain of 27
                      rebuffer cells that the ECO's setup repair strung, to u_ransac.res_tlast;
                      the fetch request paths to ar_index and ar_first at -0.42 to -0.22 ns;
                      79 endpoints, TNS -6.773 ns); hold -0.020 ns at the fast corner on
                      u_ransac.mask[109]/SCD and -0.013 ns on u_ring.status_seen/SCD
    OPEN  clocks      u_ring.status_seen clock pin 180.8 ps against 150 ps (typical corner)
    OPEN  size, mutants, equiv (the lanes' scan_in[4] lockup latches), rtl (6 Harris
          registers undecided)
    not finished: drc, levels, record

The electrical limits, which top-signoff-4 missed, now pass, and hold on the SRAM inputs is met. Setup is 0.21 ns worse than before the ECO: the repair on the placement's estimates strung the rebuffer chain on ``res_tready``, whose delay the routed wires then lengthened. The top's DRC result stands only for the layout before the ECO (top-signoff-4); the ECO's layout has no DRC result.

Own checks
----------

Run on the layouts of lane-eco-2 and top-eco-2 and on sign-off's netlists and parasitics of lane-signoff-5 and top-signoff-5, with the make targets, while top-signoff-5 ran its drc check:

* ``make flat-timing`` (flat-timing-2): setup -0.418 ns in ``func`` (79 endpoints) and -0.071 ns in ``shift`` (32 endpoints) at the slow corner; hold +0.018 ns at the slow corner, -0.015 ns at the typical and -0.020 ns at the fast corner (2 endpoints), the same two scan inputs as sign-off's. All 25 crossings between taps meet in every session, the closest being +0.160 ns of hold (the cfg_clk chain into lane 2's lockup latch, fast corner) and +1.743 ns of setup (slow corner).
* ``make clock-report`` (clock-report-2): at the slow corner in ``func`` the taps arrive at 1.836 to 1.871 ns (spread 0.035 ns), insertion is 4.283 ns at most and 3.749 ns on average, and skew is 0.954 ns against 0.6 ns; the top's registers arrive at 3.554 to 4.283 ns, the lanes' at 3.329 to 3.760 ns. At the typical corner the skew is 0.618 ns. The SDC sets no clock-path transition limit, so the report judges none.
* ``make layout-check`` (layout-check-3): lane utilization 55.2% (a lane of 1,164.38 x 1,160.70 um would hold 52%), top 55.4% (reported only), aspect 1.140, largest empty square 30 um, hold cells 4.89% (lane, 1,833 cells) and 2.32% (top, 2,349 cells). Both levels pass.
* ``make scan-check`` (scan-check-3) on the final netlists: the lane's 5 chains, the top's 21 with the lanes cut, and the flat design's 21 chains (24,900 flops, 4 lockup latches) shift without a mismatch; ``make scan-check-broken`` rejects the 3 broken lane netlists.
* ``make xcheck``: no control output is unknown after reset; ``make xcheck-broken``, without reset, finds 6,910 unknown values and fails as it must.

Not run
-------

* ``make signoff`` as one command from a clean checkout. Its steps were run one by one, with the commands of its recipes, on the layouts above. The base layouts (``make final-lane`` and ``make final-top`` up to their routed ``6_final.odb``) are those of first-pass-2 and were not rebuilt; the top's base was built on the lane views from before the lane's ECO, and its ECO read the views from after it. A clean build builds both on the views of the lane after its ECO.
* A second top ECO with the rebuffer chain taken out and setup repaired on extracted parasitics.
