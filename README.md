# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. The head's RTL (commit 1dbbb35) changes only the fetch engine against commit 9290e82: a level command that names a template buffer whose last template no command used, because its feature ended first, waits for the last write of its template, so that no level starts on the template of a feature that has ended (Closure-20 run record). The `orphan` run, in which template reads meet SLVERR by chance and end features before their last level, fails on 9290e82 with a level started on an old template and passes on the head (orphan-1). Run flow-21 built both levels of commit 1dbbb35 from an empty build folder. Its lane, lane-eco-15, passes its whole sign-off (lane-signoff-25, SIGNOFF PASS, 29 checks) with the figures of lane-eco-14. The top of 1dbbb35 had not finished its flow when the work stopped (it was stopped in the detailed route of its ECO round, after a first detailed route with no violation and no antenna net, because neither that round nor the last stage after it could end in the session's time), so it has no sign-off, own check or hand-off view. The last finished top layout is top-fix-10 of commit 489c51b (with lane-eco-12), and the top's sign-off, own-check and hand-off figures in the table below are of it and of the RTL of 489c51b. Its fetch engine, that of commits 19ddfba to 638e61b, is not the head's and misses the cycle budgets under the conditions of the specification's Cycle budgets section: features of 3,013 to 3,016 cycles after a feature that left its window at level 2 or 1 (160 rows, `start_delay` 1024, a constant latency of 64 cycles, the second frame of each pair moved by up to 5 pixels, turned by up to 0.06 rad and scaled by up to 8%), and features of up to 2,822 cycles and rounds of up to 90,044 cycles at a latency drawn from 1 to 64 cycles for each burst (a textured corner in each of the 128 cells, the second frame shifted by up to 1.5 pixels in x and 1 in y, 64 hypotheses). The orphan run was not run on it. `make sim` on the head passes 29 of its 32 runs (sim-22 and orphan-1): `early53` misses the feature budget with 2,805 cycles, `switch17` the round budget with 90,439 and `chain128` at a drawn latency the iteration budget with 208 cycles, 50 of them waiting for rows, because level switches of three lanes can meet (see Open items). Release 1.1 (below) stays the last clean `make signoff` (make-signoff-8 at commit 00ca97f).

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

