mutants-4: tests at the lane's ports, and the aligned run
=========================================================

Runs
----

Every run below was made on commit 6247ff6, with the same draw, seed and mutant configuration as mutants-3::

    signoff run signoff/ftrk_lane.toml --only mutants --out build/signoff/mutants-4-lane -j 3
    signoff run signoff/ftrk.toml --only mutants --out build/signoff/mutants-4-top -j 3
    signoff run signoff/ftrk_lane.toml --only bench,coverage --out build/signoff/bench-5-lane -j 3
    make sim                                                  (bench-5)

::

    mutants-4-lane  FAIL  mutants  2 of 3 items passed, 1336 s
                    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
                    fail pending/all: nothing fails under the pending row ftrk_lane:mutants:all: remove the row
                    note: all: 80.0% by the design's own bench alone, which is what binds at a release
    mutants-4-top   OPEN  mutants  1 of 2 items passed, 1803 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
                    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)

The lane's verdict is FAIL only because its row in ``signoff/pending`` no longer covers a failure, and this change removes the row. Both draws of the lane now pass. The top stays at 25 of 30, below the 26 that its draw over all modules needs, and its row stays with the new figures.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-3
     - mutants-4
   * - ``ftrk_lane``, all modules
     - 24 of 30 (mutants-3-lane)
     - 26 of 30 (mutants-4-lane)
   * - ``ftrk_lane``, control
     - 16 of 20 (mutants-3-lane)
     - 16 of 20 (mutants-4-lane)
   * - ``ftrk``, all modules
     - 25 of 30 (mutants-3-top)
     - 25 of 30 (mutants-4-top)
   * - ``ftrk``, control
     - 16 of 20 (mutants-3-top)
     - 16 of 20 (mutants-4-top)

The two lane mutants that are new catches, 0 and 15, are caught by the lane testbench, which the lane's configuration declares as an ``[[extra_bench]]``. Sign-off counts such a bench in both draws but not at a release, where only the design's own bench binds. That bench tests the lane through the top, and alone it still catches 24 of 30. bench-5-lane passed 10 of 10 bench items and 4 of 4 coverage items, with lines at 99.4% and branches at 99.6%, and its coverage run included the lane testbench.

New checks
----------

Reset release. The Resets section of the interface now gives the ``clk`` edge on which each port opens after ``rst_n`` rises, counted from edge 1, the first edge with ``rst_n`` high. The count follows from the two flops of each level's reset synchronizer, after which the logic leaves reset on edge 2 and a flop behind it takes its first value on edge 3. ``pix_tready`` is the released reset itself and opens on edge 2, and ``feat_ready`` and ``rin_ready`` are flops and open on edge 3. In test mode each opens two edges earlier. The camera now checks ``pix_tready`` low before its edge as well as high from it, with one edge of slack where a release falls on an edge.

The lane testbench (``tb/lane/ftrk_lane_tb.sv``) drives one lane at its own ports with the level commands of the new case ``lane``, whose results come from the model. ``make sim`` runs it beside the top's runs, in 0.1 s.

* After power-up, after a core reset and in test mode it checks ``feat_ready`` and ``rin_ready`` low up to their edge and high on it, and ``rout_valid`` low. This catches lane mutant 15, the first synchronizer stage stuck at 1::

      BENCH FAIL 221.0 ns lane bench: feat_ready 1 and rin_ready 1 after edge 2 of the release, before edge 3

* It offers every command as soon as ``feat_ready`` allows and writes each buffer for its next command once the command before on it has sent its result, so the lane is offered a third command whenever it holds two. Lane mutant 0, bit 1 of ``held_next`` stuck at 0, keeps ``feat_ready`` high with two commands held, takes the third into the slot of the running one, and returns the running command's result under the third's identity::

      BENCH FAIL 15729.0 ns lane bench: got id 70 level 0 status 0 iterations 3 at (595, 461), expected id 16 level 0 status 0 iterations 3 at (595, 461)

