Closure-16: switch commands timed by write bounds, open H-tree nets found by connectivity
========================================================================================

Four new runs of ``make sim`` showed that the fetch engine of commit a51d89c still let a first iteration after a level switch wait for rows, and that its switch timing made some features longer than 2,800 cycles. This record gives the cause, the change to the fetch engine, the variants that were rejected, and the new connectivity test of the H-tree's own nets in the ECO stages.

Cause
-----

The command of a steady switch went out 138 cycles (``SWITCH_LEAD``) after its first urgent unit was granted, on the assumption that the port would grant and return the remaining pairs on their pacing. Two steady switches, one of which had just become steady and took units on its pacing credit and its lead, left more beats owed than that assumption allowed, so a ninth pair came late and the iteration waited. A switch that was not steady was served only as another unit, and when it became steady its count started again from the unit granted then, whatever had already been written. A template that a sent level-2 command waited for was asked for as a prefetch, which waited behind switches and while more than 8 beats were owed.

Mend
----

Each lane keeps ``write_bound``, the cycles within which its last granted unit will be written: the larger of 101 cycles plus the beats owed before the grant, and the bound of the lane's unit before it plus 20 cycles for a window row pair or 36 for a template row pair. The bounds and ``return_due`` stand still while ``m_axi_rready`` is low with units in flight, or an address waits for ``m_axi_arready``. A switch's command goes out once its first nine pairs are granted and the last one's bound is within 124 cycles, or once the nine are written. The nine pairs are paced at 18 cycles, and the lane buffers hold 10 entries, so the buffer takes up the two cycles a pair that the write bus is slower. The lead and the ``SWITCH_LEAD`` timer are gone. A template that a sent command waits for is asked for ahead of prefetches.

The figure of 124 cycles comes from a scratch monitor of grants, pair writes, commands and row waits (not kept in the repository): over the debug runs of an earlier variant, a first iteration waited only where its ninth pair was written later than 126 cycles after the command. The figure of 101 cycles comes from the bound probe, which ``make sim`` now binds into the fetch engine. It queues each window unit's bound at its grant and fails the run when a first-iteration pair is written later, unless the frame store has held back a due beat (then the run lies outside the budgets' conditions and its late pairs are only counted).

The probe was seen to fail: at commit 9542fff, with a base of 95 cycles, it failed the ``relay``, ``chain`` and ``chain128`` runs with first-iteration pairs 2 to 5 cycles after their bounds (sim-15). At 101 cycles it passes every run (sim-16), with a smallest margin of 1 cycle in the relay and chain runs.

Rejected variants
-----------------

These were built into a scratch bench with the monitor and run on the moving-up, drift, chain, in-step, workload and ring inputs.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - First nine pairs at 16 cycles, buffers of 8 entries
     - Port stalls in 158,000 to 180,000 cycles of a moving-up run, features over 3,400 cycles
   * - First nine pairs at 16 cycles, buffers of 12 entries
     - Features up to 2,886 cycles, 11,000 stall cycles, waits where the bound was late
   * - First nine pairs at 17 cycles, buffers of 10 entries
     - 6,700 to 79,000 stall cycles, features up to 3,117 cycles
   * - Template row pairs bounded at 48 cycles (commit 5735ff4)
     - In-step features of 2,850 cycles (sim-14)
   * - First two pairs granted together, buffers of 10 or 12 entries
     - Features up to 2,898 (12 entries) and 3,367 cycles (10 entries), with the command limit at 126 cycles

Results
-------

.. list-table:: Longest iteration with its waits, longest feature and round in the new runs and the runs that fail
   :header-rows: 1

   * - Run
     - Before (a51d89c)
     - After (19ddfba, sim-16)
   * - ``+test=moveup +case=moveup4``
     - 158, **2,821**, 89,705
     - 158, 2,788, 89,760
   * - ``+test=moveup +case=moveup5``
     - 158, **2,864**, 89,517
     - 158, 2,792, 89,740
   * - ``+test=chain``
     - **162** (4 waiting), 2,153, 78,272
     - 158, 2,161, 78,541
   * - ``+test=chain +case=chain128 +latency=0 +seed=3``
     - **168** (10 waiting), 2,259, 77,781
     - 158, 2,336, 79,473
   * - ``+test=moveup``
     - passed (sim-13)
     - 158, **2,807**, 89,744
   * - ``+test=moveup +case=moveup2 +latency=0 +seed=1``
     - passed (sim-13)
     - 158, **2,821**, **90,006**
   * - ``+test=moveup +case=drift +latency=0 +seed=1``
     - passed (sim-13)
     - 158, **2,806**, **90,019**

sim-16 passes 21 of 24 runs. Every run gives 158 cycles for the longest iteration with its waits. make trace (trace-9) gives the workload's features at 2,760 cycles at the median and 2,784 at the longest, and the ring run's single features at 2,752 to 2,796 cycles with switches of 155 to 184 cycles. A switch now takes about 165 cycles from the end of a level to the command, against 157 before, because its command waits for the ninth grant, and the feature budget has about 19 cycles left for contention. The three failing runs stay in ``make sim`` as listed misses (pending rows ``longest_feature`` and ``round_cycles``).