Cycle figures marked "head" come from the RTL of commit 1dbbb35 (sim-22 and orphan-1), whose cycle counts in `make sim` are those of commit 9290e82 (sim-21, trace-13). Lane layout figures that name lane-eco-15 come from flow-21 (commit 1dbbb35, `make final-lane abstract-lane` from an empty build folder) and lane-signoff-25. Other layout figures marked "head" come from the last finished top layout, diode-flow-1 (commit 489c51b: lane-eco-12 and top-fix-10), whose fetch engine is not the head's, and the runs named on it: lane-signoff-21 and top-signoff-26 (every group of the sign-off command but DRC), top-drc-1 (DRC), antenna-top-1 and antenna-lane-1 (`make antenna-check`, `make antenna-check-lane`), tm2-space-1 (`make tm2-space-check`) and own-checks-18 (`make scan-check xcheck flat-timing clock-report layout-check` on the parasitics of `make check-parasitics`). The others come from make-signoff-8 at commit 00ca97f (release 1.1): the lane lane-eco-5 and the top top-fix-6. The picture above is top-fix-10, drawn by `make pictures-final` (pictures-18).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | head: **PASS**, 29 checks, on lane-eco-15 of commit 1dbbb35 (with its figures recorded by the same run); release 1.1: **PASS**, 28 checks. Mutants: the lane passes with the lane testbench, 23 of 30 by the design's own bench, which binds at a release | lane-signoff-25; lane-signoff-13 |
| Lane setup and hold, routed, every corner and mode | met | head (lane-eco-15): setup +0.176 ns (slow), hold +0.068 ns (fast) | lane-signoff-25 |
| Lane die area (goal) | 1,324,000 to 1,378,000 um2 | 1,350,775 um2 (1,164.00 x 1,160.46 um) | lane-signoff-13 |
| Top sign-off | SIGNOFF PASS | head (top-fix-10): **OPEN**, every group run on the same layout in two runs: 28 pass in top-signoff-26 and DRC in top-drc-1, mutants **open** (24 of 30). Release 1.1: **OPEN**, 27 checks pass, DRC and LVS among them | top-signoff-26, top-drc-1; top-signoff-18 |
| Top setup, routed, every corner and mode | met | head (top-fix-10): +0.071 ns (slow corner), the slack check passing in every mode and corner; release 1.1: +0.171 ns | top-signoff-26; top-signoff-18 |
| Top hold, routed, every corner and mode | met | head (top-fix-10): +0.073 ns; release 1.1: +0.080 ns | top-signoff-26; top-signoff-18 |
| Top electrical limits, clock slew, port skew | met; 150 ps, 0.5 ns | head: the electrical and clock checks pass (top-signoff-26); release 1.1: met; worst capacitance 56.93 fF against 64 fF (an SRAM output, slow corner), worst slew 0.520 ns against 0.595 ns, clock slew 141.0 ps, port skew 0.236 ns at the slow corner | top-signoff-18 |
| Top DRC, LVS, antennas, IR drop, equivalence, gate simulation | pass | head (top-fix-10): LVS, gate simulation, equivalence, the sign-off command's antenna check, IR drop and power (172.85 mW) pass, every net routed (top-signoff-26); DRC: 0 violations, the drc check passing in 5,202 s (top-drc-1). Release 1.1: pass, DRC 0 violations (ended at 8,838 s), IR drop 0.221% (2.65 mV), power 171.7 mW | top-signoff-26, top-drc-1; top-signoff-18 |
| Antennas with the wire and gates inside the lanes and SRAMs, a driver or diode counted from the layer that joins it (own check) | the kit's limit of 200; the check fails over 220 | lane-eco-15 alone: no gate over 200. top-fix-10 (lanes and SRAMs of lane-eco-12 included): no gate over 220, three cells between 200 and 203 (Known issues). c60ce32's top had 157 nets over 200, up to 2,368 | antenna-lane-3; antenna-top-1 |
| TopMetal2 space beside lines wider than 5 um over a run of more than 50 um (kit rule TM2.bR, own check) | 5 um | head: no space under 5 um (66 TopMetal2 shapes); the corridor straps 6 um apart | tm2-space-1 |
| Flat setup and hold across the hierarchy, both modes, every corner | met | head: setup +0.096 ns (slow), +1.785 ns (typical), +2.582 ns (fast); hold +0.055 ns at the least (fast); `shift` setup +6.761 ns at the least; release 1.1: setup +0.171 ns, hold +0.073 ns | flat-timing-17; flat-timing-13 |
| Crossings between levels, fast corner | met | head: lanes' result chain into the top +0.231 ns of hold, the lockup latches +0.310 ns at the least, top-to-lane buses +0.782 ns, lane to lane +1.096 ns | flat-timing-17 |
| Round of 128 features | under 90,000 cycles | head: **missed in switch17, 90,439**; every other run of `make sim` meets it: workload 89,597, in-step 89,594 (89,537 at random latency), instep2 89,641, workload160 at a latency of 1 to 64 cycles 89,339, switch3 89,747, early2 89,940, moving-up and drift runs 89,407 to 89,954 (moveup5); release 1.1: 89,738 | sim-22; top-signoff-18 |
| Longest feature | at most 2,800 cycles | head: **missed in early53, 2,805**; every other run of `make sim` meets it, at most 2,794 (early2); switch3 2,776, workload 2,776, moveup5 2,788, instep2 2,775, workload160 2,769; release 1.1: **2,970 (missed)** | sim-22; top-signoff-18 |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | sim-22, lane-signoff-13 |
| Iteration with its waits for rows | 160 cycles | head: **missed in chain128 at a drawn latency, 208** (50 of them waiting for rows); 158, without a wait, in every other run that the lane probe measures (workload, workload160, aligned, two in-step runs and instep2, twelve moving-up, drift, switch and early runs, and chain at the lanes' reset settings, four of them at random latency); release 1.1: **286** | sim-22; sim-8 |
| Round of the frame whose marker wraps the frame count | a round, as for every frame | head: the wrap run passes; release 1.1: **no round** | sim-22; sim-9a |
| Lane utilization on the final layout | 52% (51% to 53%) | 52.4% | layout-check-17 |
| Outline | stated at RTL freeze, 2,862.68 x 3,254.74 um | 2,862.72 x 3,254.58 um, 9.32 mm2, aspect 1.137, at the head as in release 1.1 | layout-check-17 |
| Plain channels between lanes | at most 40 um | 30 um | layout-check-17 |
| Hold cells | at most 10% of cell area | head: lane 4.64%, top 4.77%; release 1.1: top 3.98% | layout-check-17; layout-check-14 |
| Lane tap spread | 0.15 ns | head: 0.011 ns (slow), 0.007 ns (typical), 0.008 ns (fast), measured at each lane's nearest load of the tap, now the diode beside its clock pin; release 1.1: 0.023 ns (slow) | clock-report-17; clock-report-14 |
| Insertion to any flop or SRAM, flat | 5.1 ns | head: 3.466 ns at most, mean 3.252 ns (slow corner); release 1.1: 3.515 ns | clock-report-17; clock-report-14 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | head: 0.422 ns (slow), 0.270 ns (typical), 0.174 ns (fast); release 1.1: 0.402 ns (slow) | clock-report-17; clock-report-14 |
| Mean arrival of each top region against the lanes' | 0.10 ns (a budget, without a limit) | head: regions 3.233 to 3.325 ns against the lanes' mean of 3.222 ns (lanes 3.213 to 3.234 ns, slow corner): west_inner **+0.103 ns, over the budget**, north_inner and north_outer +0.096 ns; release 1.1: regions 3.257 to 3.384 ns against 3.284 to 3.310 ns | clock-report-17; clock-report-14 |
| H-tree layers | Metal5 and TopMetal1, to one tap per lane | head: **met**. The trunk and the branches to the four lane clock pins (15 nets) take 2,601 um of Metal5 and 3,680 um of TopMetal1, and 56 um below Metal5, all within a routing cell (7.2 um) of their pins, which the layer check of `make clock-report` allows. Release 1.1's flow did not hold them, and its layers were not checked | clock-report-17 |
| Skew inside a lane | 0.30 ns | 0.295 ns (slow corner) | lane-signoff-13 |
| Top cells | planned 62,000, ceiling 93,000 | size passes at the head (top-signoff-26); release 1.1: 61,895 logic cells | top-signoff-26; top-signoff-18 |
| Mutants caught | 26 of 30 | head: **top 24 of 30** on the RTL of 1dbbb35, lane passes; release 1.1: **top 25 of 30**, lane 26 of 30 (23 by the design's own bench) | fn-top-9, lane-signoff-25; top-signoff-18, lane-signoff-13 |
| Coverage, lines and branches | 90% | passes at both levels on the RTL of 1dbbb35; release 1.1: top 99.6% and 99.1%, lane 99.4% and 99.6% | fn-top-9, lane-signoff-25; top-signoff-18, lane-signoff-13 |
| Scan shift and four-state reset | pass | scan shift of lane-eco-15 passes on its final netlist (scan-check-lane-20); the top and the flat block pass on top-fix-10's (scan-check-17); four-state: pass on the synthesised netlists of 1dbbb35 (xcheck-20) | scan-check-lane-20, scan-check-17; xcheck-20 |
| Hand-off views built and read back | every view | head: every view of both levels from top-fix-10 and lane-eco-12, 10 sessions; release 1.1: the same | handoff-10; handoff-8 |

Release 1.0's top, top-fix-2 (commit 899580e), gave SIGNOFF OPEN with the same two open checks in top-signoff-13, but failed the layout check on a 50 um empty square (layout-check-9); its figures stay in the Closure-6 run record.

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and the self-tests of the two kit-rule checks (`make antenna-check-selftest tm2-space-check-selftest`), and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. The aim of 20 minutes is missed: in a clean clone at commit 7884597, with an environment of only `PATH`, `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE`, it passed in 20 minutes 13 seconds beside a top flow on 8 threads (ci-17, Closure-13 run record), where the two function streams end with the mutant checks (1,210 s at the top, 1,054 s in the lane). In a clean clone at commit 05e27e5, with an environment of only `PATH`, `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE`, it passed in 26 minutes 41 seconds on an otherwise idle machine (ci-15, Closure-11 run record), and at commit 1aa5b8c in 28 minutes 44 seconds (ci-16), where the two function streams end with the sign-off command's mutant checks (1,526 s at the top, 1,596 s in the lane) and the physical stream after 16 minutes. At commit 22acbe6, with the same environment, it passed in 35 minutes 30 seconds beside the top's flow (ci-21, Closure-19 run record). At commit 022f9c6, beside the top's flow, it failed after 38 minutes 24 seconds (ci-22, Closure-20 run record): the top's control mutants reached 13 of 20 against the bar of 14, because the proof that sets mutant 99 aside did not run, while the same group alone in that clone passed (mut-1). At commit de70440, on an otherwise idle machine, it failed in the same way (ci-23, 31 minutes 20 seconds): the proofs' model was not built within the time-outs. With the top's `patience` raised from 4 to 8 (commit 2c9a3c5), it passed in 31 minutes 1 second, with the top's mutant proofs run and mutant 99 set aside (ci-24). The same inputs passed in 19 minutes 28 seconds at commit b6699f4 (ci-13), and the cause of the difference was not found. In a clean clone at commit c2d0ea8, with an environment of only `PATH`, `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE`, it passed in 23 minutes 5 seconds beside an LVS run of the sign-off command on 4 cores (ci-14, Closure-9 run record); at commit b6699f4 it passed in 19 minutes 28 seconds on an otherwise idle machine (ci-13, Closure-8 run record); at commit 5398b5b it passed in 26 minutes 28 seconds beside the top's last stage on 8 threads and the lane's sign-off on 6 cores (ci-12, Closure-8 run record). At commit d99c94b it passed in 21 minutes 49 seconds beside the lane's ECO round (ci-11, Closure-7 run record). In a clean clone at commit efb7cfc it passed in 21 minutes 14 seconds beside a DRC run of the sign-off command (ci-10, Closure-6 run record), at commit d58e9ae in 20 minutes 17 seconds beside the top's flow on 8 threads (ci-9), and at commit 80a9ed6 in 18 minutes 47 seconds on an otherwise idle machine (ci-8, Closure-5 run record). At commit 7ad8897 it took 29 minutes beside the top's ECO on 8 threads (ci-6), at commit 6795eb9 it took 33 minutes on a machine as busy (ci-5). The same checks in series took 43 minutes at commit 943e6bf.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbenches in Verilator: every run of the top's, the directed run `aligned` with a lane timing probe, and the lane's own |
| `make trace` | the workload and ring runs with a monitor in the lanes and the fetch engine, and a summary of where the longest features spend their cycles |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, one ECO round on the routed layout (`flow/common/eco.tcl`, flow variant `eco`) and GDS; the top then takes a scripted last stage of timing and electrical fixes on its extracted wires (`flow/top/eco_fix.tcl`, flow variant `fix`), whose layout sign-off, the own checks and the hand-off read. The top's ECO round and last stage read their parasitics from an extraction in a session of its own and route only the nets that they change; the lane's round extracts in its own session and routes every net again, which keeps its layout. Each stage writes its final database, DEF and netlist with `flow/common/final_db.tcl`, without the flow's final report. The steps that the ECO stages share, the sizing of buffers and slow drivers among them, are in `flow/common/eco_steps.tcl`; with them the stages build the same databases as before, by MD5 sum (lane-eco-8, top-eco-12 and top-fix-7, Closure-11 run record). The top's clock has nine regional taps on its H-tree. `flow/top/pre_global_route.tcl` (`PRE_GLOBAL_ROUTE_TCL`) routes the H-tree's trunk and its branches to the lane clock pins again on Metal5 and TopMetal1 after each full global route, and the top's ECO stages route again, in the same way, each of those nets that their detailed route took off those layers beyond a routing cell from its pins (`flow/top/htree_mend.tcl`, named by `ECO_HTREE_TCL`). After every detailed route the ECO stages check antennas and those layers, repair antennas with 10% of margin and mend the H-tree, for up to four rounds, until both hold. After the clock tree's timing repair, at both levels, `flow/common/pin_diodes.tcl` puts an antenna diode beside each input port's pin and beside each gate that the port's net drives, and beside each input pin of a lane or SRAM but their clock pins, before legalization: 897 diodes in the lane and 2,626 at the top (lane-eco-12, diode-flow-1) |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, and the own checks, with the lane's sign-off and its parasitics for the own checks beside the top's flow, and the top's parasitics for the own checks and then the own checks beside the top's sign-off (since commit de85b27; make-signoff-8 ran the top's parasitics, 497 s, before the sign-off); each step's time goes to `build/signoff_steps.log`, and it fails if any step fails. From an empty folder it took 6 hours 54 minutes in make-signoff-8 (Closure-10 run record): the lane's flow 69 minutes beside the top's synthesis and placement, the top's flow 3 hours 9 minutes beside the lane's sign-off, and the top's sign-off 8,868 s. Run nothing heavy beside the top's sign-off: its DRC decks alone took the machine to 47.8 of its 48 GB in top-signoff-17, and top-signoff-16 was stopped by the kernel for want of memory beside two flow runs |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report with the layers of the H-tree's nets on the top's final layout, and utilization, aspect, channel and hold-buffer checks of the final layouts |
| `make antenna-check`, `make antenna-check-lane` | the kit's antenna rule on the final GDS of the top (lanes and SRAMs included) or of the lane, with the wire and gates inside the macros, and a driver or diode counted only from the metal layer that joins it to the gate: a copy of the kit's antenna deck, changed at run time in three places, run by KLayout (`mk/checks_kit_rules.mk`, `scripts/antenna_report.py`). It fails on a gate over a cumulative metal ratio of 220, on any cumulative via ratio over 20, and on any other antenna marker; gates between the kit's limit of 200 and 220 are listed. The kit's own deck counts a driver whatever layer joins it, and the flow's `check_antennas` sees no gate inside a macro |
| `make tm2-space-check` | the kit's recommended rule TM2.bR on the top's final GDS: 5 um between TopMetal2 lines beside a line wider than 5 um over a parallel run of more than 50 um (`scripts/tm2_space.py`). The kit's deck, as the sign-off command runs it, finds no such pair of separate lines |
| `make antenna-check-selftest`, `make tm2-space-check-selftest` | each check on generated layouts (`scripts/antenna_fixture.py`, `scripts/metal_fixture.py`) that it must fail (a gate under a 100 um2 Metal1 plate with no diode, and with a diode that only Metal2 joins; two 8 um straps 4 um apart) and pass (the diode on Metal1; the straps 6 um apart) |
| `make clock-report-broken` | the H-tree layer check on three broken copies of the top's final layout: a trunk net moved to Metal3 and Metal2, the root's net without wires, and a lane's clock pin taken off its net; each must be rejected |
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, which it empties first, each read back in a fresh session (handoff-5); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in the Closure-10 run record unless another record is named.

- Layout of the head: flow-21 built the lane of commit 1dbbb35 (lane-eco-15, SIGNOFF PASS in lane-signoff-25), but its top had not finished its flow when the work stopped: its global route ended at setup -0.178 ns and hold +0.050 ns after repair, its first detailed route with no violation and no antenna net after its repair rounds, and its ECO round had taken setup from -0.660 ns to an estimated +0.151 ns and was routing its changed nets when it was stopped, since neither that round nor the last stage could end in the session's time (Closure-20 run record). No sign-off, own check or hand-off view covers a top of 1dbbb35 or of 9290e82 (flow-20 stopped in its ECO round), and the strict antenna and TopMetal2 checks of such a top were not run. The last finished layouts: diode-flow-1 (`make final-lane abstract-lane`, then `make -j2 final-top`, in the working folder at commit 489c51b from an empty build folder) built lane-eco-12 and top-fix-10 (`fix/6_final.gds` MD5 87da45e6d903efc8f045148ee178bce2). The top's ECO round found 59 antenna nets and three H-tree nets off their layers or open, and was clean after two repair rounds; the last stage found two antenna nets and two H-tree nets, was clean after two rounds, and ended at setup +0.018 ns and hold +0.073 ns on its own extraction, where sign-off's reads +0.071 ns and +0.073 ns (top-signoff-26). The lane's ECO round found no antenna net. `make handoff HANDOFF_ONLY=1` built and read back every view of them (handoff-10).
- Open H-tree nets: on switch-flow-2's layout two junction nets had a gap in their Metal5 run that the layer rule and a pin-touch test passed. `htree_route_strays` now decodes each H-tree net's wire into shapes and calls a net open when a pin lies outside the group of the first pin's shapes (Closure-16 run record). On top-fix-10 the sign-off command finds every net routed and complete parasitics (top-signoff-26).
- Antennas: the sign-off command's antenna check passes at both levels (top-signoff-26, lane-signoff-21), and the strict own check finds no gate over its allowance; the gates between the kit's limit and the allowance are under Known issues.
- Clock regions: on top-fix-10 the mean clock arrival of the top's west_inner region is 0.103 ns after the lanes' mean at the slow corner, over the specification's budget of 0.10 ns, which has no limit; the flat skew that the budget serves is 0.422 ns against the limit of 0.6 ns (clock-report-17). The regions' trees were not balanced again for this layout.
- DRC of the head's top: the sign-off command's DRC, run alone on top-fix-10, passes in 5,202 s (top-drc-1). With top-signoff-26 every group of the top's sign-off has run on the same layout; only the mutants stay open, so no run of the whole command gives SIGNOFF PASS.
- H-tree layers: the ECO stages mend only the H-tree nets that have no wire, wire below Metal5 beyond a routing cell from their pins (the rule of `make clock-report`'s layer check, written again in `flow/top/htree_route.tcl`), or a wire that does not join all of their pins. In switch-flow-3 the ECO round and the last stage each found two such nets after a detailed route, one of them open, and routed them again. In eco-tail-trial-1 the first detailed route took 4 of the 15 nets off Metal5 and TopMetal1 while clearing DRC violations, though no net near the tree had changed, so the mend stays needed.
- Mutants: the bench catches 24 of 30 at the top (top-signoff-25, top-signoff-26 and fn-top-7, and fn-top-9 on the head's RTL) against 25 before the write-bound fetch engine (fn-top-6). Survivor 13 (lane 2's result merge taking its upstream word on its own turn) shows only when lane 2's own result and an upstream result meet at its merge on its own turn, which the repeat run's random latencies must bring about. A scratch scan with the mutant built into the RTL bench found 54 of 200 seeds that catch it, and the repeat run now uses seed 61, but the sign-off command's mutant run still lets it survive with that seed (top-signoff-25, top-signoff-26); the cause was not found. The five survivors 12, 15, 18, 24 and 26 change no output, as the mutants-8 record argues for each, but sign-off proves none of them. The lane reaches 26 of 30 only with its own testbench, which does not count at a release, so `signoff run --release` fails at both levels.
- Cycle budgets: in sim-22 three runs of `make sim` miss a budget, each standing in `signoff/pending` (`longest_feature`, `round_cycles`, `iteration_cycles`): `early53` the feature budget (2,805 cycles), `switch17` the round budget (90,439) and `chain128` at a drawn latency the iteration budget with its waits (208 cycles). All three come from level switches that meet. Starts are spaced by 240 cycles when their level-2 commands go out, but a command that a lane takes while its oldest feature runs level 0 starts only when that level ends, so three or four lanes can switch levels within a few tens of cycles. A third switch then gets only the gaps between the older two's first nine pairs (switches of 185 and 174 cycles in early53's slow feature, trace-14). A switch window's later pairs go by age, behind the other switches' first nine pairs and the templates that levels wait for, so a later iteration can wait for a pair. A level-2 window, a prefetch that the lane's template jobs go ahead of and that is held late in levels 2 and 1 and at each switch, may not be whole when the feature before ends, so the next feature starts late (1,658 cycles in all in one lane of switch17, trace-14). Spacing the lanes' predicted starts passed every switch, early and moving-up run but failed the chain runs at the lanes' reset settings, where levels end after one to five iterations and the predictions are wrong (Closure-20 trials), so the head keeps the spacing at the command and these causes stand. On the fetch engine of 9290e82, whose cycle counts the head keeps in make sim, 159 further scenes of the switch kind (texture seeds 18 to 501) gave no feature over 2,800 cycles, at most 2,788 (probe-2). The ring run, whose iterations the lane probe does not judge, has one later iteration in its fifth round that waits 202 cycles for rows (trace-13). No scene was found in which a feature leaves its window at level 1 after three or more iterations (texture seeds 1 to 300 of the early kind), so that input has no run. The margins of the runs that pass are small: 6 cycles on the feature (2,794 in early2) and 46 on the round (89,954 in moveup5). The bounds are measured on these runs, not proved: the landed terms of 28 and 40 cycles rest on a write of 17 cycles measured after a window pair's last beat and on a template's count from the data path, and the bound probe's smallest margin against its bound at the grant is 2 cycles (sim-21). The moving-up, drift, switch, early, chain and orphan runs stay in `make sim`, outside the sign-off bench, for their 15 to 35 s each; the template probe that the orphan run needs is bound in only by `make sim`.
- Time of a clean run: make-signoff-8 took 6 hours 54 minutes against the aim of 6 hours (`clean_run_time` in `signoff/pending`). Three attempts have missed it: the steps side by side (make-signoff-4, about 7 hours 15 minutes by the Closure-9 run record); the top's ECO round and last stage routing only the nets that they change (make-signoff-8); and, in the Closure-11 run record, antenna repairs at a 20% margin, which took the same nets and rounds (top-eco-11), with the lane's round routing only its changed nets (lane-eco-7, 12 minutes against 35) and the top's parasitics for the own checks beside its sign-off, about 6 hours 23 minutes by their parts. The lane's change was made on branch `runtime-3`, whose commits are not in this repository; the Closure-11 run record describes it. What is left is the top's nine detailed routes, each of which starts with pin access over all 90,860 instances (55 minutes in all), six of them antenna rounds (about 78 minutes with their routes), and the sign-off command's DRC, whose maximal rule deck ran 6,477 s on one thread.
- Design review D7 stays open in the specification: the 0.5 ns hold budget of the lanes' bus inputs does not cover buses launched from top regions. On the head's layout flat hold from top registers into the lanes is +0.754 ns at the least (flat-timing-15), and +0.729 ns on release 1.1's (flat-timing-13).
- The lanes' first commands in a round go out up to 1,348 cycles after its start, 242 cycles apart (trace-13), which the round's budget does not bound: a round is under its budget only while a feature takes about 2,760 cycles at the median, not because of the 2,800-cycle feature limit (design review D2).
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks.
- The lane's ECO round (`flow/common/eco.tcl` without `ECO_INCREMENTAL`) extracts in its own session, and its fast corner carries 0.786 of the extracted capacitance in place of sign-off's 0.88: `adjust_rc` scales by the ratio of its factor to the one that it last applied, and that path divides each factor by the one before (two trials, Closure-8 run record). The top's round and last stage read 1.12 and 0.88 from an extraction in a session of their own (Closure-9 run record). The lane keeps its reading so that its signed-off layout is kept; it also routes every net again, which the top's stages no longer do. With `ECO_INCREMENTAL`, as the top's round runs, the lane's round reads 0.88 at the fast corner and routes only its changed nets, and that lane passed its whole sign-off (lane-eco-7 and lane-signoff-14 on branch `runtime-3`, whose commits are not in this repository: setup +0.160 ns, hold +0.050 ns, Closure-11 run record); the top has not been rebuilt on it.
- The ECO round's clock split places a driver's copy at the centroid of its far loads, which left one `cfg_clk` flop 1,290 um from its driver (top-signoff-12). The last stage mends such pins after the round (three `cfg_clk` pins 520 to 1,233 um from their drivers on top-fix-6, in make-signoff-8 as in its trial); the split was not changed, since it would change the lane's ECO.
- The top's reset distribution in release 1.1 is the fanout tree that placement repair builds: 654 `sg13g2_buf_1` and ten larger buffers on the core reset, eleven in series on its longest branch, slews up to 0.95 ns at the reset pins, and recovery at +0.49 ns at the slow corner (reset-place-1, Closure-12 run record). It meets recovery and removal. Branch `reset-1` builds each reset's tree by place instead (`flow/top/reset_tree.tcl`): fanout 8, a repeater every 500 um, each buffer sized for 0.2 ns of output transition. reset-flow-1 took the top through its whole flow with it on release 1.1's lane: recovery +3.95 ns, reset-pin slews up to 0.52 ns, and in `shift` the ports reach their farthest reset pins after 4.9 and 4.1 ns against 7.8 and 8.4 ns. On that top the sign-off command's logic, layout and timing groups pass (top-signoff-19, setup +0.138 ns, hold +0.107 ns), and so do its gate-level simulation (top-signoff-20), its LVS (top-signoff-21) and the own checks (flat-timing-14, clock-report-15, layout-check-15, scan-check-15, xcheck-15). Its DRC and a whole sign-off run were not made, and the branch's commits are not in this repository; the Closure-12 run record describes the stage.

## Known issues

Misses of the kit's rules that the sign-off command does not show stand here, under the names that the own checks give them, and not in `signoff/pending`.

- Antennas over the kit's limit and within the strict check's allowance: `make antenna-check` on top-fix-10 (antenna-top-1) finds no gate over 220 and six gate polygons in three cells between 200 and 220 (the lane's cell once for the four lanes), which pass the check and stay over the kit's limit of 200: the input of hold buffer `hold47072` (`sg13g2_dlygate4sd3_1`, net `u_harris.pyy6[8]`) at 203 from Metal5 on, a gate of `_203206_` (`sg13g2_mux2_1`, inputs on `u_ransac.scratch_rdata[3]`, `net47218` and `net42534`) at 201 from Metal3 on, and, in every lane, a gate of `_61613_` (`sg13g2_mux2_1`, inputs on `u_grad.value[14]`, `u_grad.middle_current[6]` and `net8713`) at 202 from Metal3 on (the same in antenna-lane-1 on lane-eco-12). The flow's `check_antennas` and the sign-off command's antenna check pass these nets.
- Antenna diodes are placed beside each pin and gate by legalization, which moves them to the nearest free site; the check above measures the result, not a bound on it.
- The strict antenna check and the TopMetal2 space check read the GDS; neither is part of the sign-off command, and the kit's recommended rules on the other layers are run only as the sign-off command's DRC runs them.

## Release

Release 1.1 is declared on the layouts of the clean run make-signoff-8, with the items above open: it is not a signed-off release. Its documents are those at the head of `main` that carries this section. It replaces release 1.0 (top-fix-2, commit 899580e, top-signoff-13), whose layout failed the layout check on a 50 um empty square.

- Layouts: the top top-fix-6 and four copies of the lane lane-eco-5, built by `make signoff` from commit 00ca97f in a clean clone with an empty build folder (make-signoff-8). The flow runs at pinned thread counts: the top's final database and the lane's ECO output have the same MD5 sums as the trials that first built them (Closure-9 and Closure-10 run records), and the ECO stages at commit de85b27, with their shared sizing procedures, built both again with the same MD5 sums (Closure-11 run record).
- Sign-off: top-signoff-18 gives SIGNOFF OPEN: 27 checks pass, with mutants (25 of 30 against 26) and the feature-cycle goal (2,970 cycles against 2,800) open at `ftrk`; lane-signoff-13 gives SIGNOFF PASS at `ftrk_lane`. `signoff run --release` was not run: with the top's two open items and the lane's mutant draw by the design's own bench (23 of 30), it fails at both levels.
- Own checks on these layouts, in the same run: scan-check-14, xcheck-14, flat-timing-13, clock-report-14 and layout-check-14 pass.
- Hand-off views: `make handoff` builds, into `build/handoff/ftrk` and `build/handoff/ftrk_lane`, the GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins and an SDC for each mode, and reads each back in a fresh session; `make handoff HANDOFF_ONLY=1` takes the final layouts as they stand. handoff-8 built and read back every view of these layouts in the clean run's folder, and the integration notes quote its clock arrivals.
- To rebuild: clone, link `build/` to an empty folder, and run `make signoff` (about 6 hours 54 minutes on this 15-core machine, with nothing else running), then `make handoff HANDOFF_ONLY=1`.
