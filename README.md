# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. This session rebuilt both levels from synthesis at the outline stated at RTL freeze (52% lane utilization), with regional taps on the top's clock, reset and scan budgets taken from the first top's measured arrivals, and the fetch engine's pipelined read arbitration (runs/closure_4.rst). The lane passes 28 checks and stays open only on mutants with the bench of that run, which the later lane testbench catches (lane-signoff-8, mutants-4b-lane). The rebuilt top ran one ECO round. Its sign-off was run without DRC and misses setup by 0.133 ns on 5 endpoints of the fetch engine's round logic (top-signoff-9, partial); its DRC, and the whole run that signs it off, are still to run. The top stays open on mutants (25 of 30, mutants-7-top) and the feature-cycle goal (2,970 against 2,800), which needs a lane change. The RTL is frozen at commit 95aa0ce except for the fetch engine (commit 84e2b58), which the rebuilt top carries.

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **OPEN**: 28 checks pass, mutants open with the bench of that run; the later lane testbench passes both draws | lane-signoff-8, mutants-4b-lane |
| Lane setup and hold, routed, every corner and mode | met | setup +0.166 ns, hold +0.073 ns | lane-signoff-8 |
| Lane DRC, LVS, antennas, IR drop, electrical limits, gate simulation, equivalence | clean, 1.5% | passed | lane-signoff-8 |
| Lane die area (goal) | 1,324,000 to 1,378,000 um2 | 1,350,775 um2 (1,164.00 x 1,160.46 um) | lane-signoff-8 |
| Top setup, routed, every corner and mode | met | **-0.133 ns** (slow corner, `func`, 5 endpoints in the fetch round logic) | top-signoff-9 |
| Top hold, routed, every corner and mode | met | met | top-signoff-9 |
| Top sign-off checks, without DRC | pass | **FAIL**: 23 pass, LVS and IR drop (0.23%) among them; slack fails, and the clocks check fails only on a pending row that no longer covers a miss (since removed); levels and goals open | top-signoff-9 |
| Top DRC | clean | **not run on the rebuilt top** (clean on the first top, top-signoff-8) | |
| Top clock slew | 150 ps | met on every clock pin | top-signoff-9 |
| Flat setup across the hierarchy | met | `shift` met at every corner; **`func` -0.133 ns** (the paths above) and **38 unconstrained `scan_out` endpoints** | flat-timing-5 |
| Flat hold across the hierarchy | met | +0.062 ns at the least (fast corner) | flat-timing-5 |
| Round of 128 features | under 90,000 cycles | 89,738 | bench-4, sim-6 |
| Longest feature | at most 2,800 cycles | **2,970 (missed)** | bench-4, sim-6 |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | bench-4, sim-6 |
| Iteration with its waits for rows | 160 cycles | **286** | sim-6 |
| Lane utilization on the final layout | 52% (51% to 53%) | 51.9% | layout-check-6 |
| Outline | stated at RTL freeze, 2,862.68 x 3,254.74 um | 2,862.72 x 3,254.58 um, 9.32 mm2, aspect 1.137 | layout-check-6 |
| Plain channels between lanes | at most 40 um | **85 um** at the west end of the west arm | layout-check-6 |
| Hold cells | at most 10% of cell area | lane 4.66%, top 5.51% | layout-check-6 |
| Lane tap spread | 0.15 ns | 0.044 ns at the slow corner | clock-report-5 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.176 ns at most, mean 3.708 ns (slow corner) | clock-report-5 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **0.684 ns at the slow corner** (0.921 before); met at the typical and fast corners | clock-report-5 |
| Mean arrival of each top region against the lanes' | 0.10 ns | within 0.10 ns except two regions, 0.09 to 0.14 ns late | clock-report-5 |
| Skew inside a lane | 0.30 ns | 0.295 ns (slow view: 1.554 to 1.849 ns) | lane-eco-4 views |
| Top cells | planned 62,000, ceiling 93,000 | 61,758 logic cells | top-signoff-9 (size) |
| Mutants caught | 26 of 30 | **top 23 of 30**, lane 26 of 30 (24 by the design's own bench, which binds at a release) | mutants-6-top, mutants-4b-lane |
| Coverage, lines and branches | 90% | passes at both levels | mutants-6-top, bench-5-lane |
| Scan shift and four-state reset | pass | pass | scan-check-6, xcheck-6 |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. In a clean clone at commit 7bb94c8, with an empty home and nothing else running, it passed in 20 minutes 22 seconds (ci-7, runs/closure_4.rst). At commit 7ad8897 it took 29 minutes beside the top's ECO on 8 threads (ci-6), at commit 6795eb9 it took 33 minutes on a machine as busy (ci-5). The same checks in series took 43 minutes at commit 943e6bf. The aim is 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbenches in Verilator: every run of the top's, the directed run `aligned` with a lane timing probe, and the lane's own |
| `make trace` | the workload and ring runs with a monitor in the lanes and the fetch engine, and a summary of where the longest features spend their cycles |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, one ECO round on the routed layout (`flow/common/eco.tcl`, flow variant `eco`) and GDS; the top's clock has nine regional taps on its H-tree |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, and the own checks, with the lane's sign-off beside the top's flow and the own checks beside the top's sign-off; each step's time goes to `build/signoff_steps.log`, and it fails if any step fails |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, each read back in a fresh session (handoff-1, runs/handoff_1.rst); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in runs/closure_4.rst unless another record is named.

- Top setup (top-signoff-9): -0.133 ns at the slow corner on 5 endpoints, from `u_fetch.u_round.frames[1]` through a ripple of 2-input stages to `template_base` and `window_base`. The ECO's sizing on the extracted wires had met these paths, and the repair on the estimates after its 4,491 hold buffers did not see them come back. A second ECO round, or a register stage in that logic, is the next step.
- Top DRC has not been run on the rebuilt top, so the top has no whole sign-off run this session. The first top's layout was DRC clean (top-signoff-7, -8).
- Flat clock skew (clock-report-5): 0.684 ns against 0.6 ns at the slow corner, from 0.921 ns. The regional taps brought each region's mean near the lanes'. The remaining spread comes from late sinks behind the clock gate `u_harris.u_stage0_gate`, whose output reaches its tree with 1.58 ns of slew, and from delay chains that the tree builder put below some region taps.
- Flat timing in `func` (flat-timing-5): the setup miss above, and 38 `scan_out` ports left unconstrained by the `func` cut through the lanes' `scan_out` pins in the flat netlist. That side of the cut should keep its `-from` form. `shift` now meets every corner.
- Channel (layout-check-6): an 85 um empty square at the west end of the west arm, beside the pixel line SRAM, against 40 um. The larger lanes moved the placement there.
- The longest feature takes 2,970 cycles against 2,800 (bench-4, sim-6), and an iteration with its waits for rows takes up to 286 cycles against the requirements' 160 (sim-6, design review D1). Both need the window rows that a level switch or a moved patch needs to be fetched first, and a level's next window to be fetched before the level ends, which needs a lane change (design review C3, D1, D2).
- The round start now takes up to 997 cycles, which the round's budget does not bound (design review D2).
- Mutants: the bench catches 25 of 30 at the top against 26 (mutants-7-top). The lift run catches mutant 17 with a patch that jumps into the row pairs its window writes last, and the relay run catches mutant 13 where two lanes' results meet at lane 2's merge. The five survivors left change no output, as runs/mutants_4.rst and runs/mutants_7.rst argue, but sign-off proves none of them. The tests that catch mutants 2 and 13 depend on the present cycle counts of their rounds. The lane reaches 26 of 30 only with its own testbench, which does not count at a release (24 of 30 otherwise).
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks.
- The ECO's fast corner (`flow/common/eco.tcl`) rescales the slow corner's capacitance by 0.88/1.12, but `adjust_rc` scales the extracted values, so that corner carries 0.786 of the typical capacitance (handoff-1). Its hold repair is pessimistic there. The fix changes an input of the lane's ECO and waits for the next rebuild.
- The top's reset distribution is the fanout tree that placement repair builds, up to eleven `sg13g2_buf_1` deep. It meets recovery in `func` with 1.4 ns to spare at placement, and a distribution sized for distance was not built.
- `make signoff` now runs its steps side by side and logs their times, but it has not run as one command from an empty build folder. The layouts of this record were built by its steps in turn on the surviving build folder.
