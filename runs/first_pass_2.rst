First-pass-2: both levels routed, sign-off at both levels and flat
==================================================================

The lane was rebuilt by ``make final-lane`` from synthesis, and the top by ``make place-top`` and then stage by stage with the commands that ``make final-top`` holds. The RTL is that of commit 95aa0ce, unchanged.

Global routing
--------------

Both levels failed global routing in the first pass, the top from the start and the lane in its third pass. The congestion reports showed edges with a usage of 300 against a capacity of 19, each crossed by a single clock net::

    violation type: Vertical congestion
        srcs: net:clknet_0_u_ransac.g_matrix\[4\].row_clk
        comment: capacity:19 usage:300 overflow:281

The tree builder gives clock nets a non-default rule of its own (237 nets at the top, 23 in the lane). Where no single layer of a routing cell has room for a net's rule, the router charges the edge a large fixed usage, and under congestion it drops the rule from one net at a time and restarts its overflow iterations after each (``GRT-0273``). The H-tree's own rule (TopMetal1 3.28 um wide at 3.28 um spacing) needed three of the two or three TopMetal1 tracks left between the straps in a 7.2 um routing cell, so it never fit. With those rules gone the top still overflowed by one track in some 480 routing cells over lane 3 and under it, where the placer had put cells in the south corridor beneath the lane, which can leave it only sideways.

The fixes were:

* the tree builder runs with ``set_cts_config -apply_ndr none`` at both levels (``flow/common/pre_cts.tcl``),
* the H-tree's rule is twice the width and spacing on Metal5 only, and the stubs into the lane clock pins have none,
* soft placement blockages keep the placer out of the corridor under lanes 0 and 3 (``flow/top/rows.tcl``),
* the lane's Metal3 keeps 70% of its tracks for global routing, not 50%, since its pin edge overflowed by up to 3 tracks where the port buffers fan out to 300 Metal3 pins,
* the lane's Metal5 keeps 95% of its tracks in global routing (``flow/lane/pre_global_route.tcl``), because the incremental route after antenna repair overflowed by one track in 19 cells at that edge while Metal5 was 5% used.

After them the top routed globally in 4 overflow iterations and the lane in 4, both without overflow.

Lane
----

The lane of the first pass of this record (lane-signoff-3, on the layout built with the fixes above) passed 24 checks and failed setup by 2.72 ns at the slow corner::

    fail setup/func/slow_1p08V_125C: -2.7188 ns, rin_data[42] to u_merge.upstream_data[42]$_DFF_P_/D; 75 of 6075 endpoints miss

The path held six hold delay cells and the port buffer, legalized up to 180 um from the pin at (1136.9, 948.7) and its register 22 um inside it, on wires of up to 280 fF. The logic had been packed up to the pin edge, so the cells that hold repair added later had no room there. A soft placement blockage 40 um wide beside the pin span (``flow/lane/rows.tcl``) keeps global placement out of that band and leaves it to the port buffers and hold cells. With it the lane was built again from synthesis (``make final-lane``, 8 threads), and sign-off (lane-signoff-4, ``signoff run signoff/ftrk_lane.toml -j 4 --record``) gave::

    PASS  lock, design, size, structure, routing, equiv, crossings, lvs, antenna, grid, parasitics,
          corners, coverage, placement, bench, rtl, drc, macros, power, ir, gatesim, clocks,
          constrained, exceptions, sdc
    OPEN  electrical  slew: 10 pins over; worst u_sram_tmpl.u_macro/B_ADDR[8] 0.7677 ns (at most 0.5952)
    OPEN  mutants     23 of 30 caught (at least 85%)
    figures: setup_slack_ns=0.25914 hold_slack_ns=0.027911 cell_area_um2=5.436e+05 power_mw=17.467

The slack check then failed only on the stale pending row, which was removed. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Lane
     - lane-signoff-3
     - lane-signoff-4
   * - Setup, slow corner
     - -2.719 ns, 75 endpoints
     - +0.259 ns
   * - Hold, every corner
     - +0.036 ns
     - +0.028 ns
   * - Recovery, slow corner
     - -0.096 ns
     - met
   * - Electrical
     - 4 slew and 2 capacitance pins over
     - 10 slew pins over, at the template SRAM's address
   * - Cell area
     - 543,407 um²
     - 543,603 um²

The lane's own checks on the routed lane (``make layout-check``, run layout-check-2): utilization 55.2% (543,603 of 984,767 um² of rows, where the check asks at least 52%), and a lane of 1,164.22 x 1,160.54 um would hold exactly 52%. Hold cells are 4.88% of the cell area. The scan shift simulation passes on all 5 chains, and rejects the 3 broken copies. The lane's timing view gives a clock-tree path of 1.442 to 1.834 ns, a spread of 0.39 ns against the lane's 0.30 ns budget, which the tree builder leaves between gated and free branches.

Top
---

