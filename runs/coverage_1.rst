coverage-1: line and branch coverage of the bench, and tests for surviving mutants
=================================================================================

``signoff run signoff/ftrk.toml --only coverage`` and ``signoff run signoff/ftrk_lane.toml --only coverage`` (``-j 3``), with ``make sim`` and ``signoff run signoff/ftrk.toml --only design,bench`` after each change, on the RTL of commit 95aa0ce. The lane is measured where it stands, as ``dut.u_lane0`` in the top's bench.

Both levels already passed on the five runs of bench-1. The coverage runs then showed that no feature ever left its window, that the fetch engine never saturated a start position and that RANSAC never saw a zero seed. Three changes were made to the bench:

* A new run, ``+test=extremes``, streams the new ``extremes`` case. Two one-pixel corners near opposite corners of the frame have so little texture at level 2 that, with ``det_min`` 0 and one iteration a level (``max_iterations`` 0), blocks in the previous frame throw them past the 12-bit start field at level 1, at (-3286, -2218) and (2132, 2132). Both then end with ``LEFT_WINDOW`` at the start check. Five dots moving by a pixel give the round its homography with ``seed`` 0.
* The ``contrast`` case sets ``max_iterations`` to 9, which must act as 5. Its frames and packets are unchanged.
* The backpressure run uses ``+seed=5`` instead of ``+seed=1``. The other read stalls of that seed catch two survivors of mutants-2 (below).

Every exclusion in ``signoff/ftrk.coverage.toml`` and ``signoff/ftrk_lane.coverage.toml`` covers code that no input reaches, with the reason written beside it: port B reads of the 512x32 SRAM wrapper (every instance only writes there), the spare state codes of the fetch engine's arithmetic and of RANSAC, a level command offered while ``feat_ready`` is low, and a level finishing while the previous result still waits in the lane.

Results::

    ftrk       PASS  coverage  8 of 8 items passed, 82 s
               lines 99.644 % (at least 90), 1962 of 1969 covered
               branches 98.926 % (at least 90), 829 of 838 covered
    ftrk_lane  PASS  coverage  4 of 4 items passed, 89 s
    ftrk       PASS  design 14 of 14, bench 10 of 10 items passed
               figures: bench_track_cycles=89316 bench_feature_cycles=3250 bench_iteration_overhead_cycles=29

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5 runs)
     - After (6 runs)
   * - ``ftrk`` lines
     - 99.20% (1978 of 1994)
     - 99.64% (1962 of 1969)
   * - ``ftrk`` branches
     - 97.53% (830 of 851)
     - 98.93% (829 of 838)
   * - ``ftrk_lane`` lines
     - 98.77% (483 of 489)
     - 99.38% (482 of 485)
   * - ``ftrk_lane`` branches
     - 98.25% (225 of 229)
     - 99.56% (225 of 226)
   * - ``make sim``, 3 threads
     - 25.2 s
     - 27.8 s (``extremes`` 2.0 s)
   * - ``rtl_simulation_s`` of the bench check
     - 32.9 s
     - 31.2 s

The workload figures did not change (``track_cycles`` 89,316, ``feature_cycles`` 3,250, ``iteration_overhead_cycles`` 29). Run times vary by about 1.5 s with the load of the machine.

Uncovered lines left
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Why
   * - ``ftrk_lane_ctrl``, ``outside && !hessian_pass``
     - A patch that leaves its window in a later iteration. It is reachable, but it needs at least two iterations a level, and the ``extremes`` case runs one so that the first update ends the level outside. No run has it, so no run shows the ``LEFT_WINDOW`` status after an iteration.
   * - ``ftrk_fetch_feed``, ``request_free`` else
     - The fetch engine's table request waiting while detection wins the table. Reachable in principle when a round's table access meets a detection write, but not reached.
   * - ``ftrk_ransac``, the ``Y_DEN`` stall and the ``issue`` else arms in ``PRODUCT``, ``UPPER``, ``RECIPROCAL``, ``FACTOR`` and ``COPY``
     - Pipeline stalls in these states never occurred. They were not shown to be unreachable, so they are not excluded.
   * - ``ftrk_ransac_div``, ``divisor[39:33] != 7'd0``
     - A pivot of 2^33 or more, which needs wrapped 40-bit matrix entries. No case reaches it.

Start positions beyond the command field
----------------------------------------

The fetch engine saturates a start position outside -2048 to 2047 to the nearest end of the 12-bit field, while the algorithms document (Tracking, Iteration) says that it wraps, and the model wraps it. The two differ where the wrapped value falls inside the window, which needs a start between -4096 and -3073 or between 4096 and 5119. A probe outside the bench, with the corner at (43, 43) thrown to a level-1 start of (-3262, -3262), showed it::

    BENCH FAIL 1289454.0 ns results: frame 1 (file 1) feature 0: got status 2 x 43 y 43 u 0 v 0, expected status 1 x 43 y 43 u 1790 v 1790
    BENCH FAIL 1289454.0 ns results: frame 1 (file 1): 2 of 135 words differ from the model

The model wraps the start to (834, 834) and tracks the corner, and the RTL ends it with ``LEFT_WINDOW``. At the time the ``extremes`` case kept to starts that lie outside the window either way, so the bench passed.

The RTL was kept, since a prediction far outside the window must end as ``LEFT_WINDOW``, and the algorithms document and the model were changed to saturate. Because a level result is a wrapped 12-bit value and the window origin is clamped, every start the fetch engine can form lies between -3584 and 2622, so only -3584 to -3073 can differ. The regenerated ``extremes`` case throws one corner below -3072 in x alone and one in y alone, to level-1 starts of (-3266, 512) and (512, -3266). ``signoff run signoff/ftrk.toml --only bench`` passed all 10 items with the saturating model. The same run with the old wrapping model's expected results failed on both corners (status 2 from the RTL, status 1 expected) with 8 of 135 words different.

Mutants
-------

The survivors of mutants-2 were first run one at a time against the new bench, with the mutated design of that draw, and then the whole draw was run again with ``signoff run signoff/ftrk.toml --only mutants -j 3`` (1,255 s)::

    OPEN  mutants  1 of 2 items passed, 1255 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
          control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)

The backpressure run at ``+seed=5`` catches top mutant 13 (``pick_upstream`` of ``u_lane2``'s merge stuck at 1, which drops a result, so a round never ends) and 17 (a row flag of window buffer 1 stuck set, which lets the warp read pair 2 before it is written). Mutant 98, which only the old seed's backpressure run caught, is still caught. The ``extremes`` run catches none of the other survivors. The lane's draw was not run again.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-2
     - coverage-1
   * - ``ftrk``, all modules
     - 21 of 30
     - 23 of 30 (26 needed)
   * - ``ftrk``, control
     - 16 of 20
     - 16 of 20

Top survivors 2, 4, 12, 15, 18, 24 and 26 (all) and 94, 104, 106 and 108 (control) remain, for the reasons given in mutants-2. No boundary corner was found for the Harris ``k`` bit (top 4). In a search of about 10,000 one- and two-level spots on flat ground, none had its peak response at or above 8,192 and within 16 of a score step, which that mutant needs.
