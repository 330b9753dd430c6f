Closure-4: outline at 52%, regional clock taps, reset budgets and the pipelined fetch arbitration
================================================================================================

Both levels were rebuilt from synthesis on this machine's surviving build folder, with every change below folded into one pass: the lane at the outline stated at RTL freeze, the top around it with regional taps on its clock, the resets and the lane's scan inputs budgeted from the first top's measured arrivals, and the fetch engine's pipelined arbitration. The top ran one ECO round on the routed database in place of two. The top's whole sign-off run and the own checks on the new top were not finished in this session (see Not run).

Locked limits
-------------

The locked limits changed the planned size to 29,000 cells for the lane and 62,000 for the top, and added a goal on ``die_area_um2`` at each level: 1,324,000 to 1,378,000 um² for the lane and 9,131,000 to 9,504,000 um² for the top. The copies in ``signoff/`` now match the lock (lane-signoff-8 passes ``lock``). The top's 61,758 logic cells (top-signoff-9) lie under the 93,000 that the check allows, so the ``ftrk:size`` row left ``signoff/pending``.

Outline and the layout check
----------------------------

The first routed lane (lane-signoff-7) held 543,800 um² of cells in 984,800 um² of rows, 55.2%. The check asked only for at least 52%, so it passed. It now holds the final lane within one point of 52% (``scripts/check_floorplan.tcl``). Run on that layout, it fails as it should::

    check_floorplan: lane cell area 543801 um2 over 984767 um2 of rows, utilization 55.2%
    check_floorplan: FAIL utilization 55.2% outside 51.0% to 53.0%
    check_floorplan: a die of 1164.38 x 1160.70 um (now 1137.60 x 1134.00 um, aspect 0.997) gives exactly 52%
    check_floorplan: lane FAILED with 1 faults

On the site and row grid the outline stated at RTL freeze (1,164.22 x 1,160.54 um) becomes a lane of 1,164.00 x 1,160.46 um, with the same margins around a core of 2,405 sites by 305 rows. The top keeps its arms (a vertical arm of 534.72 um, one site wider, and a horizontal arm of 903.42 um) around the larger lanes, a die of 2,862.72 x 3,254.58 um. The derivations are in ``flow/lane/config.mk`` and ``flow/top/config.mk``, and the top's power sources were generated again from the new die. The rebuilt lane (lane-eco-4) passes::

    check_floorplan: lane cell area 542830 um2 over 1045051 um2 of rows, utilization 51.9%
    check_floorplan: a die of 1163.50 x 1159.96 um (now 1164.00 x 1160.46 um, aspect 0.997) gives exactly 52%
    check_floorplan: lane passed

Resets and the lane's scan inputs
---------------------------------

Flat-timing-4 had missed setup by 0.392 ns in ``shift`` on the ``cfg_rst_n`` path into lane 0's ring registers. A run of the flat sessions on top-signoff-8's netlists and parasitics, with the same SDC, reported the path in ``func`` at the fast corner::

     9    0.091    0.242    0.322    2.062 ^ place32539/X (sg13g2_buf_1)
     1    0.004    0.020    0.173    2.235 ^ u_lane0/hold9543/X (sg13g2_dlygate4sd2_1)
     ...                                        (eight sg13g2_dlygate4sd2_1 in the lane)
                   0.084    0.001    3.190 ^ u_lane0/u_ring.u_update_ack_sync.stage1$_DFF_PN0_/RESET_B
                            0.959    0.959   clock network delay (propagated)
                                     2.277   slack (MET)

The released ring reset reached the lane's pin 1.10 ns after the lane's ring registers were clocked at the fast corner, and 3.3 ns after at the slow one, against the lane's budget of 1.0 ns before. The lane had therefore put eight hold delay cells (about 1.0 ns at the fast corner) on a path whose top half already held it, and in ``shift`` those cells and the top's reset buffers took the path past its 8.5 ns bound. The core scan inputs were alike: ``scan_in[1]`` reached lane 0's pin 0.10 ns after the lane's mean arrival, against a budget of 0.5 ns before, behind three hold cells in the lane and a top ``sg13g2_buf_2`` driving 412 fF.

The fixes:

* The lane budgets the released ring reset from 0.5 ns after its ring mean (0.6 ns below the measured 1.10 ns) and its core scan inputs from the mean, in ``flow/lane/ftrk_lane.sdc`` and ``signoff/ftrk_lane.toml``. The top adds any hold delay that a faster top needs, since it sees both halves of the path.
* Each reset has a bound derived from what it must clear (specification, Resets): 8.5 ns in ``func``, where it reaches only synchronizers, and 20 ns in ``shift``, where it reaches every flop of its domain and the tester changes it only with the clocks held, half a shift period before the next edge.
* The ``func`` cut on the lanes' scan pins is written ``-through`` the pins where the lanes are linked flat and ``-to`` and ``-from`` them where the lanes are macros, so that it holds in the flat run too. Its reason (``scan_en`` at 0) and its proof (the functional equivalence with ``scan_en`` at 0) are unchanged.
* Every net into a lane whose pins span more than 400 um is driven by at least an ``sg13g2_buf_8`` after placement (``flow/common/repair_place.tcl``): 22 drivers were sized up in top-place-6.

