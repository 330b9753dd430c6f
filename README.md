# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. Both levels have been built from a clean build folder to GDS, through a scripted ECO on the routed layout, and through the sign-off command (runs/closure_2.rst). The lane passes 27 checks and stays open only on mutants (lane-signoff-6). The top passes hold at every corner, the electrical limits, IR drop and LVS, and misses setup by 0.414 ns on 44 endpoints, clock slew on 4 of 13,024 clock pins, the cell ceiling, mutants, and two logic comparisons (the lanes' scan_in[4] behind lockup latches, 5 undecided registers) (top-signoff-6). The RTL is frozen at commit 95aa0ce.

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **OPEN**: 27 checks pass, mutants open | lane-signoff-6 (the same figures as lane-signoff-5) |
| Lane setup and hold, routed, every corner and mode | met | setup +0.268 ns, hold +0.064 ns | lane-signoff-6 |
| Lane DRC, LVS, antennas, IR drop, electrical limits, gate simulation, equivalence | clean, 1.5% | passed | lane-signoff-6 |
| Top setup, routed, slow corner | met | **-0.414 ns, 44 endpoints** (flat: -0.414 ns in func; -0.363 ns in shift on the cfg_rst_n reset path into lane 0) | top-signoff-6, flat-timing-3 |
| Top hold, routed, every corner | met | met (flat: +0.004 ns at the least, fast corner) | top-signoff-6, flat-timing-3 |
| Top sign-off checks | pass | **21 pass; open: size, slack, clocks, mutants, equiv, rtl**; drc, levels and record had not ended after 87 minutes, and the run was stopped to land the results | top-signoff-6 |
| Top DRC | clean | **no result after the ECO** (the kit's deck had not ended after 87 minutes); clean before the ECO on the closure-1 layout (top-signoff-4) | top-signoff-6 |
| Round of 128 features | under 90,000 cycles | 89,316 | lane-signoff-6 (bench) |
| Longest feature | at most 2,800 cycles | **3,250 (missed)** | lane-signoff-6 (bench) |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | lane-signoff-6 (bench) |
| Lane utilization on the final layout | 52% | 55.2% (the check asks at least 52%); exactly 52% needs a 1,164.38 x 1,160.70 um lane | layout-check-4 |
| Outline at 52% lane utilization | stated at RTL freeze | 2,862.68 x 3,254.74 um, 9.32 mm2, aspect 1.14 (built: 2,809.44 x 3,201.66 um) | layout-check-2 |
| Outline aspect | 1.0 to 1.2 | 1.14 | layout-check-4 |
| Plain channels between lanes | at most 40 um | largest empty square 30 um | layout-check-4 |
| Hold cells | at most 10% of cell area | lane 4.89%, top 5.37% | layout-check-4 |
| Lane tap spread | 0.15 ns | 0.029 ns at the slow corner, 0.019 ns typical, 0.016 ns fast (extracted) | clock-report-3 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.262 ns at most, mean 3.762 ns (slow corner) | clock-report-3 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **0.925 ns at the slow corner**; 0.599 ns typical, 0.409 ns fast | clock-report-3 |
| Skew inside a lane | 0.30 ns | **0.40 ns** (lane view: 1.439 to 1.835 ns) | lane-eco-2 views (lane-eco-3 gives the same lane) |
| Top cells (sign-off ceiling 48,000) | about 16,000 planned | **61,654 (over the ceiling)** | top-signoff-6 |
| Mutants caught | 26 of 30 | top 23 of 30, lane 23 of 30 | top-signoff-6, lane-signoff-6 |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, lane 99.4% and 99.6% | coverage-1; passes in both sign-off runs |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It took 38 minutes (2,253 s) in a clean clone at commit 1173d27, with an empty home, beside a flow run on 8 threads. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with the flow and floorplan checks, and `signoff run --early` on the placed lane and on the synthesised top. Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbench, every run, in Verilator |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, the ECO on the routed layout (`flow/common/eco.tcl`, the flow variant `eco`) and GDS |
| `make signoff` | both levels to GDS, the sign-off command at both levels, then the own checks below (its steps have been run from a clean build folder, but not yet as one command, see runs/closure_2.rst) |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in runs/closure_2.rst unless another record is named.

- Top setup (top-signoff-6): -0.414 ns at the slow corner, 44 endpoints, TNS -3.648 ns. The worst path runs from a lane context's `oldest` flag in the fetch engine to the request's `ar_index[3]`; on it a `nor4_2` (`_116843_`) drives 122.6 fF with 1.63 ns of slew. The ECO's setup repair by sizing on the extracted parasitics has no larger NOR4 to give it, and its buffering repair reads the placement's estimates, which saw far less load on that net. The next step is buffering on the extracted loads of such nets (a buffer placed at the driver by script, as the clock slew step does), then the full route. The ECO of this round took setup from -0.494 to -0.414 ns; top-eco-2, with 0.4 ns of margin on the estimates, had made it worse.
- Flat timing in `shift` (flat-timing-3): -0.363 ns at the slow corner on the asynchronous reset from `cfg_rst_n` (held to 8.5 ns by `set_max_delay`) into lane 0's ring registers: the top's reset buffers and eight hold delay cells inside the lane lie on one path, which sign-off, timing the lane by its views, does not see whole.
- Top clock slew (top-signoff-6): 4 of 13,024 register clock pins reach up to 179.3 ps against 150 ps at the typical corner (`u_harris.pixel0[2]`). The ECO had already split that net's driver when it read 0.153 ns at the slow corner; the full detailed route that follows moves the clock wires again, and the ECO does not read the slews a second time.
- The detailed router of this OpenROAD cannot take up a routed database where it stands (DRT-1010 on untouched nets, then no convergence; runs/closure_1.rst), so the ECO routes every signal net again along the global route's guides. Its repairs cannot foresee the wires that this makes.
- Flat clock skew (clock-report-3): 0.925 ns against 0.6 ns at the slow corner (0.599 ns typical, 0.409 ns fast). The lanes' registers arrive at 3.34 to 3.77 ns and the top's at 3.54 to 4.26 ns. Three buffers at each lane tap, tried in top-eco-1, moved the taps by 0.50 to 0.65 ns and over the 0.15 ns spread limit (runs/closure_1.rst).
- The lockup latches ahead of the lanes' scan_in[4] make the equivalence check fail on those four lane inputs. The scan shift simulation passes through them (scan-check-4: lane 5 chains, top 21, flat 21 with 24,900 flops).
- The RTL-to-layout comparison leaves the next state of 5 registers undecided (the Harris `vertical_xx7` and `vertical_yy7` bits 10 and 11, and RANSAC's `u_mac.sum[40]`), which counts as a failure, besides the four lane scan_in[4] inputs (top-signoff-6).
- The lane's clock tree spreads 0.40 ns against its 0.30 ns budget, because the tree builder leaves the registers behind clock gates early. The top balances its gated branches by script (flow/top/gate_balance.tcl and, in the ECO, flow/top/eco_balance.tcl), and the lane does not yet.
- The lane is 55.2% full on the final layout. The outline at exactly 52% (2,862.68 x 3,254.74 um) is stated in the specification, and the built die stays 2,809.44 x 3,201.66 um.
- The H-tree's nets carry a Metal5 rule, and the router chooses their layers: a clock layer range holds the whole tree of 3,900 nets to the upper layers. TopMetal1 keeps its own 1.64 um rule (see the specification, Clocking).
- The longest feature takes 3,250 cycles against 2,800, because the four lanes switch levels together at the round start (design review S5).
- The top's own logic is 61,654 cells, over the sign-off ceiling of 48,000 and far from the plan's 16,000. The fetch engine (about 24,500 cells) and RANSAC (about 15,000) are the largest units.
- Mutants: the bench catches 23 of 30 at each level, against 26. The survivors and the reason each stays are in `runs/mutants_2.rst`.
- `make signoff` has not been run as one command. In closure-2 its steps ran from a clean build folder with its recipes' commands, one by one (runs/closure_2.rst).
