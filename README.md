# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. The lane passes its whole sign-off run (SIGNOFF PASS, lane-signoff-9). The top was rebuilt from synthesis with the round logic's compare in a flop, its clock gates moved to their registers, and a new order of the west arm's SRAMs, and its routed layout took one ECO round (top-eco-6, run record Closure-5). Its whole sign-off run passes DRC, LVS, IR drop, equivalence, gate simulation and setup, and fails on hold (-0.147 ns on 3 endpoints), one capacitance (307 fF against 300), port skew (0.570 ns against 0.5) and clock slew at the typical corner (215.8 ps against 150 on 4 pins) (top-signoff-10). All but the capacitance come from one clock gate that legalization left 780 um from its own tree. A second ECO round that buffered the gate fixed the clocks but clocked the stage 0.55 ns early and missed hold on 17 endpoints (top-signoff-11), so it was taken out again. The top stays open on mutants (25 of 30) and the feature-cycle goal (2,970 against 2,800). Release 1.0 is not declared (see Release).

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

The top's figures are those of its final layout, top-eco-6, built from commit cd98a56 (the flow files are the same at dbf87e6), with the bench of commit a555ba7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **PASS**, 29 checks; mutants 26 of 30 with the lane testbench, 23 of 30 by the design's own bench, which binds at a release | lane-signoff-9 |
| Lane setup and hold, routed, every corner and mode | met | setup +0.166 ns, hold +0.073 ns | lane-signoff-9 |
| Lane die area (goal) | 1,324,000 to 1,378,000 um2 | 1,350,775 um2 (1,164.00 x 1,160.46 um) | lane-signoff-9 |
| Top sign-off | SIGNOFF PASS | **FAIL**: 25 checks pass, DRC, LVS and setup among them; hold, electrical and clocks fail; mutants and the feature-cycle goal open | top-signoff-10 |
| Top setup, routed, every corner and mode | met | +0.105 ns (slow corner, `func`) | top-signoff-10 |
| Top hold, routed, every corner and mode | met | **-0.147 ns** (slow corner, 3 endpoints from Harris stage 9 to stage 10; -0.093 ns at the fast corner) | top-signoff-10 |
| Top electrical limits | met | **one pin at 307 fF** against 300 fF (`u_harris.direct_carry9[22]`, with antenna diodes) | top-signoff-10 |
| Top clock slew and port skew | 150 ps, 0.5 ns | **215.8 ps** at the typical corner on 4 pins; **0.570 ns** port skew at one register of Harris stage 10 | top-signoff-10 |
| Flat setup across the hierarchy | met | met in both modes at every corner, +0.105 ns | flat-timing-6 |
| Flat hold across the hierarchy | met | **-0.147 ns** (the paths above); 20 endpoints unconstrained in `func` | flat-timing-6 |
| Top DRC | clean | passed | top-signoff-10 |
| Top LVS, antennas, IR drop, equivalence, gate simulation | pass | passed; power 171.6 mW | top-signoff-10 |
| Round of 128 features | under 90,000 cycles | 89,738 | sim-8 |
| Longest feature | at most 2,800 cycles | **2,970 (missed)** | sim-8 |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | sim-8 |
| Iteration with its waits for rows | 160 cycles | **286** | sim-8 |
| Lane utilization on the final layout | 52% (51% to 53%) | 51.9% | layout-check-7 |
| Outline | stated at RTL freeze, 2,862.68 x 3,254.74 um | 2,862.72 x 3,254.58 um, 9.32 mm2, aspect 1.137; die-area goal passes | layout-check-7, top-signoff-10 |
| Plain channels between lanes | at most 40 um | **50 um** at the south end of the south arm (85 um before) | layout-check-7 |
| Hold cells | at most 10% of cell area | lane 4.66%, top 4.88% | layout-check-7 |
| Lane tap spread | 0.15 ns | 0.026 ns at the slow corner | clock-report-7 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.296 ns at most, mean 3.301 ns (slow corner) | clock-report-7 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **1.206 ns** at the slow corner, from Harris stage 10; 0.503 ns without its registers | clock-report-7 |
| Mean arrival of each top region against the lanes' | 0.10 ns | **two regions late**: west outer 0.18 ns and south inner 0.12 ns after the lanes' mean of 3.28 ns; the other seven within 0.06 ns | clock-report-7 |
| Skew inside a lane | 0.30 ns | 0.295 ns (slow view) | lane-eco-4 views |
| Top cells | planned 62,000, ceiling 93,000 | size passes | top-signoff-10 |
| Mutants caught | 26 of 30 | **top 25 of 30**, lane 26 of 30 (23 by the design's own bench) | mutants-8-top, lane-signoff-9 |
| Coverage, lines and branches | 90% | passes at both levels | top-signoff-10, lane-signoff-9 |
| Scan shift and four-state reset | pass | pass | scan-check-7, xcheck-7 |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It runs the model's self-test and then three streams side by side: `signoff run --only lock,design,bench,coverage,mutants` at the top (7 cores) and in the lane (5 cores), and the lane through global placement with the flow and floorplan checks, followed by `signoff run --early` on the placed lane and on the synthesised top. In a clean clone at commit 80a9ed6, with an empty home, it passed in 18 minutes 47 seconds (ci-8, Closure-5 run record), and at commit 7bb94c8 in 20 minutes 22 seconds (ci-7). At commit 7ad8897 it took 29 minutes beside the top's ECO on 8 threads (ci-6), at commit 6795eb9 it took 33 minutes on a machine as busy (ci-5). The same checks in series took 43 minutes at commit 943e6bf. The aim is 20 minutes.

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
| `make handoff` | the hand-off views of both levels from their final layouts (GDS, abstract, netlists, Liberty and SPEF at each corner, an SDC for each mode) in `build/handoff`, each read back in a fresh session (handoff-1, handoff-3); `HANDOFF_ONLY=1` takes the final layouts as they stand |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in the Closure-5 run record unless another record is named.

- Top hold (top-signoff-10, flat-timing-6): -0.147 ns at the slow corner and -0.093 ns at the fast corner on 3 and 4 endpoints from Harris stage 9 to stage 10. The clock gate of stage 10 (`u_harris.g_stage_gate[10]`) was moved to its registers' centre before the tree, which lay inside lane 0, and legalization then put it 780 um from the tree built there. It drives that wire with 1.38 ns of slew, so stage 10 is clocked 1.0 ns after its region. The same gate sets the port skew (0.570 ns) and the flat skew (1.206 ns, clock-report-7). A second ECO round that buffered its output (top-eco-7) fixed the port skew and the clock slew but clocked the stage 0.55 ns early, since the round's own timing saw no parasitics on the new nets, and hold then missed on 17 endpoints by up to 0.194 ns (top-signoff-11). The next rebuild should place each gate at the register nearest its registers' centre, or beside its own tree's root after the tree.
- Top clock slew (top-signoff-10): 215.8 ps against 150 ps at the typical corner on 4 clock pins of `u_harris.row0`. The second ECO round's driver splits met it.
- Top capacitance (top-signoff-10): `u_harris.direct_carry9[22]` drives 307 fF against 300 fF, with the antenna diodes that the ECO's detailed route put on its net.
- Channel (layout-check-7): a 50 um empty square at the south end of the south arm beside the score line SRAM, against 40 um. The new order of the west arm's SRAMs took the 85 um square of closure-4 away.
- Flat `func` (flat-timing-6): 20 endpoints unconstrained, the `SCD` pins of the first flop of each lane chain. The `func` cut through the lanes' `scan_in` pins applies where the lanes are flat, where the path from the top's `scan_in` ports is whole and could be timed. The fix changes the SDC, a synthesis input, and waits for the next rebuild.
- Clock gate placement: a gate moved to its registers' centre before the tree is taken away from its tree again where that centre lies inside a lane or an SRAM (`u_harris.g_stage_gate[10]`, 780 um). The second ECO round buffers such a gate. The next rebuild should move each gate to the register nearest the centre, or next to its own tree's root after the tree.
- The longest feature takes 2,970 cycles against 2,800 (sim-8), and an iteration with its waits for rows up to 286 cycles against the requirements' 160 (sim-8, design review D1). Three attempts have missed the limit: the prefetch of 12 of 24 outstanding bursts (3,250, bench-1), the registered lane asks with level switches granted oldest first (2,970, bench-4), and a window order that fetches the nine row pairs of the first iteration first (2,934 cycles and 267 for the iteration in bench-8 on branch rtl-8, which is not merged, since it would change the RTL under the layout being signed off). The limit needs the next window fetched before a level ends, which needs a third window buffer in the lane (design review C3, D1, D2).
- Design review D6 and D7 are open. A clock gate whose registers lie in two arms has its centroid inside a lane or an SRAM, which is the case of stage 10 above, and needs one gate for each region. The window buses and level commands leave top registers on region taps, which may lie 0.21 ns from a lane tap, so the lane's 0.5 ns hold budget on them needs 0.06 ns more.
- The round start takes up to 997 cycles, which the round's budget does not bound (design review D2).
- Mutants: the bench catches 25 of 30 at the top against 26 (mutants-7-top, mutants-8-top). The five survivors left change no output, as runs/mutants_4.rst and runs/mutants_7.rst argue, but sign-off proves none of them. The tests that catch mutants 2 and 13 depend on the present cycle counts of their rounds. The lane reaches 26 of 30 only with its own testbench, which does not count at a release (23 of 30 otherwise, lane-signoff-9).
- The functional comparisons (equiv, rtl) hold the lanes' scan inputs at 0 beside `scan_en`, since the layout feeds each lane's `scan_in[4]` through a lockup latch that the RTL lacks.
- The ECO's fast corner (`flow/common/eco.tcl`) rescales the slow corner's capacitance by 0.88/1.12, and whether `adjust_rc` scales the extracted values or the last ones decides whether that corner carries 0.88 or 0.786 of the typical capacitance (handoff-1 read the second). The fix changes an input of the lane's ECO and waits for the next rebuild.
- The top's reset distribution is the fanout tree that placement repair builds, with `sg13g2_buf_1` stages of up to 0.8 ns of slew (top-signoff-9). It meets recovery and removal, and a distribution sized for distance was not built.
- `make signoff` runs its steps side by side and logs their times, but it has not run as one command from an empty build folder. The layouts of this record were built by its steps in turn on the surviving build folder.

## Release

Release 1.0 is not declared. It is to be declared on the layout that a clean `make signoff` signs off, or, where misses stand after three attempts, on the best routed layout with those misses listed. The best routed top, top-eco-6, misses hold, one capacitance, clock slew and port skew, none of which has had three attempts, so no release is declared on it. The hand-off views of both levels were built from the final layouts with `make handoff HANDOFF_ONLY=1` (handoff-3) and each was read back. The integration notes quote their clock arrivals. Nothing here is a released view.
