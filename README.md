# stanchion-ftrk

stanchion-ftrk is the feature tracker of a lander's terrain-relative navigation ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It finds up to 128 Harris corners in each 8-bit frame 512 pixels wide and 128 to 512 rows tall, tracks them back into the previous frame with pyramidal Lucas-Kanade in four lanes that read a frame store over a 64-bit AXI4 port, fits a homography with RANSAC, and sends correspondences, inlier mask and homography out on a 64-bit AXI4-Stream. The top level `ftrk` holds detection, the fetch engine, RANSAC and six SRAMs; the lane `ftrk_lane` (three SRAMs) is hardened once and placed four times, mirrored into the quadrants.

The design is **not signed off**. Both levels have been taken from synthesis to GDS and through the sign-off command (runs/first_pass_2.rst). The lane meets setup and hold at every corner and mode and passes 25 checks, and stays open on the template SRAM's address slew and on mutants. The top's results and misses are listed below and in `signoff/pending`. The RTL is frozen at commit 95aa0ce.

![Top level after routing: four lanes in the quadrants, top logic and SRAMs on the cross](doc/pictures/ftrk_final.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup and hold, routed, every corner and mode | met | setup +0.259 ns, hold +0.028 ns | lane-signoff-4 |
| Lane DRC, LVS, antennas, IR drop, gate simulation, equivalence | clean, 1.5% | passed | lane-signoff-4 |
| Lane electrical limits | met | **template SRAM address slew 0.768 ns against 0.595 ns, 10 pins** | lane-signoff-4 |
| Top setup and hold, routed | met | **setup -0.314 ns, hold -0.195 ns** (slow), hold -0.099 ns (fast) | top-signoff-3, flat-timing-1 |
| Top sign-off checks | pass | 19 pass, including lvs, ir, routing, gatesim and bench; **structure, electrical, slack, clocks, equiv and rtl fail**; size and mutants open; **drc had not finished at landing** | top-signoff-3 |
| Round of 128 features | under 90,000 cycles | 89,316 | lane-signoff-4 (bench) |
| Longest feature | at most 2,800 cycles | **3,250 (missed)** | lane-signoff-4 (bench) |
| Iteration beyond streaming the patch | at most 32 cycles | 29 | lane-signoff-4 (bench) |
| Lane utilization on the final layout | 52% | 55.2% (the check asks at least 52%); exactly 52% needs a 1,164.22 x 1,160.54 um lane | layout-check-2 |
| Outline at 52% lane utilization | stated at RTL freeze | 2,862.68 x 3,254.74 um, 9.32 mm2, aspect 1.14 (built: 2,809.44 x 3,201.66 um) | layout-check-2 |
| Outline aspect | 1.0 to 1.2 | 1.14 | layout-check-2 |
| Plain channels between lanes | at most 40 um | largest empty square 30 um | layout-check-2 |
| Hold cells | at most 10% of cell area | lane 4.88%, top 1.84% | layout-check-2 |
| Lane tap spread | 0.15 ns | 0.033 ns (slow corner, extracted) | clock-report-1 |
| Insertion to any flop or SRAM, flat | 5.1 ns | 4.249 ns at most, mean 3.745 ns (slow corner) | clock-report-1 |
| Skew over all flops and SRAM clock pins, flat | 0.6 ns | **0.920 ns** (slow corner) | clock-report-1 |
| Skew inside a lane | 0.30 ns | **0.39 ns** (lane view: 1.442 to 1.834 ns) | lane-signoff-4 views |
| Top cells (sign-off ceiling 48,000) | about 16,000 planned | **61,654 (over the ceiling)** | top-signoff-3 |
| Mutants caught | 26 of 30 | top 23 of 30, lane 23 of 30 | coverage-1, lane-signoff-4 |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, lane 99.4% and 99.6% | coverage-1; passes in lane-signoff-4 |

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
| `make final-lane`, `make final-top` | each level through clock tree, routing, fill and GDS |
| `make signoff` | both levels to GDS, the sign-off command at both levels, then the own checks below (not yet run whole in one command, see runs/first_pass_2.rst) |
| `make scan-check`, `make scan-check-broken` | scan shift simulation of the lane, the top and the flat block; the broken copies must be rejected |
| `make xcheck`, `make xcheck-broken` | four-state reset simulation in Icarus; the run without reset must fail |
| `make flat-timing`, `make clock-report`, `make layout-check` | flat timing across the hierarchy, the tap arrival report, and utilization, aspect, channel and hold-buffer checks of the final layouts |

`build/` is the build folder. Every result in it is rebuilt from committed files.

## Documents

The specification is `doc/specification.rst`, with the ports, registers and formats in `doc/interface.rst`, the exact arithmetic in `doc/algorithms.rst`, the review findings in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. Runs are recorded in `runs/`.

## Open items

Every miss of the sign-off command stands as a row in `signoff/pending`, and the misses of the own checks under keys without a colon. Figures come from the runs named, recorded in runs/first_pass_2.rst.

- Top timing (top-signoff-3, confirmed by `make flat-timing`): setup -0.314 ns at the slow corner inside the fetch engine (37 endpoints), and hold -0.195 ns (slow) to -0.099 ns (fast) on address and data inputs of the table and RANSAC scratch SRAMs. The flow repaired hold on its own parasitics with a 0.05 ns margin, which sign-off's extraction does not confirm at these SRAM pins. An ECO on the routed top is the next step. The crossings between taps all meet (worst hold +0.464 ns on the cfg_clk chain, +0.611 ns on clk).
- Flat timing in `shift` mode misses setup by 0.139 ns at the slow corner (32 endpoints), on paths that the top's sign-off times through the lane's views.
- Top electrical limits: 10 pins over the slew limit at the slow corner (2.628 ns against 2.507 ns), one ring register driving 324.5 fF against 300 fF, and the score SRAM's A_DOUT[1] loaded with 78.4 fF against 64 fF.
- Top clock slew: 8 of 13,024 register clock pins reach 229 ps against sign-off's 150 ps at the typical corner.
- The lockup latches ahead of the lanes' scan_in[4] make the equivalence check fail on those four lane inputs. The scan shift simulation passes through them (make scan-check: lane 5 chains, top 21, flat 21 with 24,900 flops).
- Lane: the template SRAM's address pins reach 0.768 ns of slew against 0.595 ns (10 pins), and the lane's clock tree spreads 0.39 ns against its 0.30 ns budget, because the tree builder leaves the registers behind clock gates early. The top now balances its gated branches by script (flow/top/gate_balance.tcl), and the lane does not yet.
- The lane is 55.2% full on the final layout. The outline at exactly 52% (2,862.68 x 3,254.74 um) is stated in the specification, and the built die stays 2,809.44 x 3,201.66 um.
- Flat clock skew is 0.920 ns against 0.6 ns at the slow corner (clock-report-1). The taps lie within 33 ps and insertion is at most 4.249 ns, but the top's registers arrive 0.33 ns later on average than the lanes', since the H-tree was balanced on estimated Metal5 wires, and spread over 0.71 ns among themselves.
- The RTL-to-layout comparison left the next state of 6 Harris registers undecided (top-signoff-3), which counts as a failure.
- The H-tree's nets carry a Metal5 rule, and the router chooses their layers: a clock layer range holds the whole tree of 3,900 nets to the upper layers. TopMetal1 keeps its own 1.64 um rule (see the specification, Clocking).
- The longest feature takes 3,250 cycles against 2,800, because the four lanes switch levels together at the round start (design review S5).
- The top's own logic is 61,654 cells, over the sign-off ceiling of 48,000 and far from the plan's 16,000. The fetch engine (about 24,500 cells) and RANSAC (about 15,000) are the largest units.
- Mutants: the bench catches 23 of 30 at each level, against 26. The survivors and the reason each stays are in `runs/mutants_2.rst`.
- The bench's workload run has five frames, where the review asked for eight, and measures RANSAC at 16 hypotheses, not 64. The first iteration of each level waits about 40 cycles for window rows (C3), and `m_axi_rready` back-pressure has not been measured at random read latency (C4).
- `make signoff` has not been run whole in one command. Its steps were run one by one on the same layouts (runs/first_pass_2.rst), and the top's rename of nine port nets (scripts/rename_port_nets.tcl) was run by hand on the routed database, since the flow now names them apart itself.
- The top's DRC has no result: the drc check of top-signoff-3 was still running after 50 minutes when this state landed, and levels and record come after it.
- The top's last sign-off run (top-signoff-3) predates the `[[allow]]` entry for the nine constant AXI outputs, so its structure check failed on them.