The top's reset distribution is still the buffer tree that placement repair builds for the fanout limit, chains of ``sg13g2_buf_1`` up to eleven deep, which meets recovery in ``func`` with 1.4 ns to spare at placement (top-place-6). A distribution sized for distance was not built.

Regional clock taps
-------------------

The top's registers had hung on one tree built from the ``clk`` port's corner and moved onto a branch at the root. They spread over 0.70 ns across the 2.8 x 3.2 mm cross (clock-report-4), which no balance of the lane taps could bring under the 0.6 ns flat skew limit. The top's sinks are now cut into nine regions (``flow/top/pre_cts.tcl``), each with a tap buffer at its centroid, and the H-tree script drives each tap along its own branch and balances the regions' means against the lanes' (``flow/top/htree.tcl``). Three trials on the first top's placement (top-place-5, four threads, in scratch folders) decided the form, read with the platform's clock wire figure at the slow corner after the tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder
     - Top registers, earliest to latest
     - Finding
   * - cts-trial-1
     - one root list: the nine taps, every gated net and ``cfg_clk``
     - 3.44 to 5.10 ns
     - each gate's tree is built apart and unbalanced, so gated registers arrive 0.4 to 0.7 ns after the free ones of their region
   * - cts-trial-2
     - no root list, and each region's gates fed from its tap
     - 3.85 to 4.55 ns
     - the gates arrive early, and 425 gate balance buffers bring them back
   * - cts-trial-3
     - no root list
     - 4.04 to 4.48 ns
     - the tree builder balances each region's gated branches, and 35 gate balance buffers take the rest
   * - clock-report-4 (first top)
     - one tree over the cross
     - 3.55 to 4.25 ns
     - (extracted, routed)