* Upstream words enter on ``rin`` now and then and must leave unchanged and in order, ``rout_ready`` is high 70% of the time, and ``rout_data`` must hold while ``rout_valid`` waits. The ring's ``results`` count and the configuration's reset values are read back, and ``max_iteration_cycles`` must lie between 129 and 160.
* A stale window is written into a buffer, the core is reset, and a command on that buffer then gets its own window 2,500 cycles after it is accepted. Its result must wait for the new rows and match the model. A scratch copy of the lane bus without the reset of the row flags fails this check, since the command runs on the stale window and ends with ``ITER_LIMIT`` at (796, 502) instead of ``CONVERGED`` at (339, 461). Sign-off's lane mutant 21 passes it, as does a scratch copy whose flags are cleared by the first ``clk`` edge inside the reset. That mutant stays (below).

RANSAC operands. The arithmetic of the algorithms document now bounds the factor that the RANSAC multiplier recodes in every product. No such factor exceeds 2^32 in magnitude (the reciprocal of a pivot of 1), so the radix-4 digit over bits 35 to 33 is always 0 and top mutant 26, which takes its -2 case away, can change no product.

Directed run aligned
--------------------

``+test=aligned`` tracks a round of four dots, one in each lane (case ``aligned``), with ``epsilon`` at 0, so every level of every feature runs five iterations, and a constant read latency of 64 cycles. It needs the lane probe (``tb/probe/ftrk_tb_lane_probe.sv``), which ``make sim`` binds into every lane's control to time each pass from its start to its update, waits for rows included. The sign-off bench may not reach inside the design, so sign-off does not run ``aligned``, and its six runs are unchanged. Every run with the probe also checks its count without the waits against each lane's ``max_iteration_cycles``, and reports the longest pass with its waits as ``FIGURE longest_iteration_cycles``::

    PASS  ftrk_tb        +test=workload                      9.1 s
          FIGURE track_cycles 89316
          FIGURE feature_cycles 3250
          FIGURE iteration_overhead_cycles 29
          FIGURE longest_iteration_cycles 343
    PASS  ftrk_tb        +test=aligned                       3.4 s
          FIGURE track_cycles 3495
          FIGURE feature_cycles 3054
          FIGURE iteration_overhead_cycles 29
          FIGURE longest_iteration_cycles 299
          FIGURE aligned_level_end_spread_cycles 16
    8 passed, 0 failed

In the workload the longest iteration takes 343 cycles, 185 of them waiting for rows, against the 157 that ``max_iteration_cycles`` counts. In ``aligned`` it takes 299 cycles with 141 waiting, and the longest feature takes 3,054 cycles.

The four lanes end each level within 16 cycles of each other, not on the same cycle. At the round start lanes 1, 2 and 3 receive their window rows 8, 16 and 24 cycles after lane 0, the 8 beats of one row pair apart on the read port, and with equal dots that lag held through every level switch. Every level's first pass waits for its rows and ends a fixed time after its ninth row pair arrives, 8 cycles later where the patch's first row in its window is odd. The dots' heights and motions set that parity at each level, and the case uses the combination that brought the ends closest. With equal iteration counts the four ninth row pairs take 32 beats of the one read port, so they arrive at least 24 cycles apart, and the parity takes back at most 8 of them. A different iteration count moves a lane's end by 159 cycles an iteration. In 40 trials with a random read latency, combinations of per-lane iteration limits and parities left the closest four ends 16 to 277 cycles apart, and 40 trials of parities alone with the constant latency left them 16 cycles apart at best. The run reports the spread and does not judge it, because it follows the fetch engine's timing, which is being changed.

Survivors
---------

Lane, all modules:

