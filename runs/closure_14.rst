Closure-14: the H-tree on Metal5 and TopMetal1 through the ECO stages, the head's top routed
============================================================================================

fetch-flow-2 held the H-tree's 15 nets to Metal5 and TopMetal1 in global routing, but its ECO round moved 44.6 um of ``htree_trunk_0_clock`` to Metal3 and left it and ``htree_south_junction_clock`` open, so the flow left the hook out (Closure-13 run record). This record gives the cause, the mend in the ECO stages, the trials of the mend on fetch-flow-2's database, and the head's top built through every stage with the hook (htree-flow-1), with its sign-off.

Cause
-----

The nets' pins did not change in the round, and their guides stayed on Metal5 and TopMetal1. The round's first detailed route ended with 0 violations, and its antenna check then found 16 nets and ``repair_antennas`` put in 28 diodes. The second detailed route started from 554 violations and took nets up in their regions, the trunk's first net among them, and routed it again partly off its guides::

    [INFO GRT-0015] Inserted 28 diodes.
    [INFO DRT-0199]   Number of violations = 554.
    ...
    Total wire length on LAYER TopMetal1 = 77009 um.     (77038 um after the first route)

The stage's check ``design_is_routed`` passed, and sign-off's extraction then found the two nets partial (top-signoff-22).

Mend
----

``flow/top/htree_mend.tcl``, which the ECO stages source where ``ECO_HTREE_TCL`` names it (the top's round and last stage, not the lane's), records each H-tree net's wire as text (layers, points and vias) before the stage's route. After the antenna rounds, every H-tree net whose wire differs loses it, and so do the other nets with Metal5 or TopMetal1 guides in its corridor (the box of its pins grown by one routing cell), but not the H-tree's other nets. The H-tree nets are then routed globally on Metal5 and TopMetal1 alone, the corridor nets after them in the usual layer ranges, and all of them in detail. An antenna repair after that is followed by the same comparison, up to three times. The global routing hook (``flow/top/pre_global_route.tcl``) shares the routing procedures in ``flow/top/htree_route.tcl``, and ``flow/top/htree.tcl`` again balances the regions with Metal5's and TopMetal1's wire figures for the H-tree's nets (as at commit c8c405d).

Trials on fetch-flow-2's ECO database (``6_1_fill.odb``, 4 threads), judged by the layer check of ``make clock-report`` (``scripts/htree_layers.tcl``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Result
   * - mendtest-1
     - all 15, alone (the first record compared a pointer, so every net differed)
     - ``htree_trunk_3_clock`` 124.3 um on Metal4 and 65.6 um on Metal2, 190.3 um off its pins: the detailed router met other nets' wires on Metal5 and TopMetal1
   * - mendtest-2
     - the two broken nets, with 20 corridor nets, among them five H-tree nets
     - three H-tree nets moved whole to Metal3 or Metal4 (up to 511.9 um off their pins), since they were routed as corridor nets
   * - mendtest-3
     - the two broken nets, with 15 corridor nets and no H-tree net among them; then 7 antenna nets, 7 diodes and a detailed route, after which the H-tree kept its wires
     - passes: every H-tree net on Metal5 and TopMetal1 but for landings within 7.2 um of its pins, 0 antenna violations, routed

The text record is stricter than needed: in htree-flow-1's round, 11 of the 15 nets differed after the route (the router writes a net's wire again in other segments when it touches it), and all 11 were routed again with 601 corridor nets.

Where the figures come from
---------------------------

