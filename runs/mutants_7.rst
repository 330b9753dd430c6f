mutants-7: the lift and relay runs
==================================

The top's mutant draw stood at 23 of 30 in mutants-6-top, with survivors 12, 13, 15, 17, 18, 24 and 26. Two new runs of the main bench now catch 13 and 17. The lift run tracks broad blobs whose level-1 patch jumps up into the row pairs that its window writes last, and the relay run tracks the workload frames with one iteration a level, so that results of two lanes wait together at lane 2's merge. The draw reaches 25 of 30, one short of the 26 that the bar needs. The five survivors left change no output, as argued below.

Runs
----

Both runs were made on commit 3fddadf::

    make sim                                                                                   (bench-7)
    signoff run signoff/ftrk.toml --only bench,coverage,mutants --out build/signoff/mutants-7-top -j 3

bench-7 passed all 10 runs, with the workload figures of bench-6 (``track_cycles`` 89,738, ``feature_cycles`` 2,970)::

    PASS  ftrk_tb        +test=extremes                      6.8 s
    PASS  ftrk_tb        +test=lift                          3.0 s
    PASS  ftrk_tb        +test=relay                         4.1 s
    PASS  ftrk_tb        +test=aligned                       2.8 s
    10 passed, 0 failed

mutants-7-top took the eight runs of the bench, and its bench and coverage items pass::

    mutants-7-top  PARTIAL (bench, coverage and mutants only)
                   bench     12 of 12 items passed, 681 s (the runs took 94 s in all, 114 s in mutants-6-top)
                   coverage  8 of 8 items passed, 696 s
                   mutants   OPEN, 1 of 2 items passed, 2397 s
                   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
                   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-6-top (a8bfa35)
     - mutants-7-top (3fddadf)
   * - ``ftrk``, all modules
     - 23 of 30
     - 25 of 30
   * - ``ftrk``, control
     - 15 of 20
     - 15 of 20

Single mutants were first tried on a scratch build of the bench against the mutated design of mutants-6-top, chosen with ``+signoff_mutant``. The RTL has not changed since that run. Timings and waits quoted below come from a scratch probe bound into the lanes' merges, controls and read streams, which was not kept.

The eight runs that sign-off makes took 65.3 s together in bench-7, against 58.2 s for the six before, and 94 s in mutants-7-top. Each figure exceeds the 40 s that the bench asks for, as the six runs alone already did.

Lift run (mutant 17)
--------------------

Mutant 17 sets the flag of row pair 2 of lane 1's window buffer 1 whenever lane 1 completes any row pair. The warp then reads pair 2 before it is written wherever it needs it early. At levels 1 and 0 a patch starts at row 8 of its window, so the window is written from pair 4, and pairs 1, 2 and 3 come 14th, 15th and 16th. Only a patch that moves up by four rows or more in one step reads pair 2 while the window is still being written.

Case ``lift`` holds seven blobs with a spread of 16 pixels and a faint 3 x 3 dot at each centre, 28 rows higher in the previous frame, with ``epsilon`` at 255 and two iterations a level. A smooth blob keeps the update nearly linear over a large shift. Level 2 ends ``CONVERGED`` after its first step of about three rows, which leaves each level-1 patch some five rows below its blob, and the first level-1 step lifts it from window row 8 to row 3. The generator stops unless every feature does so::

    feature 124 at (380, 84): level 1 patch row 8 before its first step, 3 after it, 2 steps, CONVERGED

The second step then needs pairs 1 and 2, and with the run's constant read latency of 64 cycles it starts before they are written. In lane 1, feature 124 is the lane's second feature and uses window buffer 1. Its second level-1 step waits on pair 2 alone with the flags at ``fff3``. The mutant lets that step read the rows of the feature's own level-2 window, which still lie in pair 2, and the packet differs from the model::

    BENCH FAIL 1179286.0 ns results: frame 1 (file 1) feature 124: got status 0 x 380 y 84 u 24297 v 3831, expected status 0 x 380 y 84 u 24286 v 3614

A model search over square dots and vertical motions had found no such step, because a sharp edge moves the patch by about a row a step. In a model search over smooth blobs, spreads of 10, 12 and 16 pixels lifted the level-1 patch by four rows or more in its first step at rises of 20, 24 and 28 rows respectively, with an ``epsilon`` of 192 or 255.