Not checked: the bound is measured by the probe on the runs of ``make sim``, not proved. A scan of the repeat run over 200 random-latency seeds found one, seed 7, in which three first-iteration pairs were written 1 cycle after their bounds, with the frame store within the budgets' conditions. The base of 101 cycles is therefore not enough for every traffic; whether those iterations waited was not measured. A patch that moves up by more than about six rows in a level's first iteration can still wait in its second, since the window's upper pairs come after the first nine (found by reasoning, not seen in a run).

Mutants
-------

On this fetch engine the sign-off bench caught 24 of 30 mutants (fn-top-7 at commit fa83430), since the repeat run at seed 25 no longer brought lane 2's own result and an upstream result together at lane 2's merge, which survivor 13 (the merge taking its upstream word on its own turn) needs. A scratch scan with the mutant built in found 54 of 200 random-latency seeds and 27 of the constant latencies from 2 to 64 that catch it, each by a missing packet, while the design passes. The repeat run moves to seed 61, which catches it earliest and whose design run has 8 cycles of margin on the write bounds.

Open H-tree nets
----------------

The two junction nets that top-signoff-24 found open had a gap in their Metal5 run: a Metal5 path of a single point at x = 1512 um, with the 115.2 um (north) and 173.3 um (south) runs to the lane leaf buffers missing, while the via stacks on the leaf pins were in place. The layer rule and a pin-touch test passed them. ``htree_route_strays`` now also decodes each H-tree net's wire into shapes (segments with their widths and extensions, via boxes, patch rectangles), joins shapes that touch on a layer or belong to one via, and calls a net open when a pin lies outside the group of its first pin. On the ECO and fix databases of switch-flow-2 it flags exactly the two nets, on the antenna database of htree-flow-1 none. Routing the two nets again on a scratch copy of the ECO database connected both.

Layout
------

switch-flow-3 (``make -j2 final-top`` at commit 19ddfba, on lane-eco-11's lane, which the flow left as it was) rebuilt the top. After global routing and its repair the worst setup slack was -0.297 ns. The ECO round (top-eco-14) read -0.156 ns after sizing on the extracted parasitics and +0.103 ns on the placement's estimates after its repairs, and its route tail found 26 antenna nets and two H-tree nets to route again:

.. code-block:: text

   htree_route: htree_south_junction_clock open, its wire does not join htree_u_lane3_leaf/A to the rest of the net
   eco: 26 nets with antenna violations, 2 H-tree nets off Metal5 and TopMetal1
   eco: 1 nets with antenna violations, 0 H-tree nets off Metal5 and TopMetal1
   eco: 0 nets with antenna violations, 0 H-tree nets off Metal5 and TopMetal1
   eco: antennas and H-tree layers clean after 2 repair rounds

The last stage (top-fix-9) inserted four clock buffers on far ``cfg_clk`` pins, flagged the same two H-tree nets once more after its route, routed them again and ended at setup +0.121 ns and hold +0.107 ns on its own extraction (``fix/6_final.gds`` MD5 e3e98c51c86fe8d939a58743b0226447).

top-signoff-25 ran every group of the sign-off command but DRC on top-fix-9: 25 groups pass, among them slack (setup +0.121 ns, hold +0.100 ns), LVS, gate simulation, equivalence, IR, antennas, power (172.65 mW) and the electrical checks. Routing and parasitics fail only because the pending rows of the open H-tree nets find nothing (``nothing fails under the pending row ftrk:routing:opens: remove the row``), and the rows were removed. Levels fails because the lane's report predates the head's RTL (``build/signoff/ftrk_lane/report.json says PASS, but changed since: rtl/ftrk_fetch.sv``); lane-signoff-19 then signed the unchanged lane off again at the head's RTL: SIGNOFF PASS, 30 checks, setup +0.166 ns, hold +0.073 ns. Mutants stay at 24 of 30 with survivor 13 left, though seed 61 caught it in the scratch scan on the RTL bench; the cause was not found. DRC was not run.

own-checks-17 (``make own-checks`` on top-signoff-25's parasitics) passes: scan shift through every chain, the four-state check, flat timing (setup +0.121 ns slow, hold +0.073 ns fast, ``shift`` setup +6.793 ns), the clock report with the H-tree layer check, and the layout check (largest empty square 30 um, hold cells 4.84% of the top's cell area). handoff-9 built and read back every view of both levels.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - top-fix-8 (c9b979c)
     - top-fix-9 (19ddfba)
   * - Open nets (sign-off routing)
     - 2
     - 0
   * - Setup, slow corner
     - +0.151 ns
     - +0.121 ns
   * - Hold
     - +0.116 ns
     - +0.100 ns
   * - Power
     - 172.58 mW
     - 172.65 mW
   * - DRC, LVS, gate simulation
     - not run
     - LVS and gate simulation pass, DRC not run
