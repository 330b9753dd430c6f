bench-1: the bench's workload figures
=====================================

``make sim`` and ``signoff run signoff/ftrk.toml --only lock,design,bench`` at commit 95aa0ce. The figures are read from the ring's status stages after the rounds of ``+test=workload`` (five back-to-back 128-row frames, a constant 64-cycle read latency, ``epsilon`` 0 so every level runs five iterations)::

    PASS  +test=workload                      5.0 s
          FIGURE track_cycles 89316
          FIGURE feature_cycles 3250
          FIGURE iteration_overhead_cycles 29

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Commit f0b98db
     - Commit 95aa0ce
   * - ``track_cycles``
     - 90,000
     - 88,991
     - 89,316
   * - ``feature_cycles``
     - 2,800
     - 3,182
     - 3,250
   * - ``iteration_overhead_cycles``
     - 32
     - 29
     - 29

The iteration overhead was 324 at first, because the lane's counter included cycles in which the warp waited for window rows still being written. The counter now leaves those out, as the interface document states, since the bound is on the loop beyond streaming the patch. The longest features are the first on each lane: the four lanes start together, so their level switches meet at the round start, and a level switch costs about 170 cycles (about 110 of latency and chain, and about 60 because the write pacing delivers a row every 10 cycles while the warp reads one every 8). Starting the next level's window fetch before the result is known was not attempted, because it could not be shown to keep the results exact. The miss stands in ``signoff/pending``.

The bench's runs took 60 s together at first and 35 s after the runs were merged from eight to five (``rtl_simulation_s`` of ``signoff run --only bench``).
