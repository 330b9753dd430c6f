Closure-3: a second top ECO round meets top timing, and make signoff runs as one command
=========================================================================================

The RTL is that of commit 95aa0ce, unchanged (RTL freeze). The lane is that of closure-2 (lane-eco-3). The build folder of closure-2 survived, so the top's second ECO round starts from closure-2's routed first round (top-eco-3).

Top-signoff-7: the first round's layout, whole
----------------------------------------------

``signoff run signoff/ftrk.toml -D variant=eco --record -j 7`` ran to its end on top-eco-3 beside the work below (08:14 to 10:30). Its DRC, which top-signoff-6 had not finished, passed after 7,659 s, so the layout of the ECO flow is clean by the kit's deck. It ended ``SIGNOFF OPEN`` with 22 checks passed and open: mutants, size, equiv, rtl, slack (-0.414 ns), clocks (4 pins at up to 179.3 ps), levels (the lane's run is open on mutants) and goals (feature cycles). Its figures were written to ``runs/signoff.csv`` and then replaced by those of top-signoff-8.

Lane scan inputs in the functional comparisons
----------------------------------------------

The equiv and rtl checks compare the final netlist with ``scan_en`` held at 0. They failed on the four lane inputs ``u_laneN/scan_in[4]``, which the layout feeds through the lockup latches of the ``cfg_clk`` chain and which the synthesised netlist and the RTL feed directly. A lane reads its scan inputs only while ``scan_en`` is high: the lane's own equiv and rtl checks pass with those inputs free. The ``[[inserted]]`` entry of ``signoff/ftrk.toml`` therefore also holds ``u_lane*/scan_in*`` at 0. A run of only these two checks on top-eco-3 (``--only equiv,rtl``) then passed both, and the rtl check proved all 13,327 registers' next states, the five that top-signoff-6 had left undecided among them. The rows ``ftrk:equiv:macros`` and ``ftrk:rtl`` were removed.

Top ECO, second round (top-eco-4)
---------------------------------

Top-signoff-6 had left setup at -0.414 ns on the fetch request paths. On the worst one a ``nor4_2`` (``_116843_``) drives 122.6 fF of routed wire with 1.63 ns of slew. The first round could size nothing larger, and its buffering read the placement's estimates, which saw far less load. The second round (``make final-top``, flow variant ``eco_r2``, 8 threads, ``TOP_ECO2_ENV`` in ``flow/top/eco.mk``) reads the first round's routed database and extracts it as sign-off does. It then:

* splits clock drivers whose pins read over 0.14 ns at the slow corner, as before;
* sizes on the extracted parasitics with 0.1 ns of margin;
* walks every setup path under 0.1 ns and puts an ``sg13g2_buf_4`` beside each driver on it whose slew is over 0.35 ns (a buffer driver would go up one size instead), so that the buffer takes the long net;
* repairs hold with 0.1 ns of margin and takes no step on the estimates.

The extraction repeated sign-off's slack exactly. The stage logged::

    eco: before       slow  setup   -0.414 ns  hold    0.070 ns
    eco: before       fast  setup    2.591 ns  hold    0.009 ns
    eco: 5 clock drivers over the bound                     (each gave 1 or 2 loads to a copy)
    repair_design (extracted): 8 buffers in 13 nets
    repair_timing -setup, sizing (extracted, 0.1 ns): 6 cells resized, still -0.414 ns
    eco: 74 setup endpoints under 0.1 ns, 4 drivers on them over 0.35 ns
    eco: setup driver _222290_/Y (sg13g2_nand3_1, slew 0.564571 ns) gets sg13g2_buf_4
    eco: setup driver _116843_/Y (sg13g2_nor4_2, slew 1.633068 ns) gets sg13g2_buf_4
    eco: setup driver _137988_/X (sg13g2_xor2_1, slew 0.477313 ns) gets sg13g2_buf_4
    eco: setup driver _137972_/Y (sg13g2_xnor2_1, slew 0.357376 ns) gets sg13g2_buf_4
    eco: buffered, extracted slow  setup   -0.697 ns  hold    0.070 ns
    repair_timing -hold (extracted, 0.1 ns): 5 endpoints, 5 hold buffers
    eco: 28 cells new, resized or moved, 64 nets changed
    eco: 91327 signal wires removed, to be routed again
    detailed route: 24,797 violations in the first iteration, none in the sixth;
        antenna repair on 12 nets (36 diodes), routed again to none

The -0.697 ns after buffering is the extracted wire of each old net, still loading its driver until the net is routed again, plus the new buffer; it says nothing of the routed result. The first attempt of the stage stopped at once: a driver that the first round had already split (``..._eco_split``) was over the bound again, and the copy's name was taken. Copies now count on (``_eco_split2``). The stage took 80 minutes (08:39 to 09:59) beside sign-off runs, then its final report and GDS 10 more.

Before and after, slow corner unless stated (top-signoff-6 and -7 are the same layout):

=================================  ==================  ==================
Figure                             top-signoff-7       top-signoff-8
                                   (top-eco-3)         (top-eco-4)
=================================  ==================  ==================
Setup, worst                       -0.414 ns           +0.013 ns
Setup endpoints missed             44                  0
Hold, worst (fast corner)          +0.004 ns           +0.080 ns
Clock pins over 150 ps (typical)   4, up to 179.3 ps   1, 173.9 ps
Hold cells, share of cell area     5.37%               5.38%
Cell area                          1.7044e6 um2        1.7050e6 um2
=================================  ==================  ==================