* htree-flow-1: ``make -j2 final-top`` at commit fe0797f in the working folder, with the round and last stage reading commit e8ae54c's ``flow/common/eco_steps.tcl`` and ``flow/top/htree_mend.tcl``, which were committed before the round started. The stage stamps ``eco.inputs`` and ``fix.inputs`` of the top were written at make's start from fe0797f's files and were rewritten by hand with e8ae54c's checksums, keeping their dates, so that a later make does not run the stages again. The lane's ECO round ran in the same make with fe0797f's ``flow/common/eco_steps.tcl``; e8ae54c changed that file only inside ``ECO_HTREE_TCL``, which the lane does not set, and lane-eco-10 (the lane's round alone at e8ae54c in a clean clone) built ``6_1_fill.odb`` with the same MD5 sum, ``8f91fe626699eee70c18e5e7252e90d7``, as lane-eco-9 and htree-flow-1. Its stamp was rewritten in the same way.
* fetch-flow-5: the top at commit 10e7ddd without the hook, started beside htree-flow-1 as a fall-back and stopped in detailed routing once mendtest-3 passed. It has no result.

The head's top, htree-flow-1
----------------------------

The top ran from synthesis with the hook back in global routing; the lane's ECO round ran again beside the top's synthesis, since ``flow/common/eco_steps.tcl`` had changed, and rebuilt lane-eco-9's database. Global routing routed the 15 H-tree nets again with 873 corridor nets, and repair at global route left -0.146 ns on a clock gate's enable, which the ECO round repairs as before.

The round's log to its route is the same, line for line, as fetch-flow-2's. After its antenna rounds the mend found 11 H-tree nets changed and routed them again with 601 corridor nets; 107 nets then broke the antenna rule, 173 diodes went in, and after the next route the H-tree kept its wires, with 2 antenna nets left. The last stage sized two buffers, put two ``cfg_clk`` buffers halfway to pins at 0.226 and 0.223 ns of slew, and its route changed 11 H-tree nets, which the mend routed again with 206 corridor nets; 19 antenna nets and 23 diodes followed, the H-tree kept its wires, and 2 antenna nets were left::

    fix: input, extracted   slow  setup    0.143 ns  hold    0.266 ns
    fix: input, extracted   fast  setup    2.603 ns  hold    0.078 ns
    fix: the H-tree's 15 nets kept their wires
    [INFO ANT-0002] Found 2 net violations.
    fix: routed, extracted  slow  setup    0.125 ns  hold    0.263 ns
    fix: routed, extracted  fast  setup    2.608 ns  hold    0.044 ns

The run took 3 hours 55 minutes (06:22 to 10:17) beside fetch-flow-5, the mend trials, the lane's sign-off and the function checks: the ECO round 53 minutes and the last stage 81 minutes, of which the two mends with their antenna rounds took about 40.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - lane-signoff-17
     - SIGNOFF PASS, 29 checks; setup +0.166 ns, hold +0.073 ns
   * - top-signoff-23
     - ``antenna`` FAIL: ``u_harris.g_stage_gate[1].u_gate.enable`` on Metal4 (ratio 212.91) and ``u_harris.row0[0]`` on Metal3 (215.06), against 200; ``mutants`` OPEN (25 of 30); every other check that ended passes, LVS, routing, slack, clocks, electrical, IR (0.24%) and gate simulation among them. Setup +0.125 ns (slow, ``func``), hold +0.044 ns (fast). The DRC deck had not ended when the run was stopped to land this state
   * - flat-timing-15
     - passes: setup +0.125 ns (slow), hold +0.044 ns (fast), ``shift`` setup +6.820 ns
   * - clock-report-16
     - passes: lane taps within 0.008 ns, insertion 3.419 ns at most, skew 0.385 ns, regions 3.220 to 3.281 ns against the lanes' 3.205 to 3.226 ns (slow corner); the H-tree's 15 nets take 2,575 um of Metal5 and 3,670 um of TopMetal1, and 56 um below Metal5 within 7.2 um of their pins
   * - layout-check-16
     - passes: lane utilization 51.9%, hold cells 4.66% (lane) and 4.40% (top), largest empty square 30 um
   * - scan-check-16, xcheck-16
     - pass
   * - pictures-15
     - ``doc/pictures/ftrk_final.png``

Not run on this layout: ``make handoff``, and ``signoff run --release``, which the mutant draws fail at both levels.

What failed or stays open
-------------------------

* The two antenna nets. ``eco_route`` runs its antenna rounds before the mend and one repair after each mend, so what the last mend's repair leaves stays. Running the usual rounds after the mend is the next change, not yet laid out.
* The mend's record compares whole wires, so it routes most of the H-tree and hundreds of corridor nets again in each stage, where fetch-flow-2's round had broken one net. A layer and connection check would route fewer.
