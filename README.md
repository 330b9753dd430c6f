# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. The lane passes its whole sign-off run (SIGNOFF PASS, lane-signoff-9, and again on the same layout rebuilt from an empty build folder in lane-signoff-10 to lane-signoff-12). Release 1.0 is declared on the top layout top-fix-2 (commit 899580e): its whole sign-off run (top-signoff-13) passes every check but mutants (25 of 30 against 26) and the feature-cycle goal (2,970 cycles against 2,800), each after three recorded attempts, and its own checks pass but the layout check, which finds one 50 um empty square against 40 um (see Release).

The newest top, top-fix-6 (Closure-9 run record), comes from the flow at the head of `main` (commit b89f46d for the flow): the top's ECO round and last stage now read their parasitics from an extraction in a session of its own and route only the nets that they change, which took the top's stages after routing from 3 hours 10 minutes (make-signoff-4, make-signoff-7, top-trim-2) to 1 hour 20 minutes (top-eco-10, top-fix-6). It was built on the build folder of the clean run make-signoff-4, with only the changed stages rebuilt. It meets setup (+0.171 ns) and hold (+0.073 ns) flat at every corner in both modes and passes every own check (flat-timing-12, clock-report-13, layout-check-13, scan-check-13, xcheck-13). Its whole sign-off run, top-signoff-17, passed 24 checks (electrical, slack, clocks, IR drop and equivalence among them) with mutants open as before, and was stopped after 3 hours: the kernel had stopped one DRC deck for want of memory, and the decks that followed ran at a fifth of their speed near the machine's memory limit. DRC and the goals have no verdict on top-fix-6; its LVS check failed one item because the clone lacked the lane's sign-off folder, and a second LVS run with that folder was stopped unfinished (lvs-check-1, Closure-9 run record). The repair stage of the Closure-8 run record is gone, and its layout top-trim-2 was not signed off: its sign-off run top-signoff-16 was stopped by the kernel for want of memory, beside two flow runs.

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

