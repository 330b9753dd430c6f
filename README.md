# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. The lane passes its whole sign-off run (SIGNOFF PASS, lane-signoff-9, and again on the same layout rebuilt from an empty build folder in lane-signoff-10 to lane-signoff-12). Release 1.0 is declared on the top layout top-fix-2 (commit 899580e): its whole sign-off run (top-signoff-13) passes every check but mutants (25 of 30 against 26) and the feature-cycle goal (2,970 cycles against 2,800), each after three recorded attempts, and its own checks pass but the layout check, which finds one 50 um empty square against 40 um (see Release).

The newest top, top-fix-5 (commit 5398b5b, make-signoff-7, Closure-8 run record), is make-signoff-4's clean rebuild with its last stage run again, which now repairs setup and hold on its own extraction of the routed wires. It meets setup (+0.067 ns) and hold (+0.073 ns flat) at every corner in both modes, and passes every own check, the channel rule included (30 um). Its whole sign-off run (top-signoff-15) passes 25 checks, DRC, LVS and IR drop among them. It fails the electrical check, and the slack check only on the pending row for the top's slack, which nothing failed under and which is now removed. One SRAM output drives 78.14 fF against its 64 fF limit after the last stage's full route. A new stage after it (flow variant `trim`, `flow/top/eco_trim.tcl`) buffers such pins on the extracted wires and routes only the changed nets; on top-fix-5 it added five buffers and routed ten nets again with every other wire kept (top-trim-2, commit 87bf61c), and the sign-off command's electrical, slack and antenna checks then pass on it (trim-check-1). Every own check passes on it too; that layout, which the head of `main` builds, has had no whole sign-off run yet.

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

