mutants-3: new bench checks against the surviving mutants
=========================================================

Runs
----

Both levels were run on commit 37123c8 with the same seed and configuration as before::

    signoff run signoff/ftrk_lane.toml --only bench,coverage --out build/signoff/bench-lane -j 3
    signoff run signoff/ftrk_lane.toml --only mutants --out build/signoff/mutants-3-lane -j 3
    signoff run signoff/ftrk.toml --only mutants --out build/signoff/mutants-3-top -j 3
    signoff run signoff/ftrk.toml --only bench,coverage --out build/signoff/bench-top -j 3

Single mutants were first tried on scratch builds of the bench against the mutated design that a sign-off run writes, chosen with ``+signoff_mutant``. The figures quoted from them below are marked as such. The lane's figures before the change come from mut-lane-base, ``signoff run signoff/ftrk_lane.toml --only mutants -j 3`` on commit fc17bcb, and the top's from coverage-1. The two runs were never made at the same time.

::

    mutants-3-lane  OPEN  mutants  1 of 2 items passed, 1428 s
                    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    mutants-3-top   OPEN  mutants  1 of 2 items passed, 2007 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - mutants-3
   * - ``ftrk_lane``, all modules
     - 23 of 30 (mut-lane-base)
     - 24 of 30
   * - ``ftrk_lane``, control
     - 16 of 20 (mut-lane-base)
     - 16 of 20
   * - ``ftrk``, all modules
     - 23 of 30 (coverage-1)
     - 25 of 30
   * - ``ftrk``, control
     - 16 of 20 (coverage-1)
     - 16 of 20

Bench and coverage pass at both levels, with 10 of 10 bench items at each level and 4 of 4 coverage items in bench-lane and 8 of 8 in bench-top, with the figures of the workload run unchanged (``bench_track_cycles`` 89,316, ``bench_feature_cycles`` 3,250). The control draws pass at both levels, 80% against 70%. Neither level reaches the 26 of 30 that the bar needs on the draw over all modules, and the ``mutants`` rows stay in ``signoff/pending``, whose figures of 23 of 30 are now out of date. The ring run is now the first to fail for most mutants. It catches 36 of the lane's 40 caught mutants and 33 of the top's 41.

New checks
----------

The design files declare the six bench runs, so the new rounds ride on two of them. After its reset checks the ring run resets the core, loads another case, writes its configuration and tracks it. The extremes run does the same after its own round. The ring run grew from 0.1 s to 10.9 s and the six runs took 103 s together in bench-lane and 86 s in bench-top, against 66 s before, partly because the machine was busier.

* The ring run tracks a round with one corner (case ``single``). With ``epsilon`` at 0 the feature runs five iterations at each level, so ``max_feature_cycles`` must lie between 15 x 128 cycles and ``track_cycles``, and one lane must have sent all three level results. The design reads 2,874 cycles in a round of 3,304. This catches top 2, the inverted bit 8 of lane 0's feature cycle counter. The corner is the round's first feature and goes to lane 0, and on a scratch build the counter then reads 3,386, more than the round itself.
* Each case now holds ``levels.hex``, the number of level commands that the model runs in each round. The bench adds these up over the rounds it receives and compares the sum with the lanes' ``results`` counters, which must match exactly wherever no AXI error rule applies. Before, it only compared them with the windows read, which grow with the results.
* The extremes run then tracks case ``threshold``, faint textured frames with ``det_min`` set between the two closest level-2 determinants that one step of ``det_min`` can part. With bit 1 of the Hessian cross product stuck at 0 (lane 9), the lower of the two rises over the threshold and is tracked on to level 1, where it still ends with ``LOW_TEXTURE``. The packet is the same, but on a scratch build the lanes send 242 results where the model runs 241 level commands, and the new count check catches it.
* The ring run finally tracks case ``ties``, pairs of dots with equal compressed scores in one grid cell. In 46 cells the first dot's response lies 0 to 15 above a step of the compressed score, so the tie rule keeps it. With bit 12 of the weighted trace stuck at 1 (top 4), the first dot loses 16 of its response wherever that bit was clear, falls below its step, and the second dot wins. On a scratch build 26 of 135 words differed, such as ``feature 7: got status 1 x 248 y 43, expected status 0 x 236 y 43``. An earlier search in coverage-1 found no such corner on flat ground, so the dots are built from a search over their level and one side pixel and then checked against the model's full responses.

Survivors
---------

Lane, all modules:

* 0, bit 1 of the command count stuck at 0. It only matters while the lane holds two commands and waits for a template, and the fetch engine never offers a third command. A monitor on a scratch build found no cycle with two commands held while idle in the workload and backpressure runs.
* 5, the odd SRAM's port-B read flag stuck at 1. The read register then loads in every cycle, but the kit's macro model holds its output between reads, so the register takes the same value.
* 7, the merge's send enable stuck at 1. The output register then loads while ``rout_valid`` is low, and neither the next lane nor the fetch engine reads it then. It would show at a lane port, but the lane is tested inside the top.
* 15, the first stage of the lane's reset synchronizer stuck at 1. The lane leaves reset one cycle before the top, whose side of every handshake is still held.
* 20, the maximum compare of ``max_iteration_cycles`` stuck at 1. Every iteration and Hessian pass measured 157 cycles in the workload and backpressure runs (a monitor on a scratch build), because waits for rows are left out, so the last value is also the largest.
* 21, the row flags never reset. The first window write of a level clears its buffer's flags before the lane can start that level. A core reset during a round of 128 features, followed by a round compared bit for bit, passed on the design and did not catch it on a scratch build. That test was not kept, since it added 15 s to the bench and caught no survivor.

Top, all modules:

* 12, a bit of the warp's bottom-row register held at 1 while ``patch_valid`` is low. The held value only reaches beats that the accumulator drops, and every valid beat loads the register again.
* 15, the accumulator's ``busy`` stuck at 1. It keeps the datapath clock gate open, and what the extra clock edges load is loaded again or dropped by the valid stages before use. This was not proved.
* 18, ``partial_valid`` of a lane solve multiplier stuck at 1. The total then takes stale products after the last valid one. No run showed a difference at the ports, and no input was found that reads the total after such an addition. This was not proved either.
* 26, the Booth digit of the RANSAC multiplier over operand bits 35 to 33 losing its -2 case. The digit needs bits 35 to 33 at 100, that is an operand of about 2^34.6 or more in magnitude. The x operands of the six runs as they stood before this change reach 2^30.4 at most (a monitor on a scratch build), and the model's solve formed no value of 2^33 or more over 20,000 random samples of four correspondences with ``pivot_min`` at 1, many of them nearly collinear.

Top 24 adds a constant bit in the carry-save tree of the x-gradient squarer. The ``ties`` case also holds 13 cells where the first dot lies within one unit of ``sxx`` below a step and its box holds a squared x gradient 7 below a multiple of 1024, so a pixel that rounds up would make the first dot win. The mutant passes them, so the constant weighs less than 8 there, and no square of an integer lies closer than 7 below a multiple of 1024. It is taken to be unable to change ``pxx``, without a proof.

Not run
-------

Gate-level simulation was not rerun with the longer bench. Control survivors (lane 90, 92, 96 and 101, top 94, 104, 106 and 108) were not examined again. No design file, draw, seed or mutant configuration was changed.
