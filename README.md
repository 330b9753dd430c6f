# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

![Top level after placement: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_place.png)

The design is **not signed off**. It has been taken through placement at both levels; clock tree, routing and sign-off are the next work, and the open items are listed below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed setup at the slow corner, `func` (within 5% of 8.5 ns) | WNS no worse than -0.43 ns | lane +0.054 ns, TNS 0; top +0.163 ns, TNS 0 | top-place-4 |
| Placed setup, `shift` | met | lane +2.559 ns; top +0.041 ns | top-place-4 |
| Round of 128 features | under 90,000 cycles | 89,316 | bench `+test=workload`, commit 95aa0ce |
| Longest feature | at most 2,800 cycles | **3,250 (missed)** | bench `+test=workload`, commit 95aa0ce |
| Iteration beyond streaming the patch | at most 32 cycles | 29, not counting waits for rows (first iterations wait about 40 more, review C3) | bench `+test=workload`, commit 95aa0ce |
| Lane utilization on the final layout | 52% | 48.0% at placement (final layout not built) | top-place-4 |
| Outline aspect | 1.0 to 1.2 | 1.14 (2809.44 x 3201.66 um) | top-place-4 |
| Plain channels between lanes | at most 40 um | **largest empty square 50 um (165 um before the even spread)** | top-place-4 |
| Lane cells (plan) | about 16,000 | 29,070 logic cells, 389,735 um2 | lane-place-1 |
| Top cells (plan; sign-off ceiling 48,000) | about 16,000 | **61,659 (over the ceiling)** | top synthesis, commit 95aa0ce |
| Mutants caught | 26 of 30, 14 of 20 control | top 21 of 30, lane 22 of 30 | mutants-2 |
| Clock insertion, skew, tap spread | 5.1 ns, 0.6 ns, 0.15 ns | not measured (no clock tree yet) | |
| Hold buffers, IR drop | 10% of cell area, 1.5% per level | not measured | |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It took 16.5 minutes in a clean clone at commit 4033cb7. It runs the model's self-test, `signoff run --only lock,design,bench,mutants` at both levels, the lane through global placement with the flow and floorplan checks, and `signoff run --early` on the placed lane and on the synthesised top. Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbench, every run, in Verilator |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures` | layout pictures of both placed levels |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

- Clock tree, routing, GDS and the whole sign-off have not been run at either level.
- The longest feature takes 3,250 cycles against 2,800, because the four lanes switch levels together at the round start (design review S5).
- The top's own logic is 61,659 cells, over the sign-off ceiling of 48,000 and far from the plan's 16,000. The fetch engine (about 24,500 cells) and RANSAC (about 15,000) are the largest units. The plan's cell counts and floorplan were corrected to the synthesised sizes.
- Mutants: the bench catches 21 of 30 at the top and 22 of 30 at the lane, against 26. The survivors and the reason each stays are in `runs/mutants_2.rst`.
- The bench's workload run has five frames, where the review asked for eight, and measures RANSAC at 16 hypotheses, not 64.
- The placed top leaves one empty square of 50 um at the east end of the east arm against the 40 um rule, so `make floorplan-check` fails on the top (design review C1).
- The first iteration of each level waits about 40 cycles for window rows because the write pacing delivers a row pair every 20 cycles (C3), and `m_axi_rready` back-pressure has not been measured at random read latency (C4).
- Open rows are listed in `signoff/pending`.
