top-place-3: the top on the smaller fetch engine
================================================

``make place-top`` at commit 17d1f5b (RTL of commit 95aa0ce), 8 threads, with the lane views of lane-place-1.

The fetch engine now holds ``m_axi_rready`` low when the next beat's lane has no room instead of reserving a 48-entry pool, and the top synthesised to::

    report_synth: ftrk top from build/top/results/ihp-sg13g2/ftrk/base/1_synth.odb
      logic           48550 cells     439445.9 um2
      flops           13020 cells     637834.2 um2
      clock_gates        89 cells       2745.2 um2
    report_synth: top logic cells without buffers and ties 61659, area 1080025.2 um2

This is still over the 48,000 synthesised cells that the specification's planned 32,000 allows, so ``size`` stands open. The cross was derived again from this area in ``flow/top/config.mk`` (vertical arm 534.24 um, horizontal arm 903.42 um, die 2809.44 x 3201.66 um, aspect 1.14) and the power sources were regenerated with ``scripts/power_sources.py``.

::

    report_place: top func setup WNS 0.101 ns, TNS 0.000 ns
    report_place: top func hold WNS -0.626 ns, TNS -25.390 ns
    report_place: top shift setup WNS -0.181 ns, TNS -1.690 ns
    report_place: top 13020 scan flops, 89 clock gates
    check_floorplan: top cell area 1419445 um2 over 3000816 um2 of rows, utilization 47.3%
    check_floorplan: top passed

The worst ``func`` path runs from ``u_fetch.g_lane[3].u_control.oldest`` to ``u_fetch.u_request.ar_index[0]`` (+0.101 ns), then ``m_axi_rvalid`` into ``u_fetch.u_data.beat_data`` (+0.113 ns). The ``shift`` misses are the test-mode reset bypass, ``rst_n`` straight to about 13,000 reset pins under its 8.5 ns bound, which placement buffers as a chain of ``buf_1`` cells (8.37 ns against 8.19 ns). It needs a reset tree built like the clock tree, which comes with the tree stage. Hold is repaired after the tree.

Both levels meet the issue's placement bar of a WNS no worse than 5% of the period (-0.43 ns) in ``func``. Not run: clock tree, routing, extraction.
