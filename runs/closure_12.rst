Closure-12: a reset distribution built by place at the top
==========================================================

Release 1.1's top distributes its two released resets through the fanout buffers that placement repair builds. This record reads that distribution on the release layout, adds a stage that builds each reset's tree by place and size (``flow/top/reset_tree.tcl``, branch ``reset-1``), and takes the top through its whole flow with it on release 1.1's lane. No RTL, bench, lane file or sign-off configuration changed, and the lane's layout and views are release 1.1's.

The release's distribution
--------------------------

reset-place-1 read the top of make-signoff-8 (``top-fix-6``, ``fix/6_final.odb`` with the last stage's slow extraction ``6_fix_route_slow.spef``, the slow library, ``flow/top/ftrk.sdc``) in a scratch session (``/var/cache/stanchion-ftrk/scratch/s21/probe_cmp.tcl``), walking each reset's cone from its port through every cell that is not a register:

* ``rst_n``: 672 cells, 654 of them ``sg13g2_buf_1``, 5 ``buf_2``, 2 ``buf_4`` and 3 ``buf_8``, before 4,013 register and macro pins; the worst slew at a ``RESET_B`` pin 0.949 ns.
* ``cfg_rst_n``: 99 cells, 68 of them ``sg13g2_buf_1``, before 388 pins; the worst slew at a ``RESET_B`` pin 0.985 ns.
* In ``func`` at the slow corner the core synchronizer's flop reaches its farthest reset pin after 7.2 ns, through eleven buffers in series after the bypass mux, and recovery holds by +0.49 ns (``u_fetch.u_data.beat_data[55]``, arrival 10.66 ns against 11.15 ns). Removal holds by +0.96 ns.
* In ``shift`` the ports reach their farthest reset pins after 7.78 ns (``rst_n``) and 8.35 ns (``cfg_rst_n``, twelve buffers in series) against the 20 ns bound.

So the distribution met its checks, but with the core's recovery margin three times the top's worst setup slack and with edges of up to 1 ns on 4,400 pins.

The stage
---------

``flow/top/reset_tree.tcl`` runs inside the top's placement repair (``flow/common/repair_place.tcl``, after the lanes' long nets are sized and before setup repair), on the placed netlist:

* It finds every net whose buffers alone lead to at least ``RESET_TREE_MIN_SINKS`` (64) reset pins, which on this netlist are the outputs of the two synchronizers' bypass muxes, removes those buffers, and takes their loads as the tree's sinks.
* Reset pins are split by count, at the median of the longer side of their box, into at most ``RESET_TREE_FANOUT`` (8) groups, and each group again until it holds no more than 8; each group gets a buffer at the centre of its loads. A buffer whose load lies more than ``RESET_TREE_SPACING`` (500 um) away drives it through repeaters one spacing apart, and the mux's last gate drives a repeater beside it. The other loads (logic, ``pix_tready``'s port buffer, the lanes' ``cfg_rst_n`` pins) are on timed paths and take a branch of their own from that repeater, so that they do not wait for the tree's depth.
* Each buffer takes the smallest of ``sg13g2_buf_1`` to ``buf_16`` whose capacitance at ``RESET_TREE_SLEW`` (0.2 ns) of output transition covers its load at placement parasitics, from the sinks up. The capacitances at 0.25 ns come from the slow library's transition tables and scale with the slew.

It ends on a new estimate of the placement parasitics: the flow's setup repair stops with ``[ERROR EST-0104] inconsistent parasitics state`` when the netlist was edited after the last estimate, as the first run of the stage in the flow did. Its first run had also stopped at once, since the flow sources step scripts inside a procedure and the script's shared names were not global. Both were found in the first two starts of reset-flow-1 and fixed before the run below (commits 5621f7f and 098bcea).

reset-place-1 also ran the stage on release 1.1's placed top (``3_4_place_resized.odb``) at three slews, at placement parasitics with ideal clocks in the flow's mode:

.. list-table::
   :header-rows: 1

   * - Slew
     - Core recovery slack
     - Buffers
     - Worst slew at a load
   * - 0.25 ns
     - +3.34 ns
     - 600 ``buf_2``, 72 ``buf_4``, 20 ``buf_8``, 1 ``buf_16``
     - 0.295 ns
   * - 0.2 ns
     - +3.85 ns
     - 483 ``buf_2``, 182 ``buf_4``, 22 ``buf_8``, 6 ``buf_16``
     - 0.249 ns
   * - 0.15 ns
     - +4.20 ns
     - 12 ``buf_2``, 618 ``buf_4``, 47 ``buf_8``, 16 ``buf_16``
     - 0.258 ns

Placement repair's own tree gave +1.49 ns there. 0.2 ns takes most of the gain at a third of the ``buf_4`` of 0.15 ns, and is the setting.

reset-flow-1
------------

``make final-top -o build/lane/eco.inputs`` at commit 098bcea in a clone (``/var/cache/stanchion-ftrk/clean-10``) with make-signoff-8's lane folder copied into an empty build folder, on 8 threads: the lane's ECO is taken as built, since its stamp lists ECO scripts that changed after make-signoff-8 without changing its output (lane-eco-8, Closure-11 run record). The third start, without ``-o``, began the lane's ECO round again; it was stopped ten minutes in, and the lane's folder was copied again before the run below, which began at 15:19 after the top's placement of that start. The lane's parasitics for its views were extracted again, and the LEF and the three Liberty views came out the same bytes as make-signoff-8's. Synthesis gave the same netlist as make-signoff-8 (``1_2_yosys.v``, MD5 250c4eb4dd994c6f91134ed3b058b3a2).

Against make-signoff-8, stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - reset-flow-1
     - make-signoff-8
   * - Placement (``flow/common/report_place.tcl``, ``func``, ideal clocks)
     - setup WNS +0.107 ns, hold WNS -0.629 ns; core recovery +3.897 ns (arrival 4.09 ns)
     - setup WNS +0.158 ns, hold WNS -0.629 ns; core recovery +1.429 ns (arrival 6.50 ns)
   * - Placement, ``shift``
     - setup WNS +6.781 ns
     - setup WNS +6.777 ns
   * - Clock tree stage, end
     - worst setup +0.001 ns, hold +0.050 ns
     - worst setup +0.017 ns, hold +0.050 ns
   * - Global route
     - no overflow, 7,171,668 um; repair from -0.447 ns on 115 endpoints
     - no overflow, 7,124,839 um; repair from -0.487 ns on 134 endpoints
   * - Detailed route stage
     - no violation in the 9th iteration of the first route (1,868 s); antenna rounds on 57, 2, 1, 1 and 1 nets; 74 min 20 s
     - no violation in the 6th iteration (2,148 s); antenna rounds on 78 and 3 nets; 65 min 34 s
   * - ECO round, before its edits (slow; fast)
     - setup -0.262 ns, hold -0.019 ns; setup +2.519 ns, hold -0.076 ns
     - setup -0.452 ns, hold -0.049 ns; setup +2.516 ns, hold -0.068 ns
   * - ECO round, edits
     - 3,497 cells new, resized or moved, 6,979 nets changed
     - 3,678 cells, 7,334 nets
   * - ECO round, antenna rounds
     - on 22 and 4 nets
     - on 20, 2 and 1 nets
   * - Last stage, its input (slow; fast)
     - setup +0.138 ns, hold +0.089 ns; setup +2.553 ns, hold +0.015 ns
     - setup -0.287 ns, hold +0.048 ns; setup +2.565 ns, hold -0.012 ns
   * - Last stage, edits
     - a delay cell before ``u_lane2_scan_lockup/D`` and four clock buffers halfway to far ``cfg_clk`` pins (``u_ring.u_core_ready_sync`` 890 and 947 um, the lockup latches of lanes 0 and 3 at 519 and 696 um); 5 cells, 8 nets; one antenna round on 1 net
     - sizing for setup, the same delay cell and three clock buffers (903, 1,233 and 520 um); 6 cells, 12 nets; one antenna round on 2 nets
   * - Last stage, routed and extracted (slow; fast)
     - setup +0.138 ns, hold +0.315 ns; setup +2.553 ns, hold +0.107 ns
     - setup +0.171 ns, hold +0.278 ns; setup +2.565 ns, hold +0.080 ns
   * - Time of the later stages
     - ECO round 41 min (its database at 16:50, its output at 17:31), last stage with GDS 25 min (to 17:56); from the tree stage's database (15:27) to the GDS 2 h 29 min
     - ECO round 71 min, last stage 35 min; the top's flow 3 h 9 min from the lane's views

