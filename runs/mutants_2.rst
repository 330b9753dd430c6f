mutants-2: mutants after the bench was extended
===============================================

``signoff run signoff/ftrk.toml --only lock,design,bench,mutants -j 5`` at commit 95aa0ce (895 s), and ``signoff run signoff/ftrk_lane.toml --only mutants`` on the working tree just before that commit, with the same bench and lane RTL.

::

    ftrk  OPEN  mutants  1 of 2 items passed, 895 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)

The lane's run caught 22 of 30 over all its modules and 16 of 20 in control logic. The control draws pass at both levels.

The bench now reads every lane's ``results`` counter and checks their sum against the windows read, holds ``max_iteration_cycles`` between 129 and 160 and ``max_feature_cycles`` between 15 x 128 and ``track_cycles``, runs one case in test mode, uses high-contrast frames with another ``harris_k``, writes a decoy configuration before the real one, and starts every run from both resets at their minimum length. That caught the test-mode reset bypass, the fetch engine's level-end check and the ring's update handshake.

Survivors and why each stays, from the analysis of the bench's author (none of them proved equivalent):

* A bit of the fetch engine's feature cycle counter (top 1). It moves ``max_feature_cycles`` by 256, and the ports give no exact expectation for it.
* The Harris ``k`` term bit (top 3) and a constant of the squarer's compressor (top 24). They change a score only within 16 of a step of the compressed score; a test fitted to such a corner would be shaped after the RTL.
* Result-chain order and back-pressure in the lane merge (top 12, 104; lane 7, 28). They change only when results reach the top, not what the top writes.
* A warp register bit, an accumulator or MAC enable (top 11, 15, 18; lane 96, 101). They hold a register that is reloaded before use, or a clock-gate enable.
* A row-scoreboard flag stuck set (top 17). Caught only with some read timings, so not in the official run.
* A Booth digit of the RANSAC multiplier (top 26). Needs a 40-bit operand near 2^35, which no case reaches.
* The ring's status handshake (top 94, lane 92). Shows only across clocks, which a zero-delay RTL simulation cannot show.
* The best mask before the first hypothesis (top 106). The mask is zero either way when no hypothesis has inliers.
* The row flags never reset (lane 21), the lane's command count and reset synchronizer first stage (lane 0, 15), the product bit (lane 9), the iteration maximum compare (lane 20, every iteration takes the same cycles).

No design or draw was changed to remove a survivor. Better tests remain the work, and the rows stand in ``signoff/pending``.