The top's figures are those of its final layout, top-fix-2, built from commit 899580e (the RTL, synthesis and flow up to the ECO round are those of d58e9ae), with the bench of commit a555ba7; the lane's are those of lane-eco-4, signed off in lane-signoff-9.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **PASS**, 29 checks; mutants 26 of 30 with the lane testbench, 23 of 30 by the design's own bench, which binds at a release; the same layout rebuilt from an empty build folder passes again (28 checks, lock not applicable outside the checkout) | lane-signoff-9, lane-signoff-10 |
| Lane setup and hold, routed, every corner and mode | met | setup +0.166 ns, hold +0.073 ns | lane-signoff-9 |
| Lane die area (goal) | 1,324,000 to 1,378,000 um2 | 1,350,775 um2 (1,164.00 x 1,160.46 um) | lane-signoff-9 |
| Top sign-off | SIGNOFF PASS | **OPEN**: 28 checks pass; mutants and the feature-cycle goal open, as listed in `signoff/pending` | top-signoff-13 |
| Top setup, routed, every corner and mode | met | +0.146 ns (slow corner, `func`); +1.689 ns typical, +2.510 ns fast | top-signoff-13 |
| Top hold, routed, every corner and mode | met | +0.039 ns (fast corner); +0.083 ns typical, +0.127 ns slow | top-signoff-13 |
| Top electrical limits, clock slew, port skew | met; 150 ps, 0.5 ns | met; worst capacitance 296.4 fF against 300 fF, clock slew 102.3 ps at the typical corner, port skew 0.241 ns at the slow corner | top-signoff-13 |
| Top DRC, LVS, antennas, IR drop, equivalence, gate simulation | pass | pass; DRC in 5,812 s, IR drop 0.227% (2.72 mV), power 170.9 mW | top-signoff-13 |
| Flat setup and hold across the hierarchy, both modes, every corner | met | setup +0.146 ns, hold +0.073 ns at the least; top-to-lane buses +0.726 ns of hold at the least | flat-timing-8 |
| Round of 128 features | under 90,000 cycles | 89,738 | sim-8, top-signoff-13 |
| Longest feature | at most 2,800 cycles | **2,970 (missed)** | sim-8, top-signoff-13 |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | sim-8 |
| Iteration with its waits for rows | 160 cycles | **286** | sim-8 |
| Lane utilization on the final layout | 52% (51% to 53%) | 51.9% | layout-check-9 |
| Outline | stated at RTL freeze, 2,862.68 x 3,254.74 um | 2,862.72 x 3,254.58 um, 9.32 mm2, aspect 1.137; die-area goal passes | layout-check-9, top-signoff-13 |
| Plain channels between lanes | at most 40 um | **50 um** at the south end of the south arm; 30 um on the clean rebuild top-fix-3 | layout-check-9, layout-check-10 |
| Hold cells | at most 10% of cell area | lane 4.66%, top 4.02% | layout-check-9 |
| Lane tap spread | 0.15 ns | 0.013 ns at the slow corner | clock-report-9 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 3.485 ns at most, mean 3.292 ns (slow corner) | clock-report-9 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | 0.428 ns (slow), 0.262 ns (typical), 0.177 ns (fast) | clock-report-9 |
| Mean arrival of each top region against the lanes' | 0.10 ns | within 0.071 ns: regions 3.245 to 3.358 ns against the lanes' 3.287 ns (slow corner) | clock-report-9 |
| Skew inside a lane | 0.30 ns | 0.295 ns (slow view) | lane-eco-4 views |
| Top cells | planned 62,000, ceiling 93,000 | 61,895 logic cells; size passes | top-signoff-13 |
| Mutants caught | 26 of 30 | **top 25 of 30**, lane 26 of 30 (23 by the design's own bench) | top-signoff-13, lane-signoff-9 |
| Coverage, lines and branches | 90% | passes at both levels (top 99.6% and 99.1%) | top-signoff-13, lane-signoff-9 |
| Scan shift and four-state reset | pass | pass | scan-check-9, xcheck-9 |

### Newest layouts

The flow at the head of `main` builds the top as top-fix-6 (Closure-9 run record); the lane is lane-eco-5, the same layout as lane-eco-4. The own checks on it read sign-off's own extraction of both levels. Its picture, drawn from its DEF by `scripts/layout_picture.py` (`make pictures-final`, pictures-12), is `doc/pictures/ftrk_top_fix_6.png`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **PASS**, 28 checks (lock not applicable outside the checkout) | lane-signoff-12 |
| Top sign-off of top-fix-6 | SIGNOFF PASS | **no verdict**: 24 checks passed, mutants open (25 of 30, as before); stopped after 3 hours with DRC and the goals not ended, LVS failed on the lane's missing sign-off folder in the clone, and its second run was stopped unfinished | top-signoff-17, lvs-check-1 |
| Flat setup and hold, both modes, every corner | met | setup +0.171 ns (slow), +1.701 ns (typical), +2.527 ns (fast); hold +0.073 ns at the least (fast, inside the lanes); the lockup latch of lane 2 +0.129 ns | flat-timing-12 |
| Crossings between levels, fast corner | met | lanes' result chain into the top +0.245 ns of hold, top-to-lane buses +0.729 ns, lane to lane +1.090 ns | flat-timing-12 |
| Plain channels between lanes | at most 40 um | 30 um | layout-check-13 |
| Hold cells | at most 10% of cell area | lane 4.66%, top 3.98% | layout-check-13 |
| Lane utilization on the final layout | 52% (51% to 53%) | 51.9% | layout-check-13 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | 0.402 ns (slow), 0.240 ns (typical), 0.172 ns (fast) | clock-report-13 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 3.515 ns at most, mean 3.315 ns (slow corner) | clock-report-13 |
| Lane tap spread | 0.15 ns | 0.023 ns at the slow corner | clock-report-13 |
| Mean arrival of each top region against the lanes' | 0.10 ns | regions 3.257 to 3.384 ns against the lanes' 3.284 to 3.310 ns (slow corner) | clock-report-13 |
| Scan shift and four-state reset | pass | pass | scan-check-13, xcheck-13 |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. In a clean clone at commit c2d0ea8, with an environment of only `PATH`, `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE`, it passed in 23 minutes 5 seconds beside an LVS run of the sign-off command on 4 cores (ci-14, Closure-9 run record); at commit b6699f4 it passed in 19 minutes 28 seconds on an otherwise idle machine (ci-13, Closure-8 run record); at commit 5398b5b it passed in 26 minutes 28 seconds beside the top's last stage on 8 threads and the lane's sign-off on 6 cores (ci-12, Closure-8 run record). At commit d99c94b it passed in 21 minutes 49 seconds beside the lane's ECO round (ci-11, Closure-7 run record). In a clean clone at commit efb7cfc it passed in 21 minutes 14 seconds beside a DRC run of the sign-off command (ci-10, Closure-6 run record), at commit d58e9ae in 20 minutes 17 seconds beside the top's flow on 8 threads (ci-9), and at commit 80a9ed6 in 18 minutes 47 seconds on an otherwise idle machine (ci-8, Closure-5 run record). At commit 7ad8897 it took 29 minutes beside the top's ECO on 8 threads (ci-6), at commit 6795eb9 it took 33 minutes on a machine as busy (ci-5). The same checks in series took 43 minutes at commit 943e6bf. The aim is 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbenches in Verilator: every run of the top's, the directed run `aligned` with a lane timing probe, and the lane's own |
| `make trace` | the workload and ring runs with a monitor in the lanes and the fetch engine, and a summary of where the longest features spend their cycles |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, one ECO round on the routed layout (`flow/common/eco.tcl`, flow variant `eco`) and GDS; the top then takes a scripted last stage of timing and electrical fixes on its extracted wires (`flow/top/eco_fix.tcl`, flow variant `fix`), whose layout sign-off, the own checks and the hand-off read. The top's ECO round and last stage read their parasitics from an extraction in a session of its own and route only the nets that they change; the lane's round extracts in its own session and routes every net again, which keeps its layout. Each stage writes its final database, DEF and netlist with `flow/common/final_db.tcl`, without the flow's final report. The top's clock has nine regional taps on its H-tree |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, and the own checks, with the lane's sign-off and its parasitics for the own checks beside the top's flow, and the own checks beside the top's sign-off; each step's time goes to `build/signoff_steps.log`, and it fails if any step fails. With the present flow, a clean run should take about 5 hours 15 minutes from the steps' times in make-signoff-4 and the Closure-9 run record (the lane's flow 59 minutes, the top's 2 hours 25 minutes, the top's sign-off 1 hour 45 minutes); it has not been run from an empty folder. Run nothing heavy beside the top's sign-off: its DRC decks alone took the machine to 47.8 of its 48 GB in top-signoff-17, and top-signoff-16 was stopped by the kernel for want of memory beside two flow runs |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, which it empties first, each read back in a fresh session (handoff-5); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in the Closure-6 run record unless another record is named.

