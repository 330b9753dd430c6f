# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. Both levels have been taken from synthesis to GDS, through a scripted ECO on the routed layout, and through the sign-off command (runs/closure_1.rst). The lane passes 27 checks and stays open only on mutants (lane-signoff-5). The top passes LVS, IR drop, the electrical limits and hold on its SRAM inputs, and misses setup by 0.523 ns, hold by 0.020 ns on two scan inputs, clock slew on one pin, the cell ceiling, mutants, and two logic comparisons (top-signoff-5, whose DRC did not finish; the layout before the ECO passed DRC in top-signoff-4). The RTL is frozen at commit 95aa0ce.

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | **OPEN**: 27 checks pass, mutants open | lane-signoff-5 |
| Lane setup and hold, routed, every corner and mode | met | setup +0.268 ns, hold +0.064 ns | lane-signoff-5 |
| Lane DRC, LVS, antennas, IR drop, electrical limits, gate simulation, equivalence | clean, 1.5% | passed | lane-signoff-5 |
| Top setup, routed, slow corner | met | **-0.523 ns, 79 endpoints** (flat: -0.418 ns in func, -0.071 ns in shift) | top-signoff-5, flat-timing-2 |
| Top hold, routed, every corner | met | **-0.020 ns (fast), -0.015 ns (typical)** on 2 scan inputs; +0.018 ns at the slow corner (flat) | top-signoff-5, flat-timing-2 |
| Top sign-off checks | pass | **21 pass; open: size, slack, clocks, mutants, equiv, rtl; drc, levels and record not finished (run cut off)** | top-signoff-5 |
| Top DRC | clean | clean before the ECO; **not finished** after it | top-signoff-4; top-signoff-5 |
| Round of 128 features | under 90,000 cycles | 89,316 | lane-signoff-5 (bench) |
| Longest feature | at most 2,800 cycles | **3,250 (missed)** | lane-signoff-5 (bench) |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | lane-signoff-5 (bench) |
| Lane utilization on the final layout | 52% | 55.2% (the check asks at least 52%); exactly 52% needs a 1,164.38 x 1,160.70 um lane | layout-check-3 |
| Outline at 52% lane utilization | stated at RTL freeze | 2,862.68 x 3,254.74 um, 9.32 mm2, aspect 1.14 (built: 2,809.44 x 3,201.66 um) | layout-check-2 |
| Outline aspect | 1.0 to 1.2 | 1.14 | layout-check-3 |
| Plain channels between lanes | at most 40 um | largest empty square 30 um | layout-check-3 |
| Hold cells | at most 10% of cell area | lane 4.89%, top 2.32% | layout-check-3 |
| Lane tap spread | 0.15 ns | 0.035 ns (slow corner, extracted) | clock-report-2 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.283 ns at most, mean 3.749 ns (slow corner) | clock-report-2 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **0.954 ns** (slow corner; 0.618 ns at the typical corner) | clock-report-2 |
| Skew inside a lane | 0.30 ns | **0.40 ns** (lane view: 1.439 to 1.835 ns) | lane-eco-2 views |
| Top cells (sign-off ceiling 48,000) | about 16,000 planned | **61,654 (over the ceiling)** | top-signoff-5 |
| Mutants caught | 26 of 30 | top 23 of 30, lane 23 of 30 | top-signoff-5, lane-signoff-5 |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, lane 99.4% and 99.6% | coverage-1; passes in both sign-off runs |

## Using the repository

You need the machine's installed tools: `signoff` (the sign-off command, which this project needs and does not contain), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. Python 3 runs the model with its standard library only.

The test command, which CI runs, is:

    make ci

It took 23 minutes in a clean clone at commit a23860c. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with the flow and floorplan checks, and `signoff run --early` on the placed lane and on the synthesised top. Other targets:

| Target | What it does |
|---|---|
| `make sim` | the RTL testbench, every run, in Verilator |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan, power grid and placement of each level |
| `make pictures`, `make pictures-final` | layout pictures of both levels, placed and routed |
| `make floorplan-check` | both placed levels against the floorplan and scan targets |
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill, the ECO on the routed layout (`flow/common/eco.tcl`, the flow variant `eco`) and GDS |
| `make signoff` | both levels to GDS, the sign-off command at both levels, then the own checks below (not yet run whole in one command, see runs/first_pass_2.rst) |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in runs/closure_1.rst unless another record is named.