The flow at the head of `main` builds the top through one more stage, the repair stage (top-trim-2, commit 87bf61c), on top-fix-5 (commit 5398b5b, make-signoff-7). The figures below come from those runs, recorded in the Closure-8 run record; the lane is lane-eco-5, the same layout as lane-eco-4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **PASS**, 28 checks (lock not applicable outside the checkout) | lane-signoff-12 |
| Top sign-off of top-fix-5 | SIGNOFF PASS | **FAIL**: 25 checks pass (DRC in 6,154 s, LVS, IR drop 0.21%, power 171.7 mW); electrical fails on one SRAM pin; mutants and the feature-cycle goal open | top-signoff-15 |
| Top setup and hold, routed, every corner and mode | met | setup +0.067 ns (slow corner, `func`, a clock gate's enable in the Harris selection), hold +0.090 ns (fast corner) | top-signoff-15, trim-check-1 |
| Top electrical limits | met | top-fix-5: one SRAM output at 78.14 fF against 64 fF; top-trim-2: met | top-signoff-15, trim-check-1 |
| Flat setup and hold, both modes, every corner | met | setup +0.067 ns, hold +0.073 ns at the least; the lockup latch of lane 2 +0.140 ns | flat-timing-10 |
| Plain channels between lanes | at most 40 um | 30 um | layout-check-11 |
| Hold cells | at most 10% of cell area | lane 4.66%, top 4.09% | layout-check-11 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | 0.400 ns (slow), 0.233 ns (typical), 0.171 ns (fast) | clock-report-11 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 3.517 ns at most, mean 3.317 ns (slow corner) | clock-report-11 |
| Lane tap spread | 0.15 ns | 0.020 ns at the slow corner | clock-report-11 |
| Mean arrival of each top region against the lanes' | 0.10 ns | regions 3.261 to 3.390 ns against the lanes' 3.288 to 3.315 ns (slow corner) | clock-report-11 |
| Scan shift and four-state reset | pass | pass | scan-check-11, xcheck-11 |

top-trim-2 has had the sign-off command's electrical, slack and antenna checks alone (trim-check-1), not a whole run; every own check passes on it with the figures above (flat-timing-11, clock-report-12, layout-check-12, scan-check-12, xcheck-12).

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. In a clean clone at commit b6699f4, with an empty environment, it passed in 19 minutes 28 seconds on an otherwise idle machine (ci-13, Closure-8 run record); at commit 5398b5b it passed in 26 minutes 28 seconds beside the top's last stage on 8 threads and the lane's sign-off on 6 cores (ci-12, Closure-8 run record). At commit d99c94b it passed in 21 minutes 49 seconds beside the lane's ECO round (ci-11, Closure-7 run record). In a clean clone at commit efb7cfc it passed in 21 minutes 14 seconds beside a DRC run of the sign-off command (ci-10, Closure-6 run record), at commit d58e9ae in 20 minutes 17 seconds beside the top's flow on 8 threads (ci-9), and at commit 80a9ed6 in 18 minutes 47 seconds on an otherwise idle machine (ci-8, Closure-5 run record). At commit 7ad8897 it took 29 minutes beside the top's ECO on 8 threads (ci-6), at commit 6795eb9 it took 33 minutes on a machine as busy (ci-5). The same checks in series took 43 minutes at commit 943e6bf. The aim is 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbenches in Verilator: every run of the top's, the directed run `aligned` with a lane timing probe, and the lane's own |
| `make trace` | the workload and ring runs with a monitor in the lanes and the fetch engine, and a summary of where the longest features spend their cycles |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, one ECO round on the routed layout (`flow/common/eco.tcl`, flow variant `eco`) and GDS; the top then takes a scripted last stage of timing and electrical fixes on its extracted wires (`flow/top/eco_fix.tcl`, flow variant `fix`), which routes every signal net again, and a repair stage (`flow/top/eco_trim.tcl`, flow variant `trim`) that mends electrical limits on the extracted wires and routes only the nets that it changes; sign-off, the own checks and the hand-off read the repair stage's layout; the top's clock has nine regional taps on its H-tree |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, and the own checks, with the lane's sign-off beside the top's flow and the own checks beside the top's sign-off; each step's time goes to `build/signoff_steps.log`, and it fails if any step fails. From an empty build folder the lane's flow took 63 minutes and the top's flow 3 hours 29 minutes after it (make-signoff-4); the top's sign-off took 1 hour 40 minutes on the earlier layout (top-signoff-13), so a whole clean run takes about 6 hours 20 minutes |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, which it empties first, each read back in a fresh session (handoff-5); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in the Closure-6 run record unless another record is named.

- Feature cycles: the longest feature takes 2,970 cycles against 2,800 (sim-8, top-signoff-13), and an iteration with its waits for rows up to 286 cycles against the requirements' 160 (sim-8, design review D1). Three attempts have missed the limit: the prefetch of 12 of 24 outstanding bursts (3,250, bench-1), the registered lane asks with level switches granted oldest first (2,970, bench-4), and a window order that fetches the nine row pairs of the first iteration first (2,934 cycles and 267 for the iteration in bench-8 on branch rtl-8, which is not merged, since it would change the RTL under the signed layout). The limit needs the next window fetched before a level ends, which needs a third window buffer in the lane (design review C3, D1, D2).
- Mutants: the bench catches 25 of 30 at the top against 26 (mutants-7-top, mutants-8-top, top-signoff-13). The five survivors left change no output, as runs/mutants_4.rst and runs/mutants_7.rst argue, but sign-off proves none of them. The tests that catch mutants 2 and 13 depend on the present cycle counts of their rounds. The lane reaches 26 of 30 only with its own testbench, which does not count at a release (23 of 30 otherwise, lane-signoff-9), so `signoff run --release` fails at both levels.
- Channel: the release layout top-fix-2 has a 50 um empty square at the south end of the south arm, against 40 um (layout-check-9). Its cause is the placer's filler cells, which take up the gap between the target density (0.49) and the utilization (46.9%) and gather at the die's edge behind the score line SRAM. The flow now places at 0.47, and the rebuilt tops top-fix-3 and top-fix-5 have no square over 30 um (layout-check-10, layout-check-11).
- Newest top (top-fix-5, make-signoff-7, Closure-8 run record): its whole sign-off run (top-signoff-15) passes 25 checks and fails the electrical check on one SRAM output, beside the open mutants and feature-cycle goal. The last stage routes every signal net again after its repairs, and that route lengthened one SRAM output's net (`u_harris.u_sram_tensor1.u_macro/A_DOUT[30]`, one load 650 um away) from 56.98 fF to 78.14 fF against the SRAM view's 64 fF. It takes no row in `signoff/pending`, since the layout that the head of `main` builds passes that check (trim-check-1). The repair stage (`flow/top/eco_trim.tcl`) mends it on top-trim-2, where the sign-off command's electrical, slack and antenna checks pass (trim-check-1); every own check passes on it, and the whole sign-off run and the hand-off have not been run on top-trim-2. The ECO round and the last stage route every net again because they extract in the session in which they route, and OpenRCX rewrites the wires that the router then cannot read back (DRT-1010); the repair stage extracts in a session of its own and routes only what it changes.
- Design review D7 stays open in the specification: the 0.5 ns hold budget of the lanes' bus inputs does not cover buses launched from top regions. On this layout flat hold from top registers into the lanes is +0.726 ns at the least (flat-timing-8).
- The round start takes up to 997 cycles, which the round's budget does not bound (design review D2).
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks.
- The ECO round's fast corner (`flow/common/eco.tcl`) carries 0.786 of the extracted capacitance in place of sign-off's 0.88: `adjust_rc` scales by the ratio of its factor to the one that it last applied, and the round divides each factor by the one before (two trials, Closure-8 run record). The last stage and the repair stage give each factor as it stands; the round keeps its reading until a lane rebuild, since the file is an input of the lane's ECO.
- The ECO round's clock split places a driver's copy at the centroid of its far loads, which left one `cfg_clk` flop 1,290 um from its driver (top-signoff-12). The last stage mends such pins after the round; the split in `flow/common/eco.tcl` was not changed, since that file is an input of the lane's ECO.
- The top's reset distribution is the fanout tree that placement repair builds, with `sg13g2_buf_1` stages of up to 0.8 ns of slew (top-signoff-9). It meets recovery and removal, and a distribution sized for distance was not built.
- The ECO round (`flow/common/eco.tcl`), the last stage (`flow/top/eco_fix.tcl`) and the repair stage (`flow/top/eco_trim.tcl`) each keep their own copy of the extraction, the legalization of changed cells alone and the antenna rounds, as the `duplicates` tool lists. They share no file because an edit of a stage's script reruns that stage, and an edit of `flow/common/eco.tcl` reruns the lane's ECO; the copies are to be joined at the next rebuild that reruns those stages anyway.
- `make signoff` ran once as one command from an empty build folder (make-signoff-4, commit d99c94b). make-signoff-7 ran it again on that build folder at commit 5398b5b, where only the changed last stage and the steps after it were rebuilt. A run from an empty folder of the present flow, with the repair stage, takes about 6 hours 20 minutes and has not been made; until then no clean run gives SIGNOFF PASS at the top.

## Release

Release 1.0 is declared on the best routed layouts, with the items above open: it is not a signed-off release. Its documents are those at the head of `main` that carries this section.

- Layouts: the top top-fix-2, built by `make final-top` from commit 899580e (the RTL, synthesis and flow up to the ECO round as at commit d58e9ae), with four copies of the lane layout lane-eco-4.
- Sign-off: top-signoff-13 on top-fix-2 gives SIGNOFF OPEN at `ftrk`, with mutants and the feature-cycle goal as the only open checks; lane-signoff-9 gives SIGNOFF PASS at `ftrk_lane`. `signoff run --release` was not run: with the top's two open items and the lane's mutant draw by the design's own bench (23 of 30), it fails at both levels.
- Own checks on these layouts: flat-timing-8, clock-report-9, scan-check-9 and xcheck-9 pass; layout-check-9 fails on the 50 um square.
- Hand-off views: `make handoff` builds, into `build/handoff/ftrk` and `build/handoff/ftrk_lane`, the GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins and an SDC for each mode, and reads each back in a fresh session; `make handoff HANDOFF_ONLY=1` takes the final layouts as they stand. handoff-5 built and read back every view of these layouts, and the integration notes quote its clock arrivals.
- Not done: a `make signoff` from an empty build folder that gives these layouts. The clean run make-signoff-4 (commit d99c94b) rebuilt the same lane and a top placed at a lower density. make-signoff-7 (commit 5398b5b) then rebuilt its last stage on that build folder: top-fix-5 meets timing and every own check but misses one SRAM pin's capacitance limit (top-signoff-15), and the repair stage's layout top-trim-2 (commit 87bf61c), which mends it, has had three sign-off checks only. Neither is released.