- Feature cycles: the longest feature takes 2,970 cycles against 2,800 (sim-8, top-signoff-13, top-signoff-17), and an iteration with its waits for rows up to 286 cycles against the requirements' 160 (sim-8, design review D1). Three attempts have missed the limit: the prefetch of 12 of 24 outstanding bursts (3,250, bench-1), the registered lane asks with level switches granted oldest first (2,970, bench-4), and a window order that fetches the nine row pairs of the first iteration first (2,934 cycles and 267 for the iteration in bench-8 on branch rtl-8, which is not merged, since it would change the RTL under the signed layout). The limit needs the next window fetched before a level ends, which needs a third window buffer in the lane (design review C3, D1, D2).
- Mutants: the bench catches 25 of 30 at the top against 26 (mutants-7-top, mutants-8-top, top-signoff-13, top-signoff-17). The five survivors left change no output, as runs/mutants_4.rst and runs/mutants_7.rst argue, but sign-off proves none of them. The tests that catch mutants 2 and 13 depend on the present cycle counts of their rounds. The lane reaches 26 of 30 only with its own testbench, which does not count at a release (23 of 30 otherwise, lane-signoff-9), so `signoff run --release` fails at both levels.
- Channel: release 1.0's layout top-fix-2 has a 50 um empty square at the south end of the south arm, against 40 um (layout-check-9). Its cause is the placer's filler cells, which take up the gap between the target density (0.49) and the utilization (46.9%) and gather at the die's edge behind the score line SRAM. The flow now places at 0.47, and the tops built since have no square over 30 um (layout-check-10 to layout-check-13); release 1.1's layout passes.
- Design review D7 stays open in the specification: the 0.5 ns hold budget of the lanes' bus inputs does not cover buses launched from top regions. On release 1.1's layout flat hold from top registers into the lanes is +0.729 ns at the least (flat-timing-12, Closure-9 run record).
- The round start takes up to 997 cycles, which the round's budget does not bound (design review D2).
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks.
- The lane's ECO round (`flow/common/eco.tcl` without `ECO_INCREMENTAL`) extracts in its own session, and its fast corner carries 0.786 of the extracted capacitance in place of sign-off's 0.88: `adjust_rc` scales by the ratio of its factor to the one that it last applied, and that path divides each factor by the one before (two trials, Closure-8 run record). The top's round and last stage read 1.12 and 0.88 from an extraction in a session of their own (Closure-9 run record). The lane keeps its reading so that its signed-off layout is kept; it also routes every net again, which the top's stages no longer do.
- The ECO round's clock split places a driver's copy at the centroid of its far loads, which left one `cfg_clk` flop 1,290 um from its driver (top-signoff-12). The last stage mends such pins after the round (three `cfg_clk` pins 520 to 1,233 um from their drivers on top-fix-6); the split was not changed, since it would change the lane's ECO.
- The top's reset distribution is the fanout tree that placement repair builds, with `sg13g2_buf_1` stages of up to 0.8 ns of slew (top-signoff-9). It meets recovery and removal, and a distribution sized for distance was not built.
- The steps that the ECO round and the last stage share are in `flow/common/eco_steps.tcl` (Closure-9 run record). One block of eight lines, which sizes up a buffer-family driver over a slew bound or puts a buffer beside it, still stands in both `flow/common/eco.tcl` and `flow/top/eco_fix.tcl` (`duplicates`, D3).
- top-fix-6 has no DRC or LVS verdict and no whole sign-off run: top-signoff-17 was stopped after 3 hours when its DRC decks ran near the machine's memory limit, and lvs-check-1 was stopped in its extraction (Closure-9 run record). The flow's detailed routes of the changed nets ended with no violations, which is the flow's own check, not sign-off's.
- `make signoff` ran once as one command from an empty build folder, with the flow of that time (make-signoff-4, commit d99c94b). Release 1.1's top was built on that build folder, with only the stages whose inputs changed rebuilt (Closure-9 run record). A run from an empty folder of the present flow has not been made; from the steps' times it should take about 5 hours 15 minutes, against 7 hours 15 minutes for the flow before it. Until it runs, no clean run gives SIGNOFF PASS or OPEN at the top.

