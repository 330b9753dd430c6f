lane-place-1: lane synthesis and placement
==========================================

``make place-lane abstract-lane`` at commit 812a115, 8 threads, log excerpts from ``build/lane``.

The first synthesis of the whole lane came out at about 1.8 times the plan's 16,000 cells::

    report_synth: ftrk lane from build/lane/results/ihp-sg13g2/ftrk_lane/base/1_synth.odb
      logic           26080 cells     243621.3 um2
      flops            2970 cells     145496.7 um2
      clock_gates        20 cells        616.9 um2
      buffers          6731 cells      55879.9 um2
    report_synth: lane logic cells without buffers and ties 29070, area 389734.9 um2

An earlier outline of 1,079 um placed at 52.4% before scan stitching, the clock tree and hold repair, which would have left the final layout well above 52%. The outline was therefore derived again from the measured growth (21% from scan flops and placement repair, about 8% more expected from the tree, hold cells and repair) to 1137.60 x 1134.00 um, which placed at 48.0%. The derivation is in ``flow/lane/config.mk``.

At placement the lane meets setup at the slow corner with ideal clocks::

    func   setup WNS +0.054 ns   TNS 0      hold WNS -0.625 ns
    shift  setup WNS +2.559 ns

Hold is repaired after the clock tree, which this run does not build. The worst hold endpoints are the SRAM address inputs (0.64 ns hold time at the slow corner) and the ring inputs. Scan: four ``clk`` chains of 708 flops and one ``cfg_clk`` chain of 138 flops, stitched after global placement.

Not run: clock tree, routing, extraction, sign-off timing.
