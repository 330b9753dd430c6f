Closure-5: lane signed off, top rebuilt with gates at their registers and a second ECO round
=============================================================================================

The lane's whole sign-off run now passes on the layout of closure-4. The top was rebuilt from synthesis on commit cd98a56 with five changes aimed at the misses of closure-4, and its routed layout took one ECO round (top-eco-6). Its whole sign-off run (top-signoff-10) passes DRC, LVS and setup, and fails on hold, one capacitance, port skew and clock slew, all but the capacitance from one clock gate left far from its tree. A second ECO round that buffered that gate (top-eco-7) fixed the clocks but overshot and missed hold on more endpoints, so it was taken out of the flow again, and top-eco-6 stays the final top.

Lane sign-off
-------------

``signoff run signoff/ftrk_lane.toml --record -j 5`` on commit e44f330 (lane-signoff-9), on the lane layout of closure-4 (lane-eco-4) and the lane testbench that mutants-4b-lane added::

    PASS  lock, design, size, structure, crossings, placement, antenna, equiv, routing, grid,
          lvs, rtl, macros, coverage, bench, parasitics, electrical, slack, corners, power, drc,
          constrained, clocks, exceptions, sdc, ir, gatesim, mutants, goals
    mutants   all: 76.7% by the design's own bench alone, which is what binds at a release
    figures: setup_slack_ns=0.166 hold_slack_ns=0.072764 die_area_um2=1.3508e+06 power_mw=17.021
    SIGNOFF PASS ftrk_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lane's mutant draw passes with its own testbench (26 of 30). The design's own bench alone catches 23 of 30, so ``signoff run --release`` would not pass on the lane yet.

Changes for the top rebuild
---------------------------

Each change answers a miss of closure-4 at its cause.

.. list-table::
   :header-rows: 1

   * - Miss (closure-4)
     - Cause
     - Change
   * - setup -0.133 ns, ``u_fetch.u_round.frames[1]`` to ``template_base`` (top-signoff-9)
     - the 16-bit ``frames != 0`` ahead of the slot swap was mapped as a chain of 2-input stages, and its flops sat in regions 0.35 ns apart
     - ``frames != 0`` is kept in a flop that is set with the count, which gives the same value in every cycle (``rtl/ftrk_fetch_round.sv``); sim-7 gave the same figures as sim-6 in all 8 runs
   * - clock gate ``u_harris.u_stage0_gate`` with 1.58 ns of output slew, flat skew 0.684 ns (clock-report-5)
     - the placer put each gate beside its enable logic, up to 922 um from the tree below it
     - before the tree, every clock gate more than 50 um from its registers' centre moves there (``flow/top/pre_cts.tcl``); 81 gates moved, up to 941 um
   * - empty square of 85 um at the west end (layout-check-6)
     - the pixel line SRAM, turned across both rows between the tensor SRAMs, closed off the corners beside it
     - the pixel line SRAM and one tensor SRAM now fill the north row from the west end, and the other tensor SRAM stands at the east end of the south row, so the south row's west end opens onto the logic strip (``flow/top/macros.tcl``, ``flow/top/pins.tcl``, specification, Floorplan)
   * - 38 unconstrained ``scan_out`` endpoints in flat ``func`` (flat-timing-5)
     - the ``func`` cut through the lanes' ``scan_out`` pins; sign-off ignored its ``-from`` form at the top (STA-1554, not a valid start point), so the paths were timed there anyway
     - the cut on the lanes' scan outputs is gone at both levels, and they are timed to the top's ``scan_out`` ports
   * - the first ECO round's sizing met the round path (+0.006 ns), which its 4,491 hold buffers then took to -0.133 ns
     - 0.1 ns of sizing margin left no room for the hold buffers' wires
     - 0.2 ns of margin for the sizing and the buffering of slow drivers (``flow/top/eco.mk``)