## Release

Release 1.0 is declared on the best routed layouts, with the items above open: it is not a signed-off release. Its documents are those at the head of `main` that carries this section.

- Layouts: the top top-fix-2, built by `make final-top` from commit 899580e (the RTL, synthesis and flow up to the ECO round as at commit d58e9ae), with four copies of the lane layout lane-eco-4.
- Sign-off: top-signoff-13 on top-fix-2 gives SIGNOFF OPEN at `ftrk`, with mutants and the feature-cycle goal as the only open checks; lane-signoff-9 gives SIGNOFF PASS at `ftrk_lane`. `signoff run --release` was not run: with the top's two open items and the lane's mutant draw by the design's own bench (23 of 30), it fails at both levels.
- Own checks on these layouts: flat-timing-8, clock-report-9, scan-check-9 and xcheck-9 pass; layout-check-9 fails on the 50 um square.
- Hand-off views: `make handoff` builds, into `build/handoff/ftrk` and `build/handoff/ftrk_lane`, the GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins and an SDC for each mode, and reads each back in a fresh session; `make handoff HANDOFF_ONLY=1` takes the final layouts as they stand. handoff-5 built and read back every view of these layouts, and the integration notes quote its clock arrivals.
- Not done: a `make signoff` from an empty build folder that gives these layouts. The clean run make-signoff-4 (commit d99c94b) rebuilt the same lane and a top placed at a lower density. Its later tops top-fix-5 (top-signoff-15: one SRAM pin over its capacitance limit) and top-trim-2 (no sign-off verdict, top-signoff-16 stopped) are not released; top-fix-6, from the present flow, is described above (Closure-9 run record).
