# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. Both levels are routed to GDS through scripted ECOs on the routed layout, and `make signoff` has run as one command (make-signoff-1, runs/closure_3.rst). The lane passes 27 checks and stays open only on mutants (lane-signoff-7). The top meets setup and hold at every corner and mode, passes DRC and LVS, and stays open on clock slew at 1 of 13,024 clock pins, the cell ceiling, mutants, the feature-cycle goal and the lane's open run (top-signoff-8). The own checks still miss flat timing on two scan and reset paths, the flat clock skew and the lane's skew budget. The RTL is frozen at commit 95aa0ce, except for the top's fetch engine, which changed afterwards for the feature-cycle goal and the top's worst setup path and has not yet been taken to GDS (bench-4).

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **OPEN**: 27 checks pass, mutants open | lane-signoff-7 (the same figures as lane-signoff-6) |
| Lane setup and hold, routed, every corner and mode | met | setup +0.268 ns, hold +0.064 ns | lane-signoff-7 |
| Lane DRC, LVS, antennas, IR drop, electrical limits, gate simulation, equivalence | clean, 1.5% | passed | lane-signoff-7 |
| Top setup, routed, every corner and mode | met | +0.013 ns (slow corner, `func`) | top-signoff-8 |
| Top hold, routed, every corner and mode | met | +0.080 ns (fast corner) | top-signoff-8 |
| Flat setup across the hierarchy | met | **-0.392 ns in `shift`** (32 endpoints, `cfg_rst_n` reset into lane 0), **-0.017 ns in `func`** (1 endpoint, `scan_in[1]` into lane 0) | flat-timing-4 |
| Flat hold across the hierarchy | met | +0.064 ns at the least (fast corner) | flat-timing-4 |
| Top sign-off checks | pass | **OPEN**: 25 pass; open: size, clocks (1 pin), mutants, levels (the lane is open on mutants), goals (feature cycles) | top-signoff-8 |
| Top DRC and LVS | clean | clean (DRC after 7,919 s), LVS passes, IR drop 0.26% | top-signoff-8 (top-signoff-7 on the first ECO round: clean) |
| Top clock slew | 150 ps | **173.9 ps on 1 of 13,024 clock pins** (typical corner) | top-signoff-8 |
| Round of 128 features | under 90,000 cycles | 89,738 | bench-4 |
| Longest feature | at most 2,800 cycles | **2,970 (missed)** | bench-4 |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | bench-4 |
| Lane utilization on the final layout | 52% | 55.2% (the check asks at least 52%); exactly 52% needs a 1,164.38 x 1,160.70 um lane | layout-check-5 |
| Outline at 52% lane utilization | stated at RTL freeze | 2,862.68 x 3,254.74 um, 9.32 mm2, aspect 1.14 (built: 2,809.44 x 3,201.66 um) | layout-check-2 |
| Outline aspect | 1.0 to 1.2 | 1.14 | layout-check-5 |
| Plain channels between lanes | at most 40 um | largest empty square 30 um | layout-check-5 |
| Hold cells | at most 10% of cell area | lane 4.89%, top 5.38% | layout-check-5 |
| Lane tap spread | 0.15 ns | 0.024 ns at the slow corner (extracted) | clock-report-4 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.250 ns at most, mean 3.753 ns (slow corner) | clock-report-4 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **0.921 ns at the slow corner**; met at the typical and fast corners | clock-report-4 |
| Skew inside a lane | 0.30 ns | **0.40 ns** (lane view: 1.439 to 1.835 ns) | lane-eco-2 views (lane-eco-3 gives the same lane) |
| Top cells (sign-off ceiling 48,000) | about 16,000 planned | **61,654 (over the ceiling)** | top-signoff-8 |
| Mutants caught | 26 of 30 | **top 25 of 30** on the RTL before the fetch engine change (22 with the earlier bench on the changed RTL), lane 26 of 30 (24 by the design's own bench, which binds at a release) | mutants-4-top, mutants-rtl-4, mutants-4b-lane |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, lane 99.4% and 99.6% | coverage-1; passes in both sign-off runs and with the bench of mutants-3 |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. In a clean clone at commit 6795eb9, with an empty home, it passed in 33 minutes (1,996 s) on a busy machine, with a load average of 20 to 28 on its 15 cores from other place-and-route runs (ci-5, runs/handoff_1.rst). The same checks in series took 43 minutes at commit 943e6bf. The aim is 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbenches in Verilator: every run of the top's, the directed run `aligned` with a lane timing probe, and the lane's own |
| `make trace` | the workload and ring runs with a monitor in the lanes and the fetch engine, and a summary of where the longest features spend their cycles |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, the ECO on the routed layout (`flow/common/eco.tcl`: the lane's flow variant `eco`; the top's variants `eco` and `eco_r2`, two rounds) and GDS |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, then the own checks below; it fails if any step fails (make-signoff-1, runs/closure_3.rst) |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, each read back in a fresh session (handoff-1, runs/handoff_1.rst); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in runs/closure_3.rst unless another record is named.

- Top clock slew (top-signoff-8): one register clock pin, `u_harris.pixel0[2]`, reaches 173.9 ps against 150 ps at the typical corner. The flop lies 900 um west of its leaf driver. The ECO splits an overloaded clock driver by halving its loads along one coordinate, so the copy took the two flops beside the driver and the far flop stayed on the long wire. Splitting by distance from the driver would move it; that change alters every split of both rounds, so it waits for the next rebuild.
- Flat timing in `shift` (flat-timing-4): -0.392 ns at the slow corner on the asynchronous reset from `cfg_rst_n` (held to 8.5 ns by `set_max_delay`) into lane 0's ring registers. The top's reset buffers (`buf_2` cells driving up to 334 fF) and eight hold delay cells inside the lane lie on one path, which sign-off, timing the lane by its views, does not see whole.
- Flat timing in `func` (flat-timing-4): -0.017 ns at the slow corner on one endpoint, from `scan_in[1]` through a top `buf_2` that drives 412 fF and the lane's hold delay cells into lane 0's first scan flop. Sign-off at each level meets it.
- Top setup is met by 0.013 ns only (top-signoff-8). Each ECO round routes every signal net again, since the detailed router of this OpenROAD cannot take up a routed database where it stands (DRT-1010 on untouched nets, then no convergence; runs/closure_1.rst), so a later round can move this figure either way.
- Flat clock skew (clock-report-4): 0.921 ns against 0.6 ns at the slow corner, met at the typical and fast corners. The lanes' registers arrive at 3.33 to 3.76 ns and the top's at 3.55 to 4.25 ns. Three buffers at each lane tap, tried in top-eco-1, moved the taps by 0.50 to 0.65 ns and over the 0.15 ns spread limit (runs/closure_1.rst).
- The lane's clock tree spreads 0.40 ns against its 0.30 ns budget, because the tree builder leaves the registers behind clock gates early. The top balances its gated branches by script (flow/top/gate_balance.tcl and, in the ECO, flow/top/eco_balance.tcl), and the lane does not yet.
- The lane is 55.2% full on the final layout. The outline at exactly 52% (2,862.68 x 3,254.74 um) is stated in the specification, and the built die stays 2,809.44 x 3,201.66 um.
- The H-tree's nets carry a Metal5 rule, and the router chooses their layers: a clock layer range holds the whole tree of 3,900 nets to the upper layers. TopMetal1 keeps its own 1.64 um rule (see the specification, Clocking).
- The longest feature takes 2,970 cycles against 2,800 (bench-4). Level switches are now served oldest first and a lane's first command in a round waits for its whole window, which took the figure from 3,250. Each switch still costs about 140 cycles, because the next window is fetched only once the level's result has arrived, so the limit needs a lane change (design review C3, specification, Feature).
- The top's own logic is 61,654 cells, over the sign-off ceiling of 48,000 and far from the plan's 16,000. The fetch engine (about 24,500 cells) and RANSAC (about 15,000) are the largest units.
- Mutants: the bench catches 25 of 30 at the top, against 26 (mutants-4-top). The lane reaches 26 of 30 with the lane testbench, which sign-off runs as an extra bench that does not count at a release, where the lane stays at 24 (mutants-4-lane, mutants-4b-lane). The whole sign-off runs of this record predate those tests and caught 23 at each level. The survivors and the reason each stays are in `runs/mutants_4.rst`. The gate-level simulation has not been run with the longer bench or the lane testbench.
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks. The lane's own comparisons show that it reads those inputs only in shift mode.
- The lane views that the top's flow and sign-off read (`build/lane/ftrk_lane_*.lib`) are written from the typical extraction at every corner. Against views from each corner's own extraction (handoff-1, runs/handoff_1.rst) their slow setup constraints are up to 0.14 ns smaller on `test_mode` and `rst_n` and 0.41 ns on `scan_en`, and their fast hold constraints up to 0.045 ns smaller. The functional data pins differ by less than 0.01 ns.
- The ECO's fast corner (`flow/common/eco.tcl`) rescales the slow corner's capacitance by 0.88/1.12, but `adjust_rc` scales the extracted values, so that corner carried 0.786 of the typical capacitance, not 0.88 (handoff-1). Its hold repair saw lighter wires than sign-off does.
- The second top ECO round ran on the build folder of closure-2. Its make rules were changed so that the first round's results stay valid, and their dates were renewed by hand; a rebuild of both rounds from a clean build folder has not been run.