``make final-top`` then ran from synthesis to GDS in 2 hours 41 minutes on 8 threads (19:58 to 22:39), beside lane-signoff-9 and the bench runs: synthesis 2 minutes, placement 9, tree 6, global route 10, detailed route 53, fill and report 9, ECO 59, report and GDS 12.

* Placement (top-place-7): setup +0.061 ns on the estimates after repair.
* Tree: 81 clock gates moved, the nine regions met the lanes' mean within 0.08 ns on the estimates after four rounds of the H-tree script, and setup read -0.192 ns after the tree's repair.
* Global route: no overflow (Metal2 60.9% used). Its setup repair stopped at -0.449 ns on the enable of a moved clock gate, ``u_fetch.g_lane[1].u_write.g_entry[4].u_gate``, 58 endpoints in all.
* Detailed route: no violation.

First ECO round (top-eco-6)::

    eco: before       slow  setup   -1.338 ns  hold   -0.159 ns
    eco_regions: 5 of 9 region taps lost one delay buffer       (regions 3.410 to 3.626 ns, lanes 3.446 ns)
    eco: sized, extracted slow  setup    0.153 ns  hold   -0.159 ns
    eco: 9 setup endpoints under 0.2 ns, 0 drivers on them over 0.35 ns
    eco: hold, extracted slow  setup    0.025 ns  hold    0.201 ns     (4,362 hold buffers)
    eco: repaired, estimated slow  setup    0.103 ns  hold    0.014 ns
    eco: repaired, estimated fast  setup    2.271 ns  hold   -0.218 ns
    eco: 4510 cells new, resized or moved, 8989 nets changed
    detailed route: no violation

Whole sign-off of the first round
---------------------------------