- Top setup (top-signoff-5): -0.523 ns at the slow corner, 79 endpoints. The worst path runs from `res_tready` through a chain of 27 `rebuffer` cells that the ECO's setup repair strung on the placement's estimates; the fetch engine's request paths into `ar_index` and `ar_first` miss by 0.22 to 0.42 ns. Before the ECO the top missed by 0.314 ns (top-signoff-4). The chain is to be taken out and the request paths repaired on extracted parasitics in a next ECO. Flat timing gives -0.418 ns in `func` and -0.071 ns in `shift` (flat-timing-2); it reads no port budget on `res_tready`, and every crossing between taps meets.
- Top hold (top-signoff-5): two scan inputs miss at the fast corner, `u_ransac.mask[109]/SCD` by 0.020 ns and `u_ring.status_seen/SCD` by 0.013 ns (the first also by 0.015 ns at the typical corner); the second sits behind the clock pin with too much slew. Hold on the table and RANSAC scratch SRAM inputs, which missed by up to 0.195 ns before the ECO, is met.
- Top clock slew: one register clock pin (`u_ring.status_seen`) reaches 180.8 ps against 150 ps at the typical corner. Its driver read 0.155 ns at the slow corner before the ECO, under the ECO's bound of 0.16 ns, and the full detailed route of the ECO moved it over.
- The detailed router of this OpenROAD cannot take up a routed database where it stands (DRT-1010 on untouched nets, then no convergence), so the ECO routes every signal net again along the global route's guides. That also moves clock wires: the ECO's repairs, made on the wires before it, cannot see those shifts.
- Flat clock skew (clock-report-2): 0.954 ns against 0.6 ns at the slow corner, 0.920 ns before the ECO (clock-report-1). The lanes' registers arrive at 3.33 to 3.76 ns and the top's at 3.55 to 4.28 ns. The ECO's balance pulled the latest gated groups in by 0.137 ns as planned, but in the trial top-eco-1 the full detailed route made RANSAC's mask, best-mask and map groups 0.25 ns later, to the same 4.28 ns that top-eco-2 reaches. Three buffers at each lane tap, tried in top-eco-1, moved the taps by 0.50 to 0.65 ns and over the 0.15 ns spread limit, and were dropped.
- The lockup latches ahead of the lanes' scan_in[4] make the equivalence check fail on those four lane inputs. The scan shift simulation passes through them (make scan-check: lane 5 chains, top 21, flat 21 with 24,900 flops; scan-check-3).
- The RTL-to-layout comparison left the next state of 6 Harris registers undecided (top-signoff-3), which counts as a failure.; top-signoff-5 gives the same six registers, and notes that every difference comes through them.
- The lane's clock tree spreads 0.40 ns against its 0.30 ns budget, because the tree builder leaves the registers behind clock gates early. The top balances its gated branches by script (flow/top/gate_balance.tcl and, in the ECO, flow/top/eco_balance.tcl), and the lane does not yet.
- The lane is 55.2% full on the final layout. The outline at exactly 52% (2,862.68 x 3,254.74 um) is stated in the specification, and the built die stays 2,809.44 x 3,201.66 um.
- The H-tree's nets carry a Metal5 rule, and the router chooses their layers: a clock layer range holds the whole tree of 3,900 nets to the upper layers. TopMetal1 keeps its own 1.64 um rule (see the specification, Clocking).
- The longest feature takes 3,250 cycles against 2,800, because the four lanes switch levels together at the round start (design review S5).
- The top's own logic is 61,654 cells, over the sign-off ceiling of 48,000 and far from the plan's 16,000. The fetch engine (about 24,500 cells) and RANSAC (about 15,000) are the largest units.
- Mutants: the bench catches 23 of 30 at each level, against 26. The survivors and the reason each stays are in `runs/mutants_2.rst`.
- The bench's workload run has five frames, where the review asked for eight, and measures RANSAC at 16 hypotheses, not 64. The first iteration of each level waits about 40 cycles for window rows (C3), and `m_axi_rready` back-pressure has not been measured at random read latency (C4).
- `make signoff` has not been run whole in one command. Its steps were run one by one, with the commands of its recipes, on the layouts of this record; the base layouts predate the ECO stage and were not rebuilt.
- The drc check of sign-off notes that it did not check density.