The clock pin left over the limit is ``u_harris.pixel0[2]``. It lies 900 um west of its leaf driver ``clkbuf_2_2__f_u_harris.u_stage0_gate.gclk``, which the round split: the split halves the loads by coordinate, so the copy took the two flops beside the driver and the far flop stayed on the long wire. Sorting the loads by their distance from the driver would have moved it. That change alters every split of both rounds, so it waits for the next rebuild and is not in this layout.

make signoff (make-signoff-1)
-----------------------------

``make signoff SIGNOFF_CORES=11`` ran as one command from 10:02, on the build folder with every flow result up to date, so it rebuilt nothing and ran its steps: the lane's and the top's whole sign-off runs, each with ``--record``, then the scan, four-state, flat timing, clock and layout checks.

Lane-signoff-7 (``signoff run signoff/ftrk_lane.toml --record -j 11``, 1,789 s) repeated lane-signoff-6: 27 checks pass, mutants open at 23 of 30 with the bench of that time, and the same figures (setup +0.268 ns, hold +0.064 ns, 17.47 mW, no DRC violation), so ``runs/signoff.csv`` kept its lane rows.

Top-signoff-8 (``signoff run signoff/ftrk.toml --record -j 11``) on top-eco-4::

    PASS  lock, design, placement, antenna, bench, structure, crossings, coverage, equiv, grid,
          parasitics, electrical, slack, corners, exceptions, constrained, sdc, gatesim, routing,
          power, macros, ir, rtl, lvs, drc (25 checks; drc after 7,919 s)
    OPEN  size      61,654 cells against 48,000
    OPEN  clocks    slew 173.89 ps against 150 ps at the typical corner, u_harris.pixel0[2]/CLK,
                    1 of 13,024 pins, in both modes
    OPEN  mutants   23 of 30 caught (the bench before mutants-3)
    OPEN  levels    the lane's run is OPEN (mutants)
    OPEN  goals     feature cycles 3,250 against 2,800
    figures: setup_slack_ns=0.012536 hold_slack_ns=0.079919 cell_area_um2=1.705e+06
             power_mw=176.14 ir_drop_pct=0.263 wire_length_um=5.5243e+06
    SIGNOFF OPEN ftrk (not signed off): 25 passed; open: mutants, size, clocks, levels, goals

The own checks, from the same make command on the same netlists and parasitics:

* ``make scan-check`` (scan-check-5): the lane's 5 chains (2,970 flops), the top's 21 with the lanes cut (13,020 flops, 4 lockup latches) and the flat design's 21 (24,900 flops) shift without a mismatch.
* ``make xcheck`` (xcheck-5): no control output is unknown after reset (631 samples).
* ``make flat-timing`` (flat-timing-4), the six sessions side by side: in ``func`` setup is -0.017 ns at the slow corner on one endpoint, ``u_lane0/u_grad.upper_line[30]/SCD`` from ``scan_in[1]``, where a top ``buf_2`` drives 412 fF and the lane's scan input passes two hold delay cells; +1.671 ns typical and +2.512 ns fast. In ``shift`` setup is -0.392 ns at the slow corner on 32 endpoints, the ``cfg_rst_n`` reset into lane 0's ring registers through the top's reset buffers (a ``buf_2`` with 334 fF, 1.08 ns) and eight hold delay cells in the lane (flat-timing-3 read -0.363 ns there); +3.177 and +3.775 ns at the typical and fast corners. Hold is met in all six sessions, +0.064 ns at the least (flat-timing-3: +0.004 ns). The ``func`` paths that sign-off missed at -0.414 ns now meet.
* ``make clock-report`` (clock-report-4): lane taps of ``clk`` at 1.836 to 1.860 ns at the slow corner (spread 0.024 ns, limit 0.15 ns); insertion 4.250 ns at most (limit 5.1 ns), mean 3.753 ns; skew over all 23,640 flop and SRAM clock pins 0.921 ns at the slow corner against 0.6 ns, met at the typical and fast corners. The top's registers arrive at 3.548 to 4.250 ns and the lanes' at 3.329 to 3.760 ns.
* ``make layout-check`` (layout-check-5): lane utilization 55.2%, top 57.2% (reported only), aspect 1.140, largest empty square 30 um, hold cells 4.89% of the lane's cell area (1,833 cells) and 5.38% of the top's (5,614 cells). Both levels pass.

``make signoff`` ran from 10:02 to 13:02 and failed (make stopped with Error 1 at its signoff target), because flat-timing and clock-report fail on the figures above. The two sign-off runs end OPEN, which make counts as passed.

The same five targets had also been run beside the top's DRC, into their own folders (``build/checks-p``, ``build/scan-p``, ``build/xcheck-p``), and gave these figures first.

CI (``.ci/run`` in a clean clone of commit 943e6bf, empty home, with top-signoff-8 running beside it) passed in 42 minutes 43 s. Its mutant runs took 886 s (top, 25 of 30) and 744 s (lane, 24 of 30).

Not run
-------

* A rebuild from a clean build folder in this record. Closure-2 rebuilt both levels from an empty folder with the same flow; this record adds the second round on top of that build. The make rules were changed so that the first round's results stay valid (its inputs differ only in code that its settings leave idle), and their dates were renewed by hand so that make did not redo them.
* A third ECO round for the remaining clock pin, the two flat paths and the flat skew, for want of time.
* The gate-level simulation and the whole sign-off runs with the bench of mutants-3: top-signoff-8 and lane-signoff-7 ran the bench before it (23 of 30 mutants at each level). The new bench passed its RTL runs and coverage at both levels (runs/mutants_3.rst) and in CI.
