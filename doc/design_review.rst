Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it. Findings R1 to R10 are those of the design review of the plan. The decisions taken since then were reviewed in the same way, and their findings are S1 to S6. The changes that followed the first synthesis (cell counts, lane and cross sizes, the fetch engine's back-pressure and the iteration counter) were reviewed once more, and their findings are C1 to C6. The changes of the fetch schedule, the regional clock taps, the reset bounds and the outline gave findings D1 to D5, and the floorplan and clock gate placement changes gave D6 and D7, each reviewed in the same way. Each row gives the failing case, its severity, the fix now in the design and the test or run that covers it. Bench runs are named by their plusargs (for example ``+test=workload``), and the decisions themselves are described in :doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 27 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
   * - R1
     - With forward tracking, list N-1 is read until about 220,000 cycles after frame N ends, list N waits, and detection writes list N+1 about 33,000 cycles into frame N+1. Three lists are then alive in two table slots. With two frame buffers, frame N+1 also overwrites a frame that the round still reads.
     - high
     - Each frame is tracked back into the previous one, so two lists suffice and each round is self-contained. Frame buffers are stepped by the start-of-frame count. A busy tracker skips the round and counts an overrun.
     - ``+test=workload`` (back-to-back frames of different known motion, a frame store written as the frames arrive, every packet and the overrun counter checked against the model), ``+test=frames512``
   * - R2
     - A corner at (40, 40) gets a level-2 window origin of (-8, -6), and a corner at x = 466 reads 8 bytes into the next row, which can cross a 4 KB boundary. The patch-exit test checked the window, not the image.
     - high
     - Window origins are clamped to each level's image, the patch is tested against the clamped window, and each pyramid plane is aligned to 4 KB.
     - ``+test=frames512`` (corners at (44, 44) and (466, 468) of a 512-row frame moving outward, with an AXI monitor that fails on a 4 KB crossing or an address outside the plane)
   * - R3
     - Four draws from 128 repeat an index 4.6% of the time, so about 95% of 64-hypothesis rounds meet a repeat. Collinear samples are singular, and with fewer than four valid correspondences the redraw loop never ends.
     - high
     - Draws are bounded by ``max_draws`` and accept only distinct valid indices. A pivot below ``pivot_min`` rejects the hypothesis. With fewer than four valid correspondences no sample is drawn and the round status is 1.
     - ``+test=degenerate`` (rounds with 0, 3 and 4 valid correspondences and a collinear sample, each ending within the RANSAC budget)
   * - R4
     - Waiting for 9 row pairs at a level switch costs 144 write cycles. With the chain, the read latency and contention this is about 220 cycles a switch, or 2,840 cycles a feature. The round start had no budget.
     - high
     - Window rows are fetched in first-iteration order and released to the warp as they are written. Level-switch reads go ahead of prefetches, and prefetches hold at most half of the outstanding bursts. The round start has a budget of 350 cycles, and the frame store latency is stated as at most 64 cycles.
     - ``+test=workload`` (``epsilon`` 0, constant 64-cycle latency), reading ``FIGURE feature_cycles`` and ``FIGURE track_cycles``
   * - R5
     - SRAM clocks scheduled 0.3 ns early, 0.15 ns of tap spread and 0.27 to 0.33 ns for a gated tree of the lane's size add up to 0.72 ns against the 0.6 ns skew limit.
     - high
     - No early SRAM clocks. SRAM input hold is met by delay cells, about 1% of the lane area. The skew budget is 0.30 ns in the lane, 0.15 ns between taps and 0.10 ns for the top branch.
     - Tap arrival report with the flat skew over all flops and SRAM clock pins at every corner, and the hold-buffer area report
   * - R6
     - With a ring reset synchronizer in each level, one lane can leave reset a cycle late. The first shift after release then drops a byte there, and each later stage holds its neighbour's byte.
     - medium
     - ``cfg_rst_n`` is synchronized once in the top and sent to the lanes as a timed signal, bypassed in test mode.
     - ``+test=ring`` (a shift on the first ``cfg_clk`` edge after release and the whole ring read back), and the crossings check at both levels
   * - R7
     - At 128 rows a frame lasts 65,536 cycles, less than a round, and rounds are skipped. With forward tracking, the frame after a skipped round had no previous list.
     - medium
     - Backward tracking (R1) makes each round self-contained. The specification gives the output rate at 128, 256 and 512 rows.
     - ``+test=workload`` (five back-to-back 128-row frames, checking the overrun counter and each completed round against the model). The review asked for eight frames; five fit the bench's time budget
   * - R8
     - The north row of the west arm, the pixel line SRAM (402.61 um) and a tensor line SRAM (685.49 um), is 1,088 um long in a 980 um arm.
     - medium
     - The pixel line SRAM is rotated (R90) at the west end across both rows, so each row needs about 905 um plus halos.
     - Macro placement of the top floorplan script, held by ``make floorplan-check`` in CI
   * - R9
     - A 16 x 8 grid laid over the whole frame puts 16 cells inside the 40-pixel border, so at most 112 features are found (56 at 128 rows).
     - low
     - The grid covers the area inside the border, with cells 27 pixels wide and (rows - 80)/8 rows tall.
     - ``+test=frames512`` (textured 512 x 512 frames) and ``+test=workload`` (textured 128-row frames), with each feature entry compared with the model
   * - R10
     - TopMetal2 is horizontal in this PDK, so straps fed at the north and south edges cannot exist.
     - low
     - The TopMetal2 straps are fed at their west and east ends, and those points are the power sources in sign-off.
     - The top's IR check with the west and east sources
   * - S1
     - At 128 rows with three frame buffers, frame N+2 starts to overwrite frame N-1 one frame time (65,536 cycles) after frame N ends, while round N reads windows from it for up to ``start_delay`` + 90,000 cycles.
     - high
     - Four frame buffers and four base addresses. The first frame to overwrite a buffer of round N is N+3, two frame times after frame N ends. The integration notes require ``start_delay`` + 90,000 cycles to be less than two frame times.
     - The bench's frame store monitor, which fails on a read of any frame other than N and N-1, in every run and at 128 rows in ``+test=workload``
   * - S2
     - Counted from the ``clk`` pin, an AXI output must leave within 3.95 ns (8.5 ns less the 4.3 ns budget and 0.25 ns of uncertainty). The 3.8 ns insertion at the port registers and their clock to output already exceed this.
     - high
     - Port budgets count from the mean clock arrival at the registers, which is the sign-off convention. The integration notes give the chip the insertion to clock each partner with, from the release layout: 3.327 ns for ``clk`` and 2.361 ns for ``cfg_clk`` at the slow corner, 2.125 and 1.533 ns at the typical corner, and 1.462 and 1.055 ns at the fast corner (handoff-8 on top-fix-6, release 1.1), with the port registers within 0.236 ns of that mean (top-signoff-18). The hand-off SDC carries the same arrivals. Closed.
     - The port budgets in sign-off (top-signoff-18: setup +0.171 ns, hold +0.080 ns), and the hand-off SDC read back with the final netlist in handoff-8
   * - S3
     - A level that converges early ends while the rest of its window is still being written. If the row flags were cleared when the next command starts, late writes of the old window would mark rows of the new window as written, and the warp would read stale pixels.
     - high
     - The first write of each window carries the ``first`` bit, which clears the row flags. Each lane's writes stay in fetch order.
     - ``+test=frames512`` and ``+test=degenerate`` (levels that end early, packets compared with the model bit for bit). No assertion inside the lane covers it yet
   * - S4
     - After a core reset alone the tracker restarts its frame count, while a writer that keeps counting puts the next frame in another buffer. The rounds then read the wrong frames.
     - high
     - The first start-of-frame marker after ``rst_n`` is released is frame 0 in buffer 0. The integration notes require the writer's count to restart with ``rst_n``.
     - ``+test=degenerate``, which resets the core alone in mid-round and checks the buffer of every read after the reset
   * - S5
     - When the four lanes switch levels together, their warps ask for two beats a cycle from a port that delivers one. The first iteration after the switch waits for rows, which can break the iteration and feature bounds.
     - high
     - Level-switch reads go ahead of prefetches, the lanes start features at least 240 cycles apart, and a switch that is not one of the two oldest holds its level command until the first iteration's pairs are written (specification, Level commands). Closed at sim-10: the in-step run, whose features do equal work, takes 89,270 cycles, 2,758 for its longest feature and 158 for its longest iteration with waits.
     - ``+test=instep`` and ``+test=workload`` at a constant 64-cycle latency, reading ``FIGURE track_cycles``, ``FIGURE feature_cycles`` and ``FIGURE longest_iteration_cycles``
   * - S6
     - With 16 outstanding bursts and half of them for prefetch, the prefetches of a round at the 90,000-cycle bound need 8.3 slots on average at 64-cycle latency, more than the 8 they may hold.
     - high
     - 24 outstanding bursts, of which prefetches hold at most 12.
     - ``+test=workload`` at a constant 64-cycle latency, reading ``FIGURE track_cycles``
   * - C1
     - After the cross was sized for 61,659 cells, the placed top has empty squares up to 165 um between lanes (above the pixel line SRAM under ``u_lane1``, below it above ``u_lane0``, east of the table, beside the score and north-arm SRAMs), against the 40 um rule. The floorplan check only asks for one cell in every 100 um of each arm's length, so it passes.
     - high
     - The check measures the largest empty square on a 5 um grid and fails at 165 um on the top-place-3 database. The placer fills the gap between its target density and the utilization with filler cells, which gather at the die's edge and behind SRAMs, so the target is now 0.47 against 46.9% utilization: 50 um at 0.49, 45 um at 0.475 and 30 um at 0.47 after placement. Closed on the clean rebuild top-fix-3 and on release 1.1's layout top-fix-6 (30 um); release 1.0's layout top-fix-2, placed at 0.49, kept its 50 um square.
     - ``make layout-check`` (layout-check-14 on top-fix-6: 30 um; layout-check-10 on top-fix-3: 30 um; layout-check-9 on top-fix-2: 50 um)
   * - C2
     - The lane's timing view carried a 9.8 ns clock-tree path taken from the unbuffered clock net. A top with ideal clocks subtracted it from every lane output, so the result chain and ``feat_ready`` arrived at -8.2 ns and the top's placement never timed the crossings between lanes.
     - high
     - The view script zeroes the clock-tree path while the lane has no tree, and fails if it cannot find it.
     - top-place-4: ``u_lane0/rout_valid`` now launches at 1.62 ns and reaches ``u_lane1/rin_valid`` at 1.88 ns
   * - C3
     - The write pacing (runs of 16, 4 idle cycles) delivers a row pair every 20 cycles while the warp uses one every 16. The first iteration of a level then waits about 40 cycles for rows and lasts about 197 cycles, beyond the 160 of the requirements, and the iteration counter leaves those waits out.
     - high
     - Fixed in the fetch engine. Each lane keeps a bound on the write of its last granted unit, from the beats that the port owes, the write bus pacing and, for the units whose data have arrived, the time since, and a switch's command goes out only once its first nine pairs are granted and the bound on the last of them falls within 124 cycles, so the first iteration finds its pairs written. The nine pairs are paced at 18 cycles, the first nine pairs of every switch are granted ahead of later pairs and the oldest switch first, other reads are held while more than 8 beats are owed, and a lane's prefetches for its next feature stop late in a level that a switch follows. In sim-20 the bound probe finds no first-iteration pair later than its bound or than the bound that let its command go out in the runs within the budgets' conditions. The longest iteration with its waits is 158 cycles in every run but ``chain128`` at a drawn latency (208 cycles, 50 of them waiting for rows in iteration 2 of a level), which stays open.
     - The workload, in-step, moving-up, drift and chain runs of ``make sim`` at constant and drawn latency, ``FIGURE feature_cycles``, ``FIGURE track_cycles`` and ``FIGURE longest_iteration_cycles`` and the bound probe (sim-20), and ``make trace`` for where each long feature's cycles go (trace-13)
   * - C4
     - With ``m_axi_rready`` held low while a lane's buffer is full, a frame store that returns four of a lane's units back to back (legal at up to 64 cycles of latency) stalls the in-order R channel for about 60 cycles, and the other lanes' level-switch data waits behind it. The round measured 684 cycles under its bound at a constant latency only.
     - medium
     - Open. The latency is defined from the address handshake to ``rvalid``. The fix is to issue a unit only when the lane's free entries, less those claimed by units in flight, cover it.
     - ``+test=workload`` with random latency from 2 to 64 cycles
   * - C5
     - On the larger die the trunk is about 3.01 mm and each branch 1.29 mm, not 2.4 and 0.9 mm, so the insertion estimate rises from 3.8 ns to 4.4 to 4.7 ns against the 5.1 ns limit.
     - medium
     - The specification gives the new lengths and estimate. The H-tree's repeaters are set from them when the tree is built.
     - Tap arrival report at every corner
   * - C6
     - Each side of a crossing between taps now has 2.7 to 2.95 ns of unshared clock path, so the hold margin is up to 0.5 ns, more than the lane's 0.4 ns input budget.
     - medium
     - The lane's minimum input delay is -0.5 ns (top-place-4).
     - Flat hold at the slow and fast corners with the propagated tree
   * - D1
     - A feature whose patch moves up by one row in the first iteration of level 1 (the ring run's round in trace-4). The window is written from the pair that holds the patch's first row down to pair 15 and then from pair 0, so the pair just above the patch is written last, about 300 cycles after the level command. The second iteration starts about 225 cycles after the command and waits 103 cycles for it (about 128 in the workload run), so it takes about 260 to 285 cycles from its first read to its update, and every first iteration after a switch takes about 205. The Iteration section of :doc:`specification` leaves these waits out by definition, so ``max_iteration_cycles`` shows 29 cycles over 128 against the requirements' 160 cycles an iteration, and the miss is listed nowhere.
     - high
     - Fixed. The first iteration's nine pairs are fetched first, then the pairs above them, nearest first, then those below. The lane probe of ``make sim`` reports the iteration with its waits (``FIGURE longest_iteration_cycles``): 158 cycles in the workload run and 159 in the moving-up run at sim-10. The status counter still leaves the waits out.
     - ``+test=moveup`` (five rounds with 17 to 27 patches a round that move up into the pairs above them) and ``+test=workload`` at a constant 64-cycle latency, with the lane probe
   * - D2
     - Each lane's first level-2 command now waits for its whole window, so the round start grew from the 350 cycles of the round budget to 997 cycles for the last lane (trace-4), and it is measured but not bounded. A round in which all 32 features of each lane meet the 2,800-cycle limit then takes 32 x 2,800 + 997 = 90,597 cycles, over the 90,000 of the requirements. The round derivation of :doc:`specification` shows a margin only because it counts 2,737 cycles a feature, the figure for a lane alone on the port, and its read-port derivation still uses the 350-cycle start (89,950 cycles).
     - high
     - Open. The lanes' first commands now go out 683 to 1,409 cycles after the round start, about 240 cycles apart (trace-6), and the round takes 89,342 cycles in the workload run (sim-10) because a feature takes about 2,746 cycles at the median. At 1,409 cycles a round in which every feature took 2,800 would take 91,009 cycles, so the round budget rests on the measured features and not on the feature limit. Correct the read-port derivation to the new start.
     - ``+test=workload`` at a constant 64-cycle latency, reading the four lanes' first command times (``make trace``), ``FIGURE track_cycles`` and ``FIGURE feature_cycles`` against 2,781 cycles
   * - D3
     - The Clocking section of :doc:`specification` pads the region taps until every region's mean register arrival lies within 80 ps of the lanes' mean, and delays each clock gate until its registers arrive within 80 ps of the region's free registers, but it does not say which is done first. Gate balancing only moves gated registers, and only later. In the order written, a region whose registers are half gated and were left 0.3 ns ahead by the tree builder moves about 0.15 ns later after its tap was padded, to as much as 0.23 ns from the lanes' mean against the 0.10 ns budget, and the 0.55 ns flat skew no longer follows.
     - low
     - Fixed in the specification. Clocking states that the gated branches are balanced within each region first and the regions after, so the padding in front of a tap moves the whole region and the 0.10 ns budget holds for its mean with the gated registers in place, as the flow does (gate balance before the H-tree script).
     - Tap arrival report on the routed top, with each region's mean against the lanes' mean and the flat skew at the slow and fast corners
   * - D4
     - The Lane ports section of :doc:`specification` gives an earliest arrival for the core buses, the four core scan inputs and the released ring reset, but none for the lane's other ``cfg_clk`` inputs: ``ring_din`` (from the top's last configuration stage at ``u_lane0``, from the previous lane elsewhere), ``ring_shift``, ``ring_update``, ``ring_capture`` and ``scan_in[4]`` of chain 20. The 0.5 ns given to buses between lanes rests on the 0.15 ns spread of the ``clk`` taps, while ``cfg_clk`` has an ordinary tree with no spread budget between the top and the lanes. ``u_lane1.ring_dout`` to ``u_lane2.ring_din`` is a path from flop to flop that shifts on every ``cfg_clk`` edge in both modes. It fails hold at the fast corner once the ring registers of ``u_lane2`` are clocked later than those of ``u_lane1`` by more than that short path, and the lane's hold repair has no budget to work against.
     - medium
     - Fixed in the specification. Lane ports gives the ring inputs' budget of 1.0 ns before the ring mean to 20 ns after it, which the lane's SDC and sign-off configuration already held; the ring's lane-to-lane shift at the fast corner is timed by the flat timing check.
     - Flat hold at the fast corner in ``func`` and ``shift`` over every ``ring_dout`` to ``ring_din`` path and chain 20, and the scan shift simulation of chain 20
   * - D5
     - The Clocking and Clock insertion and skew sections of :doc:`specification` still use the previous die of 2,809.44 x 3,201.66 um (root at about (1,405, 1,616) um, trunk 3.01 mm, branches 1.29 mm, farthest lane register 1,705 um from its pin), and the floorplan table gives each half of the horizontal arm as 903 x 1,138 um. With 1,164.00 x 1,160.46 um lanes the root is at about (1,431, 1,642) um, the trunk is about 3.06 mm, each branch about 1.30 mm and the farthest lane register about 1,744 um from its pin. At the plan's rates that raises the insertion estimate from 4.4 to 4.7 ns to about 4.5 to 4.8 ns, and the unshared path on each side of a lane crossing to about 3.0 ns.
     - low
     - Fixed. The sections give the lengths on the 2,862.72 x 3,254.58 um die (trunk 3.06 mm, branches 1.30 mm, root at (1,431.36, 1,642.41) um on the built tree), the insertion estimate of 4.5 to 4.8 ns and the halves of the horizontal arm as 903 x 1,164 um. The 0.5 ns hold margin stays the same within rounding.
     - Tap arrival report on the first tree built on the new outline, with the insertion at every corner against the 5.1 ns limit, and ``make floorplan-check``
   * - D6
     - The Clocking section of :doc:`specification` moves each clock gate of the top to the centroid of its registers and then assigns the sinks to nine regions by place, which cover only the cross. A gated group whose registers lie in two arms has its centroid in the lane between them. The top's active configuration is loaded in one ``clk`` cycle, so by the gating rule of Units and memories it is one gated group. With the frame base addresses beside the AXI read master around (1,431, 2,700) um and ``max_draws`` and ``pivot_min`` beside RANSAC around (2,300, 1,640) um, any share of 31% to 57% in the east group puts the centroid inside ``u_lane2``, at (1,866, 2,170) um for equal groups. That point is in none of the nine regions, so the gate has neither a tap nor free registers to be balanced against. A group split between the pixel pins around (20, 1,640) um and the score line SRAM around (1,431, 900) um lands at (725, 1,270) um in the same way, inside the tensor line SRAM of the south row and 160 um from the strip. Legalization, or the move to the register nearest the centroid, only puts the gate back at an arm's edge, about 1.0 mm from the far group (435 + 606 um from (1,866, 2,094) um). At the plan's branch rate of about 0.67 ns a millimetre, that subtree takes about 0.6 ns more than one beside its registers, so these registers arrive after the region's free registers instead of ahead of them. The buffer chain of gate balancing can only delay them further, and 0.6 ns is far more than the 0.05 ns between the 0.55 ns derivation and the specification's limit of 0.6 ns.
     - medium
     - Fixed. Before the tree, every gate whose registers lie in more than one region is split into one gate for each region on the same clock, enable and test enable, and each copy moves to the centroid of its own registers, or onto the register nearest it where the centroid lies in a lane, an SRAM or a halo. The step stops when a gate is left outside its region or in a lane, an SRAM or a halo (``flow/top/pre_cts.tcl``). On the closure-6 netlist it made 80 copies of 89 gates.
     - The pre-tree step's log lists every gate with its region, register count and place. On top-eco-8, the tap arrival report (clock-report-8) puts every region's mean within 0.07 ns of the lanes' mean and the flat skew over all flops and SRAM clock pins at 0.423 ns at the slow corner (1.206 ns in clock-report-7); sign-off's port skew and hold pass at every corner (top-signoff-12)
   * - D7
     - The window buses and level commands are launched from top registers in the centre and the south arm, which hang on region taps and not on lane taps. The Hold across lane taps section of :doc:`specification` derives its 0.5 ns margin from the 0.15 ns spread of the lane taps alone, and Lane ports applies it to the buses from the fetch engine as well. Clocking lets a region's mean lie 0.10 ns before the lanes' mean. With three lane taps together and the fourth 0.15 ns later, that fourth tap lies 0.1125 ns after the lanes' mean, so the two ends of a bus into that lane are clocked 0.21 ns apart before any spread inside the region. The padding in front of the region's tap makes its clock path from the root as long as a lane's, so 5% of the unshared paths is still up to 0.30 ns. The margin needed is then 0.21 + 0.05 + 0.30 = 0.56 ns, against the lane's budget of 0.5 ns.
     - low
     - Open in the specification. The lane is signed off with 0.5 ns, so the top must supply the rest. Hold across lane taps should give the 0.56 ns for buses launched from a top region and say that the top adds up to 0.06 ns beside the receiving pins, or Clocking should hold the regions that launch lane buses within 0.04 ns before the lanes' mean. On the release layout the measured paths need neither: flat hold from top registers into the lanes is +0.729 ns at the least (fast corner, ``u_lane0/u_ctrl.g_command[1].stored[24]``), +1.139 ns at the typical and +1.913 ns at the slow corner (flat-timing-13 on top-fix-6, release 1.1), with the regions' means at 3.257 to 3.384 ns against the lanes' 3.284 to 3.310 ns (clock-report-14). On release 1.0's layout they were +0.726, +1.150 and +1.904 ns (flat-timing-8 on top-fix-2).
     - Flat hold at the slow and fast corners over every path from a top register to a lane's feature, window write and command inputs, and the hold-buffer area against the 10% limit