Checks on the routed top
------------------------

The reset cones of the routed top (reset-place-1's probe on ``fix/6_final.odb`` with the last stage's slow extraction), against release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, slow corner
     - reset-flow-1
     - release 1.1 (top-fix-6)
   * - ``rst_n`` cone
     - 628 cells: 457 ``buf_2``, 141 ``buf_4``, 21 ``buf_8``, 4 ``buf_16``, 1 ``buf_1`` and the mux's four gates
     - 672 cells: 654 ``buf_1``, 10 larger buffers, 4 diodes and the mux's gates
   * - ``cfg_rst_n`` cone
     - 88 cells: 41 ``buf_4``, 28 ``buf_2``, 4 ``buf_8``, 2 ``buf_16``, 3 ``buf_1``, 4 diodes and the mux's gates
     - 99 cells: 68 ``buf_1``, 5 larger buffers, 20 diodes and the mux's gates
   * - Worst slew at a ``RESET_B`` pin, core; ring
     - 0.523 ns; 0.276 ns
     - 0.949 ns; 0.985 ns
   * - Core recovery, ``func``
     - +3.95 ns (arrival 7.45 ns against 11.39 ns)
     - +0.49 ns (arrival 10.66 ns against 11.15 ns)
   * - Removal, ``func``
     - +0.95 ns (``u_ring.u_link_ready_sync``, as before)
     - +0.96 ns
   * - Port to farthest reset pin, ``shift``: ``rst_n``; ``cfg_rst_n``
     - 4.85 ns; 4.05 ns
     - 7.78 ns; 8.35 ns

top-signoff-19 is the sign-off command's logic, layout and timing groups on that top (``signoff run signoff/ftrk.toml --only logic,layout,timing --out build/signoff/reset-part -j 8``, 905 s beside the own checks)::

    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  crossings    14 of 14 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  slack        39 of 39 items passed, 226 s
    PASS  macros       23 of 23 items passed, 228 s
    PASS  corners      12 of 12 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 431 s
    PASS  clocks       16 of 16 items passed, 432 s
    PASS  constrained  19 of 19 items passed, 432 s
    PASS  sdc          21 of 21 items passed, 433 s
    PASS  rtl          6 of 6 items passed, 510 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  ir           2 of 2 items passed, 893 s
    SIGNOFF PARTIAL ftrk (not signed off): 20 passed; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