The top was built with ``make final-top`` on the lane views of lane-signoff-4. Its clock tree stage logged::

    gate_balance: round 0, free branch 4.131 ns, latest gated group 0.282 ns behind, 30 buffers added
    gate_balance: 30 buffers in front of 89 clock gates
    htree: trunk of 3003 um with 7 buffers
    htree: lane internal latency 1.83413 ns at the slow corner
    htree: round 3, top registers 3.554 ns, lane registers 3.568 ns
    htree: tap u_lane0/clk at 1.769 ns

Global routing needed 6 overflow iterations and ended without overflow, and detailed routing ended with no violation. On the first build of this layout, sign-off (top-signoff-1) stopped in its netlist reader, because the H-tree and gate-balance buffers had named their output nets after themselves, and it found the rails of rows that ``cut_rows`` had left across the northeast corners of lanes 0 and 1 shorted to the lanes' Metal1. Both were fixed in the scripts and the top was built again. Top-signoff-2 then showed loops and fighting drivers on nine constant AXI outputs, whose inner nets had kept the ports' names after port buffering. ``flow/common/post_cts.tcl`` now renames them, and ``scripts/rename_port_nets.tcl`` renamed the nine nets in the routed database before top-signoff-3. The GDS did not change.

Top-signoff-3 (``signoff run signoff/ftrk.toml -j 12 --record``, patience 4) gave::

    PASS  lock, design, placement, antenna, bench, grid, crossings, parasitics, corners, coverage,
          exceptions, constrained, sdc, macros, gatesim, power, routing, ir, lvs
    OPEN  size        61654 cells (at most 48000), buffers and ties aside
    OPEN  mutants     23 of 30 caught
    FAIL  structure   9 constant outputs not listed under [[allow]] (m_axi_araddr[2:0], m_axi_arlen[7:2])
    FAIL  electrical  slew: 10 pins over, worst 2.628 ns (at most 2.507); u_ring.config_stage[75]/Q 324.5 fF
                      (at most 300); u_harris.u_sram_scores.u_macro/A_DOUT[1] 78.41 fF (at most 64)
    FAIL  slack       setup/func/slow -0.314 ns, u_fetch.g_lane[3].u_control.oldest to
                      u_fetch.u_request.ar_index[3], 37 endpoints
                      hold/func/slow -0.195 ns, u_ransac.sample_index[21] to u_table.u_sram.u_macro/A_ADDR[0]
                      hold/func/fast -0.099 ns, u_ransac.stage5[14] to u_ransac.u_sram_scratch.u_macro/A_ADDR[3]
    FAIL  clocks      clock slew 229.21 ps (at most 150) at the typical corner, 8 of 13024 pins
    FAIL  equiv       4 lane inputs (scan_in[4]) differ from the synthesised netlist
    FAIL  rtl         6 registers' next states undecided (u_harris.vertical_xx7, vertical_yy7), and the 4 lane inputs

The drc check (the kit's deck on the merged GDS of 2.81 x 3.20 mm, at four times the time-outs) was still running 50 minutes into the run when this record was written, so the top has no DRC result yet, and the levels and record checks, which come after it, had not run. The lane's DRC passed in lane-signoff-4.

The constant outputs are listed under ``[[allow]]`` since, with their reason. The remaining misses stand in ``signoff/pending``.

Own checks
----------

Run on the routed layouts and on sign-off's netlists and extracted parasitics of lane-signoff-4 and top-signoff-3:

* ``make flat-timing`` (flat-timing-1, slow and fast corners, both modes): func setup -0.314 ns and hold -0.195 ns at the slow corner, hold -0.099 ns at the fast corner, shift setup -0.139 ns at the slow corner. All 25 crossings between taps meet, the closest in hold being the cfg_clk chain into lane 2's lockup latch (+0.464 ns) and the level command from lane 0 (+0.611 ns). The same figures as sign-off's inside the top confirm the views.
* ``make clock-report`` (clock-report-1): at the slow corner in func the taps arrive at 1.831 to 1.864 ns (spread 0.033 ns), insertion is 4.249 ns at most and 3.745 ns on average, and skew is 0.920 ns against 0.6 ns. The top's registers arrive at 3.538 to 4.249 ns (mean 3.908 ns), the lanes' at 3.328 to 3.755 ns.
* ``make layout-check`` (layout-check-2): lane utilization 55.2%, top 55.1% (reported only), aspect 1.140, largest empty square 30 um, hold cells 4.88% (lane) and 1.84% (top), 5 lane chains and 21 top chains traced. Both levels pass.
* ``make scan-check`` on the final netlists: the lane's 5 chains, the top's 21 with the lanes cut and the flat design's 21 chains (24,900 flops, 4 lockup latches) shift without a mismatch. The 3 broken lane netlists are rejected.
* ``make xcheck``: no control output is unknown after reset, and the run without reset fails as it must.

Not run: ``make signoff`` as one command from a clean checkout. Its steps were run one by one as above.
