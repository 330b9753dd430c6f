Closure-13: cycle budgets met in the fetch engine, the frame count's wrap, H-tree layers
========================================================================================

Three new bench runs showed the round, feature and iteration budgets missed at a read latency of 64 cycles, and a fourth showed a lost round at the frame count's wrap. This record gives the causes found in traces of those runs, the fetch engine changes that meet the budgets in every run of ``make sim``, the flow change that holds the H-tree's nets to Metal5 and TopMetal1, and the top's layout with both. The lane's RTL, flow and layout did not change: lane-eco-9 (``make final-lane`` from an empty folder, 33 minutes alone on the machine) rebuilt its ECO output ``6_1_fill.odb`` with the MD5 sum of lane-eco-5 (``8f91fe626699eee70c18e5e7252e90d7``).

The new runs
------------

* ``+test=instep``: 160 rows, ``epsilon`` 0, one hypothesis, a latency of exactly 64 cycles, and one 27 x 10 tile repeated over the frame, so that every cell holds the same corner and all 128 features do the same work.
* ``+test=moveup``: five frame pairs of a textured scene turned by 0.025 rad, scaled by 4% and moved by up to (1, 2) pixels, which puts 17 to 27 patches a round into the row pair above their start.
* ``+test=wrap`` (``make sim`` only): a bound probe preloads the frame count to 65,535, and the frame whose marker wraps it and the frame after must each get a round.

On the RTL of commit f432f61 (sim-9a):

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Longest feature
     - Longest iteration with its waits
   * - workload
     - 89,738
     - 2,970
     - 286
   * - instep
     - 90,576
     - 2,952
     - 291
   * - moveup
     - 91,269
     - 2,996
     - 306

The wrap run lost the round of the wrapping frame: ``ftrk_fetch_round`` armed the slot swap with ``frames != 16'hffff`` at each marker, which is false at the wrap. The flag is now set by the first marker after reset and held (commit ee7708c). The other counts that wrap were read for the same fault: ``overruns`` and ``rounds`` only count, and the frame number, the buffer indices taken from ``frames`` and RANSAC's frame field use the count modulo its width, so none of them gates an action on a compare.

Causes
------