``signoff run signoff/ftrk.toml --record -j 10`` on commit a555ba7 (top-signoff-10), on top-eco-6::

    PASS  lock, design, size, structure, equiv, placement, antenna, bench (12 runs), grid,
          coverage, parasitics, corners, crossings, exceptions, constrained, sdc, routing,
          gatesim, power, macros, ir, rtl, lvs
    PASS  setup at every corner and mode, +0.105 ns at the slow corner in func
    FAIL  hold/func/slow_1p08V_125C: -0.14673 ns, u_harris.direct_carry9[24]$_DFF_P_/Q to
          u_harris.direct10[25]$_DFF_P_/D; 3 of 26817 endpoints miss (-0.093 ns at the fast corner)
    FAIL  electrical  capacitance: u_harris.direct_carry9[22]$_DFF_P_/Q 307.1 fF (at most 300)
    FAIL  clocks  port_skew/func/slow/clk: 0.570 ns (at most 0.5), u_harris.square_carry10[21]
          slew/func/typ: 215.79 ps (at most 150), u_harris.row0[1]$_DFF_P_/CLK; 4 of 13077 pins
    OPEN  mutants  25 of 30 (the lift and relay runs catch 13 and 17)
    PASS  drc (5,804 s), levels (the lane's run passes), goals except feature cycles
    figures: setup_slack_ns=0.10499 hold_slack_ns=-0.14675 power_mw=171.55 die_area_um2=9.317e+06
    SIGNOFF FAIL ftrk (not signed off): 25 passed; failed: clocks, electrical; open: mutants, slack, goals

The setup miss of closure-4 is gone. The hold misses, the port skew and the flat skew below have one cause. The registers of Harris's stage 10 (``u_harris.g_stage_gate[10]``) had their centre inside lane 0, since they lie partly in the west arm and partly in the south arm. The gate was moved there, built its tree from there, and was then legalized to (1,174, 1,055) um, 780 um from the root of its own tree. Its ``sg13g2_slgcp_1`` drove that wire with 1.38 ns of slew and 1.09 ns of delay, so the stage's registers were clocked at up to 4.30 ns, 1.0 ns after their region's mean::

     1  219.1838    1.3775    1.0890    2.9839 ^ u_harris.g_stage_gate[10].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2  112.7675    0.1104    0.5358    3.5197 ^ clkbuf_0_u_harris.g_stage_gate[10].u_gate.gclk/X (sg13g2_buf_16)
                    0.2309    0.0982    4.5112 ^ u_harris.direct10[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The first ECO round had repaired hold with 0.201 ns to spare on the extracted wires. Its setup repair on the estimates and the detailed route that followed took the four paths from stage 9 to stage 10 below zero. The other moved gates drive their trees from within 30 to 440 um.

Own checks on top-eco-6
-----------------------

With the top's parasitics from ``signoff run signoff/ftrk.toml --only parasitics --out build/signoff/checks-ftrk`` and the lane's from lane-signoff-9, ``make own-checks`` on commit a555ba7:

.. list-table::
   :header-rows: 1

   * - Check
     - closure-4
     - top-eco-6
   * - flat setup
     - ``func`` -0.133 ns (flat-timing-5)
     - met at every corner and mode, +0.105 ns at the least (flat-timing-6)
   * - flat hold
     - +0.062 ns
     - -0.147 ns at the slow corner, the four paths above (flat-timing-6)
   * - flat ``func``, unconstrained endpoints
     - 38, the top's ``scan_out`` ports
     - 20, the first scan flop of each lane chain (``SCD``), see below
   * - flat clock skew, slow corner
     - 0.684 ns (clock-report-5)
     - 1.206 ns (clock-report-7), 0.503 ns without stage 10's registers
   * - insertion, slow corner
     - 4.176 ns at most, mean 3.708 ns
     - 4.296 ns at most, mean 3.301 ns
   * - lane tap spread
     - 0.044 ns
     - 0.026 ns
   * - largest empty square between the lanes
     - 85 um (layout-check-6)
     - 50 um against 40 um, at the south end of the south arm beside the score line SRAM (layout-check-7)
   * - hold cells, share of cell area
     - top 5.51%
     - top 4.88%
   * - scan shift (scan-check-7), four-state reset (xcheck-7)
     - pass
     - pass

In clock-report-7 every region's maximum lies at 3.605 ns or below except the south inner region's (4.296 ns, stage 10), and the regions' means lie at 3.244 to 3.461 ns against the lanes' 3.261 to 3.288 ns. Without the moved gate's registers the skew would be 0.503 ns.

The 20 unconstrained endpoints in flat ``func`` are the ``SCD`` pins of the first flop of each lane chain. The ``func`` cut runs through the lanes' ``scan_in`` pins where the lanes are flat, so nothing times these pins there. In the flat netlist the path from the top's ``scan_in`` port to them is whole, so the cut is needed only where a lane is a timing view. The fix (no cut where the lanes are flat) changes the SDC, a synthesis input, and waits for the next rebuild.

Second ECO round, tried and taken out (top-eco-7)
-------------------------------------------------

A second round (flow variant ``eco2``, commit 78b4d2c) read the first round's routed top. Before its repairs, a script put an ``sg13g2_buf_16`` beside every clock gate whose output reached its load with more than 0.8 ns of slew, so that the buffer would drive the long wire. Only ``u_harris.g_stage_gate[10]`` qualified. The round then repaired the electrical limits and hold on the extracted wires with 0.1 ns of hold margin, sized for setup on the same wires with 0.1 ns of margin, and repaired nothing on the estimates. It ran in 52 minutes, and its detailed route ended without violations after one antenna round::

    eco: before       slow  setup    0.105 ns  hold   -0.147 ns
    eco: 10 clock drivers over the bound
    eco_gates: u_harris.g_stage_gate\[10\].u_gate.u_cell drives its load with 1.384 ns of slew, now through eco_gate_buf44113
    eco: sized, extracted slow  setup    0.105 ns  hold    0.045 ns
    eco: hold, extracted slow  setup    0.105 ns  hold    0.223 ns
    eco: hold, extracted fast  setup    2.629 ns  hold    0.100 ns
    eco: 25 cells new, resized or moved, 58 nets changed

``signoff run signoff/ftrk.toml --only`` every check but drc, coverage and mutants, ``--out build/signoff/top-eco7 -j 8`` (top-signoff-11)::

    PASS  clocks      16 of 16 (port skew and clock slew now met)
    FAIL  slack       hold/func/slow_1p08V_125C: -0.19427 ns, u_harris.direct10[27]$_DFF_P_/Q to
                      u_harris.trace9[14]$_DFF_P_/SCD; 17 of 26817 endpoints miss (-0.054 ns at the fast corner)
                      setup +0.040 ns at the slow corner
    FAIL  electrical  capacitance: u_harris.direct_carry9[22]$_DFF_P_/Q 318 fF (at most 300)
                      fanout: clkbuf_3_5_0_u_harris.g_stage_gate[9].u_gate.gclk/X 9 (at most 8)

The buffer moved stage 10's registers from 4.30 ns to 2.76 ns, 0.55 ns ahead of the mean, while stage 9, behind a gate with 0.63 ns of output slew, stays at 3.60 ns. The scan path from stage 10 into stage 9 then misses hold::

     1   18.3734    0.1317    0.1979    1.9237 ^ u_harris.g_stage_gate[10].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1  215.0037    0.0999    0.1690    2.0927 ^ eco_gate_buf44113/X (sg13g2_buf_16)
                    0.0459    0.0095    2.7649 ^ u_harris.direct10[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1  100.1498    0.6347    0.5832    2.7804 ^ u_harris.g_stage_gate[9].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0417    0.0074    3.6023 ^ u_harris.trace9[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                       -0.1943   slack (VIOLATED)

The round's own timing read hold met at +0.223 ns, because the nets that the buffer made carry no parasitics until they are routed, so it never saw the new arrival. The clock drivers that it split by slew also gave one tree buffer a ninth load. An ECO that moves a clock by a nanosecond needs the tree rerouted and extracted before hold is repaired, which is a third round. With hold worse on more endpoints and no DRC run, top-eco-7 is not better than top-eco-6, and commit dbf87e6 takes the round out of the flow, so that ``make final-top`` builds top-eco-6 again.

Hand-off views
--------------

``make handoff HANDOFF_ONLY=1`` built every view of lane-eco-4 and top-eco-6 and read each back, first on commit a555ba7 (handoff-2) and again on commit dbf87e6 (handoff-3), whose mean clock arrivals the integration notes now quote: ``clk`` at 3.320, 2.120 and 1.457 ns and ``cfg_clk`` at 1.949, 1.273 and 0.879 ns at the slow, typical and fast corners. Its timing of the top in ``func`` at the fast corner read hold at -0.093 ns, as sign-off did.

CI
--

A clean clone of commit 80a9ed6, with its build folder linked to an empty folder and an empty home, ran ``.ci/run``. It passed in 1,127 s (ci-8): the lane and top function checks pass or stand open on the listed mutants, and the lane's flow through global placement and the early checks of both levels pass. The commits after it change records and documents only.

Gate placement for the next rebuild
-----------------------------------

A gate moved to its registers' centre before the tree serves well where that centre lies in rows, and badly where it lies inside a lane or an SRAM, since legalization then takes the gate away from the tree that was built at that point. Stage 9's gate also drives its tree from 430 um away. The next rebuild should move each gate to the register nearest the centre, or after the tree next to the root buffer of its own tree, and balance the gated trees after that move.

Not run
-------

* DRC, coverage and mutants were not run on top-eco-7, and its own checks were not recorded.
* The lane was not rebuilt, so the ECO's fast-corner scaling and the lane's scan-in cut are as in closure-4.
* ``make signoff`` was not run as one command from an empty build folder. Its steps ran in turn on the surviving build folder.
* Gate-level simulation ran inside top-signoff-10 on top-eco-6; the scan shift and four-state runs are scan-check-7 and xcheck-7.
* The fetch order that fetches the first iteration's nine row pairs first (bench-8, 2,934 cycles) is on branch rtl-8 and is not in this layout.