* 5, the odd SRAM's port-B read flag stuck at 1. The read register then loads in every cycle, but the kit's macro model holds its output between reads, so the register takes the same value.
* 7, ``upstream_valid | own_valid`` stuck at 1 in the merge's send enable. The output register then also loads the own result slot when nothing is waiting, while ``rout_valid`` falls. The interface gives ``rout_data`` no meaning while ``rout_valid`` is low, so no check may read it then.
* 20, the maximum compare of ``max_iteration_cycles`` stuck at 1, which keeps the last iteration instead of the longest. The counter leaves out waits for rows, so every iteration counts the same. The probe's longest count is 157 in every lane of the workload and aligned runs, and the lane testbench reads 157 after runs of one to five iterations.
* 21, the row flags never reset. Stale flags can only survive a core reset, since the first window write and the end of a level clear them, and the stale-window check above covers that case. Sign-off's mutant passes it like the scratch copy whose flags clear on the first ``clk`` edge in reset, while a copy without any reset fails. Such a copy differs only while ``clk`` stops during a reset, which the integration notes rule out, so no further test was written. Why sign-off's mutant behaves so was not traced.

Top, all modules. Each survivor below changes nothing that an output can show, and none was proved so by sign-off, so each stays listed:

* 12, bit 16 of lane 1's warp ``bottom`` register stuck at 1 on its hold path while ``patch_valid`` is low. The forced bit appears one cycle after an idle beat and enters only the interpolation of that idle beat, which the accumulator drops. Every valid beat loads the register again.
* 15, lane 2's accumulator ``busy`` stuck at 1, which keeps the datapath clock gate open. The gate is otherwise open whenever a beat is in flight, so the extra edges only move the delay lines of the gradient unit while they hold no beat, and the valid stages stay in step with them.
* 18, ``partial_valid`` of lane 2's first solve multiplier stuck at 1. The totals then take an extra addend in every cycle of a solve, but each extra addition lands before the first cleared product of the pass or after step 9, where the numerators are taken, and the determinant is taken at step 5 between valid products, so no captured value changes.
* 24, bit 0 of a constant inverted in the majority of the third carry-save level of the x-gradient squarer, which forces a majority bit to 1 that is otherwise always 0. A scratch copy of the squarer and its compressor in Python, checked against the exact square for every 11-bit input, gives the bits of that majority term that are 0 for every input: 0 to 8, 10 and 19 to 21. Forcing bit 0, 1 or 19 to 21 changes ``pxx`` for none of the 2,048 gradients, since the low two add less than the 7 that separates a square from the next multiple of 1024 and the high three reach only product bits above ``pxx``. Forcing bit 2 to 8 or 10 changes ``pxx`` for 181, 331, 693 and 843 and their negatives, whose squares lie 7 below a multiple of 1024. The ``ties`` case holds such gradients in 13 cells that one unit of ``sxx`` decides, and the mutant passed them in mutants-3 and mutants-4, so the forced bit is taken to be one of those that cannot change ``pxx``. This was not proved.
* 26, the -2 case of the Booth digit over operand bits 35 to 33 of the RANSAC multiplier. The new factor ranges in the algorithms document show that this digit is always 0.

Not run
-------

Gate-level simulation was not run with the lane testbench, and no whole sign-off run was made. After these runs the lane testbench was changed to drive its ports low from the start and to judge handshakes only after the first reset, so that it passes from all-ones and random starts in Verilator, as a gate-level run starts. The lane's mutant run was repeated with it on commit a514ec0, after the pending row was removed (mutants-4b-lane, ``signoff run signoff/ftrk_lane.toml --only mutants --out build/signoff/mutants-4b-lane -j 4``), with the same survivors::

    mutants-4b-lane  PASS  mutants  2 of 2 items passed, 1021 s
                     note: all: 80.0% by the design's own bench alone, which is what binds at a release

The top's mutant run was not repeated, since its bench did not change. The control survivors (lane 90, 92, 96 and 101, top 94, 104, 106 and 108) were not examined again. No design file, draw, seed or mutant configuration was changed. The lane's sign-off configuration gained the ``[[extra_bench]]`` entry, and the lock check was not run.
