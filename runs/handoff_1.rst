Handoff-1 and ci-5: hand-off views read back, and CI in three streams
=====================================================================

``make handoff`` (``mk/handoff.mk``) builds the hand-off views of ``ftrk`` and ``ftrk_lane`` from the final layouts and reads each one back. Handoff-1 ran it on the layouts of closure-3: the lane of lane-eco-3 (flow variant ``eco``) and the top of top-eco-4 (flow variant ``eco_r2``). The final databases and GDS files were copied from the closure-3 build folder into this branch's own build folder with their dates, and make was told to take them as they stand::

    make handoff HANDOFF_ONLY=1 HANDOFF_RUN=handoff-1

``HANDOFF_ONLY=1`` gives make the four final files with ``-o``, so it never looks at the ECO and routing steps behind them. The sessions run four at a time on one thread each. A run that rebuilds every view takes 3 to 4 minutes, of which the ten read-back sessions take about one.

Views
-----

Each level gets its GDS, abstract, netlist without and with supply pins, Liberty and SPEF at the slow, typical and fast corners, and an SDC for ``func`` and ``shift``, 549 MB in all. The abstracts come from ``write_abstract_lef``, which also took the ends of the Metal1 rails that touch the top's east edge as VDD and VSS pin shapes (368 of them). The layout script keeps the supply pins on the strap layer alone, so the top's pins are 32 VDD and 33 VSS TopMetal2 strap ends and the lane's 18 VDD and 19 VSS TopMetal1 straps. The netlists without supply pins are identical to the flow's ``6_final.v``, and the typical SPEF of the lane to the flow's ``6_final.spef``.

The mean register arrival of each clock, written into the SDCs as numbers, equals sign-off's figure at every corner:

==============================  ==========  ==========  ==========
Level, clock                    Slow        Typical     Fast
==============================  ==========  ==========  ==========
``ftrk``, ``clk``               3.924 ns    2.517 ns    1.740 ns
``ftrk``, ``cfg_clk``           1.916 ns    1.238 ns    0.846 ns
``ftrk_lane``, ``clk``          1.912 ns    1.218 ns    0.830 ns
``ftrk_lane``, ``cfg_clk``      0.993 ns    0.634 ns    0.426 ns
==============================  ==========  ==========  ==========

Read back
---------

All ten sessions passed::

    handoff-check: ftrk_power.v links with 92314 instances, every supply pin joined
    handoff-check: supply pin VSS on TopMetal2
    handoff-check: supply pin VDD on TopMetal2
    handoff-check: ftrk.lef has the netlist's 257 signal ports
    handoff-check: ftrk_lane merged, 1137.60 x 1134.00 um, 4 placed in ftrk itself
    handoff-check: ftrk_slow.lib has the netlist's 257 signal ports
    handoff-check: ftrk in func at the slow corner, setup 0.021 ns, hold 0.229 ns
    handoff-check: every view read back (10 sessions)

The timing of each corner session, on the hand-off netlist, SPEF and SDC alone, against the sign-off runs on the same layouts:

=======================================  ====================  ====================
Level, mode, corner                      handoff-1             top-signoff-8 and
                                         (setup, hold)         lane-signoff-7
=======================================  ====================  ====================
``ftrk``, ``func``, slow                 +0.021, +0.229 ns     +0.013, +0.229 ns
``ftrk``, ``shift``, typical             +3.218, +0.147 ns     +3.177, +0.147 ns
``ftrk``, ``func``, fast                 +2.616, +0.080 ns     +2.528, +0.080 ns
``ftrk_lane``, ``func``, slow            +0.283, +0.186 ns     +0.268, +0.186 ns
``ftrk_lane``, ``shift``, typical        +1.670, +0.125 ns     +1.638, +0.125 ns
``ftrk_lane``, ``func``, fast            +2.292, +0.064 ns     +2.271, +0.064 ns
=======================================  ====================  ====================

Hold agrees to the picosecond. Setup comes out 0.008 to 0.088 ns more optimistic, for two reasons. Sign-off counts each budget from the register nearest the mean, with that register's late arrival on setup paths, where the hand-off SDC uses the mean itself. In the lane's ``shift`` session this is all of the difference: the worst path starts at ``cfg_rst_n`` from ``u_ring.shadow[25]``, which sign-off's clock reaches at 0.666 ns against the 0.634 ns mean. At the top, the hand-off's lane views also differ from those that sign-off read (see below).

Damaged view
------------

To show that the read-back fails on a view that cannot be read, the top's abstract was cut short to its first 30,000 bytes, with its date kept so that make would not rebuild it::

    head -c 30000 ftrk.lef > build/handoff/ftrk/ftrk.lef
    make handoff HANDOFF_ONLY=1 HANDOFF_RUN=handoff-1