The other route named in mutants-6, a younger feature's level-2 command on an incomplete prefetch, does not arise. That command starts only when its level-2 template is complete. The template is a prefetch that ranks below the feature's window among the lane's asks, and each lane's writes keep fetch order, so the window is complete before the template. In the lift and relay runs, where prefetches lag most, no level-2 pass waited for rows.

Relay run (mutant 13)
---------------------

Mutant 13 lets lane 2's merge take its upstream word whenever its output register is free. This drops the upstream word only where lane 2's own result and an upstream result wait together on lane 2's own turn, which is the second such meeting after a core reset. Since the top always takes results, a word waits at most a cycle in each merge, and a meeting needs lane 2 to end a level exactly two cycles after lane 1 or four cycles after lane 0. The round start and the level switches space the lanes' windows by whole row pairs on the read port, and a level of *k* iterations whose rows are all present lasts 17 + 159 *k* cycles from its start, so few rounds give such a meeting. Of the runs before this change only the backpressure run gives one at lane 2, and its seeds 1 to 10 give at most one each.

Case ``relay`` takes the first two workload frames with ``max_iterations`` at 1 and 4 hypotheses. Every level runs one iteration, and the lanes' levels end about every 180 cycles. With a constant read latency of 64 cycles, results of lanes 1 and 2 meet at lane 2's merge three times in the round. In the first two meetings a level-1 result of lane 1 arrives while lane 2 ends a level 2 two cycles later, at 1,242,092 ns on the upstream turn and at 1,261,566 ns on lane 2's own turn. The mutant drops the level-1 result of feature 25 at the second meeting. That feature never ends, the round sends no packet, and the run fails::

    BENCH FAIL 3007917.0 ns bench: no packet for frame 1 within 221024 cycles of its end

This catch follows from today's cycle counts. The same case at read latencies of 16, 32, 48 and 60 cycles, and three other pairs of workload frames with one or two iterations a level, gave no meeting at lane 2 in scratch runs. A change to the fetch engine's timing can therefore let mutant 13 survive again, and the relay run reports nothing of its meetings, because the bench sees only the ports.

Survivors
---------

Mutants 12, 15, 18, 24 and 26 survive, as in mutants-4 and mutants-6. Each changes no output in any cycle, valid or not, so a check of outputs outside their valid beats would not catch them either. None was proved equivalent by sign-off.

* 12, bit 16 of lane 1's warp ``bottom`` register stuck at 1 while ``patch_valid`` is low. Every valid beat loads the register again, and the forced bit only enters the interpolation of an idle beat.
* 15, lane 2's accumulator ``busy`` stuck at 1. The datapath clock gate stays open for five cycles after the last beat of a pass, so the extra edges only shift the delay lines of the gradient unit and the warp while no beat is in flight.
* 18, ``partial_valid`` of lane 2's first solve multiplier stuck at 1. The extra addends land before the cleared first product of a solve or after step 9, where the numerators are taken.
* 24, a constant bit inverted in the majority term of the third carry-save level of the x-gradient squarer. In the mutated netlist of mutants-6-top the 12 bits of the OR's second input reach bits 0 to 11 of the 19-bit majority, and the mutant sets bit 0, which is 0 for every input. The next level takes the majority shifted by one, so the mutant adds exactly 2 to every square::

      assign _11202_ = 1'h0 ^ _01307_[24];
      assign _03063_ = _03050_ | { _02964_[10], 10'h000, _11202_ };
      assign _03097_ = _03096_ ^ { _03065_, 1'h0 };

  A square is 0 or 1 modulo 4, so none lies 1 or 2 below a multiple of 1024, and ``pxx`` never changes. This agrees with the scratch copy of the squarer in mutants-4, where forcing bit 0 changed ``pxx`` for none of the 2,048 gradients.
* 26, the -2 case of the Booth digit over bits 35 to 33 of the RANSAC multiplier. The factor ranges in the Algorithms document, RANSAC, keep that digit at 0.

The draw stays below the bar, so the top's row in ``signoff/pending`` stays with the new figure. The control survivors were not examined again.

Not run
-------

Gate-level simulation, the lane's mutant draw and the whole sign-off run were not repeated. The new runs were not tried with random read latencies or backpressure. The scratch probe and the model searches are not kept. No design file, draw, seed or mutant configuration was changed.
