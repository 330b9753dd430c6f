Closure-19: a third template buffer and first-iteration pairs ahead of later ones
================================================================================

Two runs added to ``make sim`` at the constant read latency of 64 cycles and ``epsilon`` 0 failed the feature budget on the fetch engine of commit 8301e69: ``switch3`` with 2,824 cycles and ``early2`` with 3,006. The change is in commit 9290e82, and the layouts of both levels were built again from an empty build folder with it.

Cause
-----

In ``early2`` the slow feature follows one that left its window at level 2. A lane's template SRAM held two templates, and while the oldest feature ran level 2 or 1 they held its current and its next template. The younger feature's level-2 template was therefore asked for only when the oldest's level-1 result freed a buffer. When the oldest ended at level 2 or 1 the younger's level-2 command went out after the template's first write, and the lane started the level once the template was complete, about 240 cycles into the feature's time.

In ``switch3`` three lanes switch levels close together. The two oldest switches were steady for all sixteen pairs of their windows, so the third switch's first-iteration pairs were granted only in the gaps, behind the later pairs of the other two that their first iterations do not read. Its ninth pair, which its level command waits for, came 56 to 68 cycles late.

Fix
---

* The template SRAM's 512 words hold three templates, buffer *t* from word 162 *t*. The level command carries ``tbuf`` in bits 11:10, and a template write carries it in ``win_addr[8:7]`` with the write index in bits 6:0.
* Each template job takes the lowest free buffer, in the order: the oldest feature's next level, the younger feature's level 2, the rest of the oldest's, the rest of the younger's.
* When the oldest feature waits for the lane's one template job while the younger's holds it, the younger's job is asked for as needed and is not held by a pending switch or the cutoff. Needed templates rank behind level-switch units among the asks that are not prefetches. Without this, chain runs at the lanes' reset settings, whose levels end after one or two iterations, gave second switches of up to 1,639 cycles.
* Only a level-2 window, which its command waits for whole, and a template that a level waits for are served at the full rate. Level-1 and level-0 switch windows go by their first nine pairs and then by age.

Trials
------

Each trial was a copy of the RTL in its own folder, built and run on the moving-up, chain, in-step and workload runs (trial-rush-1). Commit 9290e82 is the last row.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - Three buffers, the two oldest switches steady for all pairs, the oldest's next template needed while it runs
     - ``moveup2`` and ``moveup4`` iterations of up to 274 cycles waiting for rows, ``chain128`` features of 3,333 cycles
   * - Steady for the first 9 or 12 pairs of a switch only
     - rounds of 90,014 to 90,991 cycles (``moveup4``, ``moveup5``, ``early2``) and iterations of up to 239 cycles
   * - The younger's template job not held while the oldest waits, as a prefetch
     - ``chain`` features of 3,131 cycles
   * - The same asked for as needed, ranked with switch units
     - ``chain`` iteration of 233 cycles, 75 of them waiting for rows
   * - Three buffers, needed templates behind switch units, only level-2 windows and templates steady (9290e82)
     - every run passes but ``chain128``, whose iteration 2 of a level in lane 2 takes 208 cycles, 50 of them waiting for rows

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run of ``make sim``
     - 8301e69 (feature, round)
     - 9290e82, sim-20 (feature, round)
   * - ``switch3``
     - 2,824, 89,842
     - 2,776, 89,747
   * - ``early2``
     - 3,006, 89,758
     - 2,794, 89,940
   * - ``workload``
     - 2,776, 89,510
     - 2,776, 89,597
   * - ``moveup5``
     - 2,789, 89,991
     - 2,788, 89,954
   * - ``chain128`` (longest iteration)
     - 158
     - **208**

Layouts
-------

flow-20 built both levels from an empty build folder at commit 9290e82, the lane first (``make final-lane abstract-lane``, lane-eco-14) and then the top (``make -j2 final-top``). The lane passes its whole sign-off (lane-signoff-24, SIGNOFF PASS, 29 checks: setup +0.176 ns at the slow corner, hold +0.068 ns at the fast corner, 17.23 mW), and its figures are recorded in ``runs/signoff.csv``. ``make antenna-check-lane`` finds no gate over the kit's limit of 200 (antenna-lane-2), and the lane's scan shift passes (scan-check-lane-19). The sign-off command's lock, design, bench, coverage and mutant groups at the top on the same RTL (fn-top-8) pass but for the mutants, 24 of 30 as before.

The top's global route ended with setup at -0.011 ns (``u_ransac.rounds[14]``) and hold at +0.050 ns after repair, and its detailed route with no violation. Its flow was in the ECO round when the work stopped, so no sign-off, own check or hand-off view covers a top of 9290e82. The last finished top layout is top-fix-10 of commit 489c51b, whose fetch engine misses the feature and round budgets by up to 21 and 19 cycles in sim-16; the switch3 and early2 runs were not run on it.

``.ci/run`` passed on a clean clone of commit 22acbe6 in 2,130 s with an environment of only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, beside the top's flow (ci-21).

Unchecked and open
------------------

* ``chain128`` fails the iteration budget on 9290e82 and stays in ``make sim`` as a listed miss. Its cause was not traced.
* A probe over 35 scenes of the two kinds (probe-1, the scenes tried while the runs were chosen) passed 33. Texture seed 53 of the early kind gave a feature of 2,805 cycles, and seed 17 of the switch kind a round of 90,439 cycles. Both passed on 8301e69. They were added to ``make sim`` as ``early53`` and ``switch17`` and stay there as listed misses. With the monitor of ``make trace`` (trace-14), the slow feature of ``early53`` is feature 100 on lane 1 in round 3, whose switches take 185 and 174 cycles against about 155 for a switch alone, and in round 4 of ``switch17``, whose features take 2,755 cycles at the median, lane 3 starts its features 1,658 cycles in all after the features before them have ended, in gaps of up to 502 cycles. Why those switches and starts were late was not traced further. In ``chain128`` no feature of the trace is over the budget; the long iteration was not located in it.
* No scene was found in which a feature leaves its window at level 1 after three or more iterations (texture seeds 1 to 300 of the early kind), so that input has no run. The three-buffer order covers it by the same argument as level 2, which no run checks.
