mutants-1: first mutant runs of both levels
===========================================

``signoff run signoff/ftrk.toml --only mutants -j 4`` at commit f0b98db (1,309 s), and ``signoff run signoff/ftrk_lane.toml --only lock,design,bench,mutants -j 5`` at commit e27e661 (601 s for the mutants).

::

    ftrk       FAIL  mutants  fail all: 66.667 % (at least 85), 20 of 30 caught
    ftrk_lane  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught

The control draws passed at both levels. Among the survivors at the top: a bit of the fetch engine's feature cycle counter, a bit of the Harris ``k`` term, the lane's result-chain alternation and back-pressure, a row-scoreboard flag, a Booth digit of the RANSAC multiplier, and the test-mode bypass of a reset synchronizer. Among those at the lane: the result-chain merge, the iteration cycle maximum, the row flags never being reset, and the ring's update handshake.

Diagnosis: the bench checks every packet bit for bit against the model, but it does not read the status counters back against what it saw at the ports, uses one ``harris_k``, never runs with ``test_mode`` high, and rarely lets a warp catch up with its window writes. The bench is being extended with those checks; no design or draw is changed to remove a survivor.
