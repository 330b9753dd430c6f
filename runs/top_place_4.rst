top-place-4: lane views without the false clock-tree path, and an even spread
=============================================================================

``make place-lane abstract-lane place-top floorplan-check``, with the lane view, lane budget and top density changes that the review of the changed plan asked for (findings C1, C2 and C6), on the RTL of commit 95aa0ce.

Three changes went into this run:

* The lane's slow view had carried a ``max_clock_tree_path`` of 9.825 ns on ``clk``, taken from the unbuffered clock net, and the top, timed with ideal clocks, subtracted it from every lane output. ``flow/lane/abstract.tcl`` now zeroes it while the lane has no tree. The crossings are timed again::

      u_lane0/rout_valid  1.62 ns  ->  u_lane1/rin_valid  1.88 ns   slack 5.68 ns (against the lane's internal setup)
      u_lane3/rout_data[5]  ->  u_fetch.result_data[5]  1.09 ns       slack 6.79 ns
      u_fetch  ->  u_lane2/win_data[3]  0.48 ns                       slack 7.28 ns

  Every arrival is inside the lane's 5.0 ns input budget. The result chain's 1.1 mm hop has a 1.40 ns slew at the receiving pin, which repair after the tree must bring within the electrical limits.
* The lane's minimum input delay is -0.5 ns instead of -0.4 ns, for the longer unshared clock paths of the larger cross.
* The top's ``PLACE_DENSITY`` is 0.49 instead of 0.55. At 0.55 against 47% utilization the placer packed the logic and left empty squares of up to 165 um at the arm ends. The floorplan check now measures the largest empty square between the lanes on a 5 um grid, and on the top-place-3 database it reports::

      check_floorplan: largest empty square 165 um, ending at (200, 2065) um
      check_floorplan: FAIL an empty square of 165 um between the lanes, more than the 40 um allowed

Results::

    report_place: lane func setup WNS 0.054 ns, TNS 0.000 ns
    report_place: lane func hold WNS -0.625 ns, TNS -43.369 ns
    report_place: top func setup WNS 0.163 ns, TNS 0.000 ns
    report_place: top func hold WNS -0.558 ns, TNS -22.160 ns
    report_place: top shift setup WNS 0.041 ns, TNS 0.000 ns
    check_floorplan: top cell area 1421855 um2 over 3000816 um2 of rows, utilization 47.4%
    check_floorplan: largest empty square 50 um, ending at (2810, 2065) um
    check_floorplan: top FAILED with 1 faults

The worst ``func`` path now runs inside the fetch engine's round control, from ``u_fetch.u_round.frames[1]`` to ``u_fetch.u_round.window_base[10]`` (+0.163 ns). The even spread also cleared the ``shift`` miss of top-place-3. One empty square of 50 um remains at the east end of the east arm, under ``u_lane2``, against the 40 um rule, so ``make floorplan-check`` fails on the top and the rule stays open. The lane's hold TNS grew with its 0.1 ns larger input hold budget; hold is repaired after the tree.