The traces (``make trace`` and a scratch monitor of the lanes' row flags and the read grants) showed three causes, in this order.

#. A lane's window arrives at one row pair every 20 cycles, while the first iteration reads one every 16. A level command went out with the first write of its window, so the first iteration waited about 48 cycles in all, alone on the port. The level's end is set by the ninth pair's arrival either way, so the fix is to send the command when the rest of the window will arrive ahead of the warp, not earlier.
#. A switch that shared the port received its pairs every 22 to 34 cycles, not every 20. The pacing counter restarted at each grant, and grants fall on the port's 8-cycle slots, so a lane paced at 20 was granted every 24. Prefetch units took the slots in between. And the lane buffer of six entries (one and a half pairs) filled when two units came close together, which held ``m_axi_rready`` low for every lane.
#. Lanes whose features do equal work switch levels in the same cycles. At the round start three lanes' first commands went out within 16 cycles (720, 728 and 736 in the workload), and the third and fourth lanes' switches then shared what the first two left.

Attempts
--------

Each row is a build of the bench on a scratch copy of the fetch engine, all three runs at a latency of 64 cycles: round cycles, longest feature and longest iteration with its waits, from ``make sim``'s bench with the lane probe.

.. list-table::
   :header-rows: 1

   * - Change
     - workload
     - instep
     - moveup
   * - Window order: the first iteration's pairs, then those above, then those below (commit ee7708c)
     - 89,668 / 2,934 / 267
     - 90,190 / 2,919 / 258
     - 90,254 / 2,945 / 306
   * - Order, prefetches held while a switch's unit is due
     - 89,948 / 2,983 / 340
     - not run
     - not run
   * - Order, hold-off, two lanes' starts within 384 cycles
     - 89,587 / 2,915 / 306
     - 89,509 / 3,004 / 296
     - 90,205 / 3,124 / 388
   * - Order, pace credit of 8 cycles, 8 buffer entries, two lanes' starts within 384 cycles
     - 88,914 / 2,813 / 248
     - 89,055 / 2,817 / 248
     - 89,286 / 2,822 / 252
   * - The same with a credit of 16 and one lane's start within 384 cycles
     - 88,866 / 2,771 / 234
     - 88,831 / 2,755 / 232
     - 88,959 / 2,773 / 240
   * - And commands at three written pairs, or two for 20 cycles, on the two oldest switches
     - 89,508 / 2,766 / 181
     - 89,473 / 2,765 / 178
     - 89,561 / 2,765 / 185
   * - And the first nine units of a switch ahead of other switch units
     - 89,466 / 2,769 / 176
     - 89,470 / 2,765 / 175
     - 89,501 / 2,767 / 177
   * - And five returned units before a command
     - 90,823 / 2,817 / 158
     - 90,823 / 2,809 / 158
     - 90,930 / 2,811 / 158
   * - Starts 240 cycles apart, four returned units and a 16-cycle delay
     - 89,298 / 2,767 / 171
     - 89,195 / 2,760 / 160
     - 89,259 / 2,770 / 173
   * - The same with six outstanding units a lane (commit 699dd2b)
     - 89,288 / 2,764 / 159
     - 89,279 / 2,759 / 158
     - 89,293 / 2,765 / 159

The prefetch hold-off kept the next feature's level-2 window from arriving in time, and was dropped. Starts 384 cycles apart put one lane's first switch 187 to 197 cycles from another lane's second, since a level takes about 965 cycles from one switch to the next: 965 - 2 x 384 = 197. At 240 cycles apart the gaps between the switches of equal features are 240 and more (965 - 3 x 240 = 245). With four outstanding units a lane, a lane at the write rate (one unit every 20 cycles, each outstanding about 80) sometimes reached the limit, and its pairs came late.

Commit 699dd2b took the last row. A level-2 command waits for its whole window. At a switch, the command waits until four units have returned and three pairs have been written (or two for a set number of cycles) while the switch is one of the two oldest, else until the first iteration's nine pairs are written. The pacing counter counts down to -16. A switch's first nine units go ahead of other switch units. Each lane keeps up to six units outstanding and buffers eight entries. Feature starts are at least 240 cycles apart.

fetch-flow-1 (``make final-top`` at commit df62e4c in a clean clone, on lane-eco-9's views) placed that top with setup at -1.133 ns at the slow corner (placement parasitics, ideal clocks; top-place-12 had +0.020 ns), and was stopped in the clock tree stage::

    Startpoint: u_fetch.start_age[28]$_DFFE_PN1P_
    Endpoint: u_fetch.g_lane[3].u_control.feat_data[22]$_DFFE_PN0P_
    ...                                 -1.133   slack (VIOLATED)
    report_place: top func setup WNS -1.133 ns, TNS -95.515 ns

Each lane's start grant read the lower lanes' picks in the same cycle, so the path ran from the start ages through all four lanes' command selection. Commit b9ecb88 registers the turn to start, from the start ages and each lane's ``start_pending``, which comes from its registered state, and gives it to one lane at a time. The turn now comes a cycle later, and the moving-up run's longest iteration with its waits rose to 162 cycles at a hold of 16 cycles after the second pair. Holds of 18, 20 and 24 cycles gave 159, 166 and 162 cycles in that run, with the workload and in-step runs at 158. Commit b9ecb88 takes 18.

RTL results
-----------

sim-10 (``make sim`` at commit b9ecb88): all 13 runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Longest feature
     - Longest iteration with its waits
   * - workload
     - 89,342
     - 2,759
     - 158
   * - instep
     - 89,270
     - 2,758
     - 158
   * - moveup (worst of five rounds)
     - 89,378
     - 2,771
     - 159

trace-6 (``make trace``): the workload's features take 2,746 cycles at the median in both rounds and 2,762 at the longest, with switches of 143 to 183 cycles and no wait in a first iteration. The lanes' first commands go out 683, 925, 1,167 and 1,409 cycles after the round start. The ring run's four rounds of one feature take 2,678 to 2,732 cycles. The aligned run, built to bring the four lanes' level ends together, now reports them 716 cycles apart.

The iteration with its waits has one or two cycles of margin, and the holds above show that it is not monotonic in the fetch engine's settings: it depends on where the lanes' switches fall against each other and against prefetches. The round keeps 622 to 730 cycles and the longest feature 29 to 42. The instep run joined the sign-off bench (``designs/ftrk.json``). The moving-up run, 12.9 s for five rounds, stays in ``make sim``, since the sign-off command repeats every bench run for each mutant and each gate-level start. fn-top-1 (``signoff run --only lock,design,bench,coverage`` at commit df62e4c) passes with the instep run, and notes that the bench's runs take 55 s against the 40 s that keeps gatesim and mutants short.

H-tree layers
-------------

The top's global routing took every clock net from Metal2 up, and the H-tree's nets had only a wider rule on Metal5. This OpenROAD has no layer range for one net: a non-default rule sets width and spacing only, and a clock layer range of Metal5 to TopMetal1 held all 3,759 clock nets between buffers there, which overflowed before. ``flow/top/pre_global_route.tcl`` therefore wraps the flow's global route. After the full route it finds the H-tree's 15 nets by walking back from each lane's clock pin to the ``clk`` port, takes up them and the other nets that hold Metal5 or TopMetal1 guides in the H-tree's corridors (781 nets on the trial), routes the H-tree again with both layer ranges at Metal5 to TopMetal1, then restores the ranges and routes the others again. The region branches to the nine region taps are left to the router, as the requirements name the trunk and the branches to the lanes. The H-tree balance (``flow/top/htree.tcl``) estimates the H-tree's own nets with Metal5's and TopMetal1's figures: with the lower layers' figure the regions came out 0.11 to 0.30 ns after the lanes at global route, against the 0.10 ns target, since the higher layers made the lane taps about 0.81 ns earlier.

``make clock-report`` reads the layers of those nets on the final layout (``scripts/htree_layers.tcl``) and fails if a net has wire below Metal5 beyond a routing cell (7.2 um) of a pin, has no wires, or cannot be found. ``make clock-report-broken`` runs it on three broken copies (a trunk net moved to Metal3 and Metal2, the root's net without wires, a lane clock pin taken off its net), and each is rejected.

On release 1.1's RTL (branch ``htree-26``): without the hook, 13 of the 15 nets failed at global route (htree-grt-1). With it, the detailed route had 2,576 um of Metal5 and 3,679 um of TopMetal1, and 56 um below Metal5, all within a routing cell of a pin, with no router or antenna violation (htree-route-1). At global route the lane taps lay within 0.012 ns of each other, insertion was 3.477 ns at most, and the regions lay -0.009 to +0.089 ns from the lanes.

Mutants
-------

fn-top-2 (``signoff run --only lock,design,bench,coverage,mutants`` at commit ef68dd0, 1,151 s on 6 cores) caught 23 of 30 in the draw over all modules, against 25 on release 1.1's RTL. Survivors 13 (``u_lane2.u_merge.pick_upstream`` stuck at 1, lane 2's result merge always preferring upstream results) and 17 (a bit of ``u_lane1.u_bus.row_ready`` stuck at 1, so lane 1 may read window buffer 1's pair 2 before it is written) had been caught by the relay and lift runs on the old fetch engine's cycle counts. With the window order of commit ee7708c, the lift run's patch waits for pair 1, and pair 2 is written by then.

The rise run (commit 9f97106, a case made by ``model/gen_cases.py``) puts seven level-1 patches on row pair 2 at the start of their second iteration, with 60% of the read port's cycles left idle, so pair 2 is still being written. It catches 17: feature 124, lane 1's second feature, returns u 24285 and v 3962 against 24282 and 3907. It caught 17 at 50 to 70% idle and with seeds 1 to 5, and not at 30 or 40%, nor without idle cycles at latencies of 32, 64 and 100. mut-check (the same command at commit 9f97106, 1,478 s on 4 cores) catches 24 of 30 in the draw over all modules and 14 of 20 in control logic. A probe of ``make sim`` found no cycle in the relay, lift, workload or backpressure runs in which lane 2's own result and an upstream result wait together, and the relay run at every latency from 2 to 64 cycles, with random latencies and with stalls on the data channel (8 seeds each), did not catch 13. fn-lane-1 (the lane's function checks at commit a9bf9c5) passes, mutants included.

The top's layout
----------------

fetch-flow-2 (``make final-top`` at commit b9ecb88 in the clean clone ``/var/cache/stanchion-ftrk/clean-1``, on lane-eco-9's views, with the H-tree hook) ran synthesis to the last stage in 6,283 s. Placement met setup at +0.055 ns at the slow corner with ideal clocks (``make place-top``'s report), and global routing had no overflow. The ECO round's own extraction read::

    eco: before       slow  setup   -0.303 ns  hold   -0.036 ns
    eco: repaired, estimated slow  setup    0.166 ns  hold    0.257 ns
    eco: 4604 cells new, resized or moved, 9147 nets changed
    fix: input, extracted   slow  setup    0.130 ns  hold    0.259 ns
    fix: input, extracted   fast  setup    2.585 ns  hold    0.071 ns

The last stage inserted two clock buffers for ``cfg_clk`` pins 803 and 808 um from their driver and stopped with ``Error: eco_fix.tcl, 269 fix: the design has unrouted nets``. With the stage made to list them (commit ddcf2d0), fetch-flow-3 named ``htree_trunk_0_clock``. htree-check-1 (``scripts/htree_layers.tcl`` on the ECO round's database) fails that net: 44.6 um on Metal3, 33.1 um of it off the pins, while the other 14 H-tree nets pass. The ECO round routes the nets that it changes again in the usual layer ranges, and the hook does not run in its session.

top-signoff-22 (``signoff run --only logic,layout,timing -D variant=eco``, 674 s on 8 cores) judged the ECO round's database: SIGNOFF FAIL with 17 checks passed. Setup holds by +0.130 ns and hold by +0.071 ns over every corner and mode (``slack``, 39 of 39), and equivalence with the RTL, the electrical limits, the grid, power (173.4 mW) and IR drop pass. It fails on:

* ``routing``: ``htree_south_junction_clock`` (``htree_u_lane3_leaf/A`` on Metal1 does not reach ``htree_south_junction/X``) and ``htree_trunk_0_clock`` (``htree_trunk_1/A`` does not reach ``htree_trunk_0/X``) are open, with a Metal5 minimum-area violation at each break;
* ``parasitics``: the same two nets have partial parasitics at every corner;
* ``clocks``: 164.03 ps of slew at ``u_ring.status_seen`` and one more ``cfg_clk`` pin against 150 ps, the pins that the last stage would have mended.

Commit fe2792b leaves the hook out of the flow and restores release 1.1's H-tree balance, since the hook's nets cannot pass the ECO stages as they stand. fetch-flow-4 (the same clone at that commit, from synthesis at 04:56) routes the top without the hook. It had passed the clock tree and global routing and was in the antenna rounds of its detailed route when this record was written, and it has no result here.

ci-17 (``.ci/run`` in a clean clone at commit 7884597, beside fetch-flow-4) passed in 1,213 s: the physical stream's early checks of the placed lane and the synthesised top pass, the lane's function checks pass, and the top's end OPEN on its mutants, which the pending list carries.

Not run or not covered
----------------------

* The top at the head of ``main`` has no routed database and no whole sign-off run: DRC, LVS, gate-level simulation, the own checks (scan-check, xcheck, flat-timing, clock-report, layout-check) and the hand-off were not run on any top with the new fetch engine.

* Read latencies other than exactly 64 cycles are run only by the existing workload, backpressure and frames512 runs, which do not judge the budgets.
* The budgets hold in these runs, not for any content by proof. A feature whose patch moves up by more than four rows in the first iteration of a level still waits for the third pair above it.
