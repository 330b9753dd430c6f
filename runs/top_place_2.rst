top-place-2: the cross derived from the synthesised area
========================================================

``make place-top`` on the RTL of commit e27e661 (fetch engine with the 48-entry pool), 8 threads, 945 s including synthesis.

Synthesis gave 71,555 cells and 1,360,600 um² without buffers and ties. The cross was sized from that area with the growth measured on top-place-1 (34% from scan flops, tie cells and placement repair, about 8% more expected from the tree and repair), for 52% on the final layout: a vertical arm of 653.76 um and a horizontal arm of 1039.50 um, a die of 2928.96 x 3337.74 um.

.. list-table::
   :header-rows: 1

   * - Step
     - func WNS / TNS (ns)
     - shift WNS / TNS (ns)
   * - Derived cross, no other change
     - -0.910 / -61.307
     - +0.418 / 0
   * - Flow mode holds ``test_mode`` at 0
     - -0.724 / -81.491
     - +0.322 / 0
   * - Setup repair after placement
     - -0.154 / -1.477
     - +0.316 / 0

Diagnosis: with ``test_mode`` free in the flow's own mode, the reset bypasses were timed as 8.5 ns paths and failed by 3.5 ns on about 8,300 endpoints, which steered timing-driven placement and repair to the wrong paths. The flow's mode now holds ``test_mode`` at 0, while ``func`` and ``shift`` stay as they were. The remaining misses were weak gates on long nets between the arms, which a setup repair after placement (``flow/common/repair_place.tcl``) fixed. The 16 endpoints left all started at ``u_fetch.g_lane[0].u_control.oldest`` in the fetch engine's arbitration (38 stages, one ``nand4_1`` driving 66 fF).

Placement utilization was 48.4%. This run was superseded by top-place-3 once the fetch engine shrank.