top-signoff-21, LVS alone (``--only lvs --out build/signoff/reset-lvs -j 4``, with lane-signoff-13's folder from make-signoff-8 beside it, since the lane did not change), gives ``PASS  lvs          14 of 14 items passed, 1603 s``, with the lanes and the kit's SRAMs as black boxes, as in top-signoff-18.

top-signoff-20, the gate-level simulation alone on the same top (``--only gatesim --out build/signoff/reset-gatesim -j 6``, beside the start of top-signoff-21), gives ``PASS  gatesim      16 of 16 items passed, 552 s``: the bench passes on the final netlist with the new reset tree, from three random starts and from all ones.

Its figures against top-signoff-18 (release 1.1): setup +0.138, +1.665 and +2.514 ns at the slow, typical and fast corners in ``func`` (+0.171, +1.702, +2.533), hold +0.315, +0.203 and +0.107 ns (+0.278, +0.172, +0.080), ``shift`` setup +6.304 ns (+6.665), port skew 0.198 ns (0.236), clock slew 87.9 ps (141.0), 90,657 placed cells (90,859) and 1,667,862 um² of cells (1,667,361). Its power, 103.8 mW, and IR drop, 0.203%, count each lane only by its Liberty view, since the lane's sign-off folder was not beside it; top-signoff-18 counted 17.02 mW a lane and gave 171.7 mW. The worst setup path at the slow corner lost 0.033 ns; it is not on a reset path.

The own checks on that top (``make check-parasitics-top``, then ``make own-checks`` with make-signoff-8's lane parasitics, 1,080 s), all passing:

* scan-check-15: every chain of the lane, the top and the flat block shifts (``scan_shift: ftrk PASS``).
* xcheck-15: ``XCHECK PASS``.
* flat-timing-14: setup +0.138, +1.661 and +2.505 ns and hold +0.183, +0.129 and +0.073 ns at the slow, typical and fast corners in ``func``; ``shift`` setup +6.304 ns at the least. At the fast corner the lanes' result chain into the top keeps +0.256 ns of hold, the lockup latch of lane 2 +0.153 ns, and top-to-lane buses +0.724 ns (flat-timing-13: +0.245, +0.129, +0.729 ns). The released ring reset into the lanes' ring registers now keeps +0.724 ns of removal at the fast corner (``u_lane0/u_ring.ring_dout[3]``), against +0.955 ns on release 1.1, since the tree reaches the lanes sooner; the lane's budget for it (specification, Resets) was not changed.
* clock-report-15: skew over all flops and SRAM clock pins 0.357 ns at the slow corner (0.402 ns in clock-report-14), insertion 3.481 ns at most, mean 3.332 ns, lane tap spread 0.040 ns, top regions' means 3.268 to 3.392 ns; every corner and mode passes.
* layout-check-15: the lane as release 1.1's (51.9%); the top's cells 1,667,862 um² over 3,065,634 um² of rows (54.4%, reported), die 2,862.72 x 3,254.58 um, aspect 1.137, largest empty square 30 um; hold cells 3.90% of the top's cell area (3.98% on release 1.1).

The layout picture of that top, ``doc/pictures/ftrk_final_reset1.png``, was drawn by ``scripts/layout_picture.py`` with the command of ``make pictures-final``'s top rule, on ``fix/6_final.def`` (pictures-14). At this scale it looks as release 1.1's top does; the tree's buffers are among the standard cells.

.. image:: ../doc/pictures/ftrk_final_reset1.png
   :width: 350

What was not run
----------------

* The sign-off command's DRC and its bench, coverage and mutant checks were not run on this top, nor was a whole sign-off run: the DRC alone took 8,838 s in top-signoff-18, more than was left of the session. The RTL and the bench did not change, so the function checks would judge what top-signoff-18 judged.
* No hand-off views were built from it.
* The lane was not rebuilt, and branch ``runtime-3`` was not combined with this one.

Outcome
-------

The reset distribution sized for distance is built and carried through the top's whole flow: recovery margin from +0.49 to +3.95 ns, worst reset-pin slew from 0.95 to 0.52 ns, and every figure that top-signoff-19 to top-signoff-21 and the own checks give within their limits. It stays on branch ``reset-1`` (commits c28ed47, 5621f7f and 098bcea) and is not on ``main``, because the layout has not had the sign-off command's DRC and whole run, and release 1.1's layouts are what ``main`` builds. A clean ``make signoff`` of ``main`` with ``reset-1`` (and ``runtime-3``'s lane round) is what would bring it into a release.