The form of cts-trial-3 went into the flow. The H-tree script first balanced with Metal5's wire figure for every clock net. Read again on the lower layers' figure, where the regions' trees run, its balanced regions were 0.45 ns apart, so it now balances on the platform's figure. The gated branches are balanced within their region before the regions are (``flow/common/gate_balance.tcl``, which the lane's flow now runs too). The ECO measures each region again on the extracted wires and moves its tap's delay (``flow/top/eco_regions.tcl``).

Overloaded clock drivers are now split by distance from the driver, in the flow and in the ECO. The driver keeps its nearest loads and a copy at their centre takes the farthest. The coordinate split had left ``u_harris.pixel0[2]``, 900 um from its driver, on the driver's own wire at 173.9 ps (top-signoff-8).

Lane views
----------

The lane's views for the top had read the flow's final parasitics, which are the typical corner's, at every corner: a slow view on them read setup constraints up to 0.14 ns short (handoff-1). Each view now reads the routed lane's parasitics at its own corner, as the sign-off command extracts them into ``build/signoff/views-ftrk_lane``, in a session of its own. On them the lane's clock-tree path in the slow view spreads from 1.554 to 1.849 ns, 0.295 ns against the 0.30 ns lane budget (0.40 ns before), so the ``lane_skew`` row left ``signoff/pending``.

Lane rebuild and sign-off
-------------------------

``make final-lane`` (8 threads, the ECO on 4) rebuilt the lane from synthesis in 73 minutes (lane-eco-4). Its ECO read setup +0.209 ns and hold +0.037 ns at the fast corner on the extracted wires before its edits, found no clock pin over its slew bound, and routed again clean. Lane-signoff-8 (``signoff run signoff/ftrk_lane.toml --record -j 5``, beside the top's flow, on the bench of commit 63d9884) passed 28 checks, DRC, LVS and IR drop among them, and left mutants open with the earlier bench (1 of 2 draws)::

    figures: bench_track_cycles=89738 bench_feature_cycles=2970 die_area_um2=1.3508e+06
             cell_area_um2=5.4283e+05 power_mw=17.021 setup_slack_ns=0.166 hold_slack_ns=0.072764
    SIGNOFF OPEN ftrk_lane (not signed off): 28 passed; open: mutants

The die-area goal passes at 1,350,775 um². The lane's mutants pass with the lane testbench that came later (mutants-4b-lane, runs/mutants_4.rst).

Fetch engine
------------

The RTL changed for the feature-cycle goal, which failed, and for the top's setup margin of +0.013 ns after two ECO rounds. The lane asks are registered one cycle before the read arbiter, which cuts the 38-stage path from ``u_fetch.g_lane[*].u_control.oldest`` to ``u_fetch.u_request.ar_index``. Level switches are granted oldest first, and a lane's first level-2 command in a round waits for its whole window. The bench gives ``feature_cycles`` 2,970 against 3,250 before and ``track_cycles`` 89,738 (bench-4, and sim-6 on the merged commit 7ad8897, where all 8 runs of ``make sim`` pass). The limit of 2,800 needs a lane change: a level switch fetches the next window only when the level's result arrives, and both of a lane's window buffers are in use by then (design review C3, D1 and D2).

Top rebuild
-----------

``make place-top`` (top-place-6, 8 threads) synthesised the top with the pipelined fetch engine: 48,597 logic cells, 13,072 flops and 89 clock gates (``build/top/synth_cells.rpt``). After placement 22 drivers of long nets into the lanes were sized up, and setup repair left +0.007 ns on the placement's estimates. ``make final-top`` then ran the tree, routing, the ECO and the GDS in 174 minutes (8 threads, beside lane-signoff-8 and the bench runs):

* Tree: 34 gate balance buffers, nine regions from 43 to 3,234 sinks, and the lane taps delayed by four buffers before the regions met the lanes' mean within 0.08 ns on the estimates. After the tree's repair, setup read -0.104 ns on 6 endpoints (``u_ransac.rounds[15]``) and 322 hold buffers went in.
* Global routing: no overflow on any layer (Metal2 60.7% used). Detailed routing: no violation after two antenna repair rounds, in 57 minutes.
* ECO (top-eco-5, one round)::

    eco: before       slow  setup   -0.424 ns  hold   -0.204 ns
    eco: before       fast  setup    2.523 ns  hold   -0.101 ns
    eco: 6 clock drivers over the bound                       (all on cfg_clk)
    eco_regions: 7 of 9 region taps lost one delay buffer     (regions 3.846 to 4.085 ns, lanes 3.879 ns)
    eco: sized, extracted slow  setup    0.006 ns
    eco: 4 setup endpoints under 0.1 ns, 2 drivers on them over 0.35 ns
    eco: buffered, extracted slow  setup   -0.250 ns          (new nets carry no parasitics yet)
    repair_timing -hold (extracted, 0.15 ns): 4,878 endpoints, 4,491 hold buffers
    eco: repaired, estimated slow  setup    0.199 ns  hold    0.067 ns
    eco: 4620 cells new, resized or moved, 9221 nets changed
    detailed route: no violation, one antenna round

Top-signoff-9 (``signoff run signoff/ftrk.toml --only ... -j 9``, every check but drc and the function checks that mutants-6-top ran) on top-eco-5:

::

    PASS  lock, design, placement, size (61,758 logic cells), antenna, structure, bench, grid,
          crossings, equiv, parasitics, electrical, corners, macros, exceptions, constrained, sdc,
          gatesim, routing, power (173.45 mW), rtl, ir (0.23%), lvs (23 checks; lvs after 2,329 s)
    FAIL  slack     setup/func/slow_1p08V_125C: -0.13313 ns, u_fetch.u_round.frames[1]$_DFFE_PN0P_/Q
                    to u_fetch.u_round.template_base[3]$_DFFE_PN0P_/D; 5 of 27116 endpoints miss,
                    by 0.5578 ns in all
    FAIL  clocks    16 of 17: every clock pin meets its slew limit, and the pending row ftrk:clocks
                    covers nothing, so it was removed
    OPEN  levels    the lane's run (lane-signoff-8) is OPEN on mutants
    OPEN  goals     feature cycles 2,970 against 2,800; die area 9,317,000 um2 passes
    SIGNOFF FAIL ftrk (not signed off): 23 passed; not run: coverage, mutants (mutants-6-top ran
          them: 23 of 30), drc, and the checks of a whole run

The ``ftrk:slack`` row now stands in ``signoff/pending`` with this figure.

The setup miss is in the fetch engine's round logic: ``u_fetch.u_round.frames[1]`` drives a ``nor2_1`` with 56 fF and 0.73 ns of slew into a ripple of 2-input stages that ends at ``template_base`` and ``window_base``. The sizing on the extracted wires met it (+0.006 ns), and the setup repair on the estimates, which read +0.199 ns after the hold buffers, did not see it come back once the round's 4,491 hold buffers were routed. Hold was met with 0.137 ns to spare at the slow corner and 0.062 ns at the fast corner in the flat run. The clock slew that had failed sign-off (one pin at 173.9 ps) now passes on every clock pin, so the ``ftrk:clocks`` row left ``signoff/pending``.

Own checks on the rebuilt layouts, with the top's parasitics extracted by ``signoff run signoff/ftrk.toml --only parasitics --out build/signoff/checks-ftrk`` and the lane's from lane-signoff-8:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (closure-3)
     - After
   * - flat timing, ``shift``
     - -0.392 ns, 32 endpoints (flat-timing-4)
     - met at every corner, setup +6.817 ns and hold +0.062 ns at the least (flat-timing-5)
   * - flat timing, ``func``
     - -0.017 ns, 1 endpoint
     - -0.133 ns, 5 endpoints (the fetch round paths above); 38 endpoints unconstrained, see below
   * - flat hold, every mode and corner
     - +0.064 ns
     - +0.062 ns (fast corner)
   * - flat clock skew, slow corner
     - 0.921 ns (clock-report-4)
     - 0.684 ns (clock-report-5), met at the typical and fast corners
   * - insertion, slow corner
     - 4.250 ns at most
     - 4.176 ns at most, mean 3.708 ns
   * - lane tap spread
     - 0.024 ns
     - 0.044 ns
   * - lane utilization
     - 55.2%
     - 51.9% (layout-check-6)
   * - largest empty square between the lanes
     - 30 um
     - 85 um against 40 um, at the west end of the west arm (layout-check-6)
   * - hold cells, share of cell area
     - lane 4.89%, top 5.38%
     - lane 4.66%, top 5.51%
   * - scan shift (scan-check-6), four-state reset (xcheck-6)
     - pass
     - pass

The tap report of the slow corner in ``func`` gives, per region (clock-report-5)::

    Region          Sinks   Min (ns)  Mean (ns)   Max (ns)
    centre           3234      3.639      3.800      4.130
    east_inner       1451      3.492      3.635      3.778
    east_outer       1438      3.512      3.664      3.826
    north_inner      1638      3.513      3.697      3.813
    north_outer       907      3.668      3.750      3.835
    south_inner      1416      3.538      3.693      3.829
    south_outer       394      3.634      3.700      3.790
    west_inner       1318      3.539      3.704      3.968
    west_outer        544      3.706      3.808      4.176
    lanes (each)     2838      3.495      3.666 to 3.709  3.833

Every region's mean lies within 0.10 ns of the lanes' means except the centre and the west outer region, 0.09 to 0.14 ns late. The skew that remains comes from a few late sinks in the west arm and the centre, behind the clock gate ``u_harris.u_stage0_gate``, whose output reaches the root of its tree with 1.58 ns of slew. The tree builder also put chains of up to fourteen ``sg13g2_buf_16`` delay buffers between some region taps and their register trees to balance them against the SRAM pins on the tap's own net, which adds insertion and power. Both are for the next tree.

The 38 unconstrained endpoints of the flat ``func`` run are the top's ``scan_out`` ports behind the lanes. The ``func`` cut is now written through the lanes' ``scan_out`` pins in the flat netlist, which leaves those ports no timed path, and the flat check counts an unconstrained endpoint as a fault. The cut through the lanes' ``scan_in`` pins is what the flat run needed. The ``scan_out`` side should keep its ``-from`` form, which the flat netlist ignores and which leaves those paths timed (they met in flat-timing-4). This was not changed after the run, since the SDC is an input of the top's synthesis and the recorded layout was built with it.

CI
--

``.ci/run`` in a clean clone with an empty home passed at commit 7ad8897 in 29 minutes beside the top's ECO (ci-6), and at commit 7bb94c8, the last one with a change that CI tests, in 20 minutes 22 seconds with nothing else running (ci-7). The later commits change records and the README only.

Not run
-------

* The top's DRC (``drc``), the top's whole sign-off run and its record in ``runs/signoff.csv``: the new top ran every other check (top-signoff-9), and its DRC takes over two hours.
* A second ECO round for the -0.133 ns setup miss, a fix of the 85 um channel, and the flat ``func`` cut on the lanes' ``scan_out`` pins.
* ``make signoff`` as one command from a clean build folder. Its new form runs the steps side by side and logs their times, but it ran here as separate steps on the surviving build folder: lane flow 73 minutes, top flow 175 minutes (partly beside the lane), lane sign-off 45 minutes at 5 cores beside the top's flow, top sign-off without DRC about 30 minutes, own checks about 25 minutes.
* ``make handoff`` on the rebuilt layouts.
* ``flow/common/eco.tcl`` still scales the fast corner's capacitance from the slow corner's (0.786 of the typical, not 0.88, handoff-1), since a change to it reruns the lane's ECO; its hold repair is pessimistic for it.
* The lane's sign-off ran with the bench before the lane testbench, so its mutant draw is open there; mutants-4b-lane passes the lane's draws with that testbench.