Every session that reads the abstract stopped, and make failed::

    handoff: check-ftrk-supply
    handoff-check: ftrk, supply
    [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file build/handoff/ftrk/ftrk.lef at line 1448, on token Metal3.
    [ERROR ODB-0292] LEF data from build/handoff/ftrk/ftrk.lef is discarded due to errors
    Error: handoff_check.tcl, 19 ODB-0292
    handoff: check-ftrk-supply FAILED, see build/handoff/work/check-ftrk-supply.log
    ...
    handoff-check: FAILED: check-ftrk-supply check-ftrk-slow check-ftrk-typ check-ftrk-fast
    make[1]: *** [mk/handoff.mk:117: handoff-check] Error 1
    make: *** [mk/handoff.mk:40: handoff] Error 2

The lane's five sessions passed, and so did the top's GDS session, which reads only the abstract's size line. Before that, the lane's slow Liberty had been cut short in the same way. Make then rebuilt the top's slow views from it, and both sessions failed on the syntax error (``STA-0164 ... ftrk_lane_slow.lib line 3529, syntax error``) before any read-back ran. With the abstract restored, the run passed again.

What the run showed
-------------------

* ``adjust_rc`` scales the values that were extracted, not those of its last call. The first build rescaled from the slow corner to the fast one by 0.88/1.12, so the fast SPEF carried 0.786 of the typical capacitance, and the fast arrivals came out at 0.818 ns (lane) and 1.700 ns (top) against sign-off's 0.830 and 1.740 ns. The script now gives each corner its own factor. ``flow/common/eco.tcl`` scales the same way, so the ECO's fast corner (``5_eco_in_fast.spef``) also carried 0.786 of the typical capacitance: net 2 of the lane reads 0.000518582 pF there and in the first hand-off build. The ECO's hold repair at the fast corner therefore saw lighter wires than sign-off. It is not changed here.
* The flow's lane views in ``build/lane``, which the top's flow and sign-off read, are written from the typical extraction at every corner. The hand-off's lane views use each corner's own extraction. They agree at the typical corner. At the slow corner the hand-off's setup constraints are larger by up to 0.14 ns on ``test_mode`` and ``rst_n``, 0.10 ns on ``cfg_rst_n`` and 0.41 ns on ``scan_en``, and at the fast corner its hold constraints are larger by up to 0.045 ns on ``scan_en`` and 0.027 ns on ``ring_din``. On the functional data pins the two differ by less than 0.01 ns. The top's hand-off views and arrivals are built on the hand-off's lane views.
* The first form of the SDC wrote the arrival into the delays of both inputs and outputs. On ``rst_n`` to ``pix_tready``, which ``set_max_delay -ignore_clock_latency`` bounds, it gave +3.993 ns at the typical corner in ``shift`` against sign-off's +3.177 ns: sign-off's reference register keeps its arrival in an input's launch but drops it from an output's required time under that option. Outputs are now timed against a virtual partner clock whose latency is the arrival, which that option drops as sign-off does.

CI (ci-5)
---------

``make ci`` now runs the model's self-test and then three streams side by side: the function checks of the top (``signoff run --only lock,design,bench,coverage,mutants``, 7 cores), those of the lane (5 cores), and the lane's flow through global placement with its checks, followed by the early checks of the placed lane and the synthesised top, which run side by side. A clean clone of commit 6795eb9, with its build folder linked to an empty folder, ran ``HOME=$(mktemp -d) .ci/run`` under ``time``. It passed in 33 minutes 17 s (``make ci`` 1,996 s, 201 minutes of user time), against 42 minutes 43 s for the same checks in series at commit 943e6bf. The machine was busy with other place-and-route runs: its load average stood at 20 to 28 on 15 cores throughout.

==============================  ==================  ==================
Step                            ci-5 (streams)      943e6bf (series)
==============================  ==================  ==================
Top coverage, bench             430 s, 448 s        217 s, 225 s
Top mutants (25 of 30)          1,994 s             886 s
Lane bench, coverage            541 s, 635 s        239 s, 260 s
Lane mutants (24 of 30)         1,963 s             744 s
Lane flow and early checks      1,792 s in all      about 930 s in all
==============================  ==================  ==================

Every step took about twice its time of the serial run, and the two mutant runs, which ended within 31 s of each other, set the total. CI used about 6 cores on average, so the figure is that of a busy machine and not of the 20-minute aim, which this record cannot confirm. The lane's global placement runs twice in the flow stream, once in ``ci-flow`` and again inside the placement that the early check needs. Letting that placement start from ``ci-flow``'s result would save one of them, but it is a change to ``mk/flow.mk``, which this work does not touch.

Not run
-------

* ``make handoff`` without ``HANDOFF_ONLY``, on a build folder where make would check the final layouts against the flow.
* A second CI rehearsal on an idle machine.
* A read of the views in any tool other than OpenROAD and KLayout. The GDS is not compared with the netlist here, which the LVS of sign-off does, and the Liberty models are compared with the netlist's ports only, not with the layout's timing.
