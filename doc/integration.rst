Integration notes
=================

``ftrk`` is placed on the chip as one hard block of 2,862.72 x 3,254.58 um, with the four lanes inside it. It needs a camera stream on its west edge, a frame store behind an AXI4 read port on its north edge, a sink for the result packets on its east edge, and a host that programs it through the configuration ring on its west edge. The ``clk`` pin is at the southwest corner, where the chip's clock generator must sit. The ports and registers are given in :doc:`interface`, and ``make handoff`` builds the views that you place and time the block with (see Hand-off views).

Every figure below names the run that measured it. The clock arrivals to quote for the port partners and the lanes come from the release layouts of release 1.1 (top-fix-6 at the top, lane-eco-5 in the lane, the same layout as lane-eco-4), built from an empty build folder by make-signoff-8 and measured by handoff-8. Figures that name top-signoff-13, clock-report-9, flat-timing-8, scan-check-9 or handoff-5 describe release 1.0's top (top-fix-2); figures that name top-signoff-8, lane-signoff-7, clock-report-4, flat-timing-4, scan-check-5 or handoff-1 describe the earlier layouts (top-eco-4, lane-eco-3) and were not measured again, except where a later run is named beside them. All runs are recorded under ``runs/``. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

Frame store
-----------

The frame store is written by a writer of your own from the same camera stream that enters the block, and read by the block. It must meet the following contract.

* It holds four frame buffers at the base addresses ``base0`` to ``base3``. Bits 15:0 of a base address are ignored, and each buffer starts on a 64 KB boundary. A buffer spans 0x54000 bytes at 512 rows, and the bases must lie at least that far apart.
* Frame *f* is written to buffer *f* mod 4. The writer counts the start-of-frame markers that the block accepts (``pix_tvalid``, ``pix_tready`` and ``pix_tuser`` high on one ``clk`` edge), and its count must restart with ``rst_n``, so that frame 0 after every core reset goes to buffer 0.
* Each buffer holds the three pyramid planes at the offsets and with the rounding given in :doc:`interface`. The plane offsets are multiples of 4 KB and no row straddles a 4 KB boundary. None of the block's bursts crosses one.
* The pyramid of a frame must be complete ``start_delay`` cycles after the frame's last pixel. Set ``start_delay`` to cover your writer's pyramid build.
* A buffer must not be overwritten while a round still reads it. Because frame *f* + 3 starts two frame times after frame *f* ends, ``start_delay`` + 90,000 cycles must be less than two frame times. This binds at 128 rows, where the specification derives the largest ``start_delay``.
* Read latency must not exceed 64 cycles, from the address handshake to the first data beat. The cycle budgets of the specification assume it.
* Reads come as bursts of three or four 8-byte beats at 8-byte-aligned addresses, with up to 24 outstanding. Data must return in request order, for any order of addresses.
* An error response (SLVERR or DECERR) ends the feature that the read belongs to with status ``AXI_ERROR``. The rest of the round goes on.
* The AXI partner must be reset with ``rst_n``.

Camera and result sink
----------------------

``pix_tready`` is high whenever the core is out of reset, and the detector does not stall the camera. Pixels that arrive while ``rst_n`` is low are not accepted and are lost to the block. After ``rst_n`` rises, pixels before the first start-of-frame marker are accepted and ignored. Each frame must have exactly ``rows`` rows of 512 pixels, with ``pix_tuser`` on its first pixel and ``pix_tlast`` on the last pixel of every row.

The block sends one packet of 135 words for each round. A core reset stops a packet in progress without ``res_tlast``, so the sink must be reset with ``rst_n`` or discard a partial packet. Backpressure on ``res_tready`` delays the end of the round and can cost rounds of later frames.

Programming the ring
--------------------

The ring runs at 25 MHz on ``cfg_clk``. Its controls take effect on the ``cfg_clk`` edge, with ``ring_shift`` ahead of ``ring_capture`` and ``ring_capture`` ahead of ``ring_update``.

To write the configuration:

#. Shift 78 bytes in on ``ring_din``, the byte for stage 77 first and the byte for stage 0 last. The status stages ignore what is shifted into them, and zero is the usual value.
#. Pulse ``ring_update`` for one cycle. The stages are copied into the shadows, and a transfer copies them into the active configuration of both levels.
#. Leave at least 8 ``cfg_clk`` cycles before the next update or shift.

To read the status:

#. Pulse ``ring_capture`` for one cycle. Every stage takes its shadow or status value.
#. Sample ``ring_dout`` before each of 78 shifts. The first byte is stage 77.

Status values are at most 8 ``cfg_clk`` cycles old. ``cfg_clk`` may stop 8 cycles after the last update. The core keeps running, and status reads resume with the clock. A read leaves in the stages what was shifted in on ``ring_din``, so you can shift the next configuration in while you read. Do not pulse ``ring_update`` after a read unless a full configuration has been shifted in, because the update copies the stages into the shadows.

Change ``rows``, ``start_delay`` and the base addresses only with tracking disabled (``control`` bit 0 clear) and between frames, to avoid a frame or round that runs with part of each setting. A round reads its windows from the frame before it, which would have the old height or lie at the old base. After a change of ``rows`` or of a base address, keep tracking disabled until a whole frame has arrived with the new setting.

After a core reset alone, the active configuration of both levels returns to its reset values, while the ring keeps its stages and shadows. Pulse ``ring_update`` at least 8 ``cfg_clk`` cycles after ``rst_n`` rises. If the stages still hold the configuration, the update alone restores it. Otherwise pulse ``ring_capture`` first, which reloads the configuration stages from the shadows. Apply the update before the camera's next start-of-frame marker so that frame 0 is detected with the right settings.

After a ring reset alone, the stages and shadows return to their reset values and the active configuration is kept. Shift the full configuration again before the next update.

Resets
------

Both resets are active low and can be asserted asynchronously, alone or together, in any order. No port accepts or offers a transfer while the logic behind it is in reset, and each port opens on the ``clk`` edge that the Resets section of :doc:`interface` gives for it. The effect of each reset is tabulated in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Reset
     - Domain
     - Minimum length
     - Release
   * - ``rst_n``
     - ``clk``
     - 4 ``cfg_clk`` cycles (160 ns), both clocks running
     - Through a synchronizer in each level
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles (160 ns), both clocks running
     - Through one synchronizer in the top, then to the lanes as a timed signal

Inside the block each pin is held to 8.5 ns from the pin to the synchronizers it reaches in normal operation, and to 20 ns from the pin to every flop in scan shift, where the tester changes it only with the clocks held (specification, Resets). Their hold is not checked. Drive them from a reset source of your own and meet the minimum length at the pins.

At power-up, use the following sequence.

#. Start both clocks and hold ``rst_n`` and ``cfg_rst_n`` low for at least 160 ns. Reset the frame store's AXI partner and writer with ``rst_n``.
#. Release both resets.
#. Shift the configuration in and pulse ``ring_update`` at least 8 ``cfg_clk`` cycles after ``rst_n`` rises.
#. Wait 8 ``cfg_clk`` cycles and start the camera stream.

The first frame after ``rst_n`` is frame 0 and gets no round. The first packet is the one for frame 1. A core reset in operation drops the round in progress, restarts the frame numbering at 0 and clears the counters.

Clocks and port timing
----------------------

``clk`` enters at the southwest corner and reaches the four lane taps through an H-tree and the top's own registers through a branch from the tree's root. ``cfg_clk`` enters on the west edge, is asynchronous to ``clk``, and gets an ordinary tree. The transfers between the two clocks are synchronized inside the block.

The block's port budgets count from the mean clock arrival at its registers, which is the sign-off convention, and not from the clock pin. Clock the registers of each port partner so that they see the clock at the insertion given below, measured from the block's clock pin at each corner. Counted from the pin instead, an AXI output would have to leave within 3.95 ns, which the insertion alone uses up (finding S2 in :doc:`design_review`). The figures are the mean register arrivals that handoff-8 measured on the final top (top-fix-6), the layout of top-signoff-18. Every register on a port path lies within 0.236 ns of that mean at the slow corner, against the 0.5 ns that sign-off allows (top-signoff-18). With these figures the chip has a latency to clock the partners with, which closes finding S2.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Port partner
     - Ports
     - Clock
     - Slow
     - Typical
     - Fast
   * - Pixel input
     - ``pix_*``
     - ``clk``
     - 3.327 ns
     - 2.125 ns
     - 1.462 ns
   * - AXI read port
     - ``m_axi_*``
     - ``clk``
     - 3.327 ns
     - 2.125 ns
     - 1.462 ns
   * - Result stream
     - ``res_*``
     - ``clk``
     - 3.327 ns
     - 2.125 ns
     - 1.462 ns
   * - Ring
     - ``ring_*``
     - ``cfg_clk``
     - 2.361 ns
     - 1.533 ns
     - 1.055 ns

The budgets below hold at every corner and in both modes. An input delay is the time from the partner's clock edge to valid data at the pin, and an output delay is the time the partner needs before its edge.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Minimum delay
   * - ``pix_*``
     - ``clk``
     - 3.8 ns
     - 3.8 ns
     - 0 ns
   * - ``m_axi_*``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
     - 0 ns
   * - ``res_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
     - 0 ns
   * - ``ring_*``, ``scan_in[20]``, ``scan_out[20]``
     - ``cfg_clk``
     - 20 ns
     - 20 ns
     - 0 ns

The hand-off SDC carries these budgets and arrivals, so your chip's timing can read it as it stands (see Hand-off views).

Lane ports
----------

The lanes are internal to the block, and you need their budgets only to time both levels flat. A lane's budgets count from its own mean register arrival, which lies 1.934, 1.233 and 0.841 ns after the lane's ``clk`` pin at the slow, typical and fast corners, and 0.962, 0.615 and 0.413 ns after its ``cfg_clk`` pin (handoff-8, on lane-eco-5, as handoff-5 measured on lane-eco-4). They are set in ``flow/lane/ftrk_lane.sdc`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Ports
     - Clock
     - Input, max
     - Input, min
     - Output, max
     - Output, min
   * - ``feat_*``, ``win_*``, ``rin_*``, ``rout_*``, ``test_mode``, ``scan_en``, ``scan_out[3:0]``
     - ``clk``
     - 4.0 ns
     - -0.5 ns
     - 5.0 ns (``rin_ready`` 5.5 ns)
     - 0 ns
   * - ``scan_in[3:0]``
     - ``clk``
     - 4.0 ns
     - 0 ns
     -
     -
   * - ``ring_*``, ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 20 ns
     - -1.0 ns
     - 20 ns
     - 0 ns
   * - ``cfg_rst_n`` (released by the top)
     - ``cfg_clk``
     - 5.0 ns
     - 0.5 ns
     -
     -

``rst_n`` is bounded to 8.5 ns and not hold-checked, as at the top. The input budget of 4.0 ns leaves 4.5 ns inside the lane, where hold delay of up to 0.7 ns at the fast corner shares the first logic level. The negative minimum input delays allow for the 0.15 ns tap spread, the hold uncertainty and the on-chip variation of the clock paths that the two ends do not share.

The top delivers these budgets by timing every path into and out of a lane against the lane's timing view at each corner, with both clock trees propagated. Top-signoff-18 meets setup at +0.171 ns and hold at +0.080 ns. At the slow corner the lane taps see ``clk`` 1.532 to 1.555 ns after the pin (spread 0.023 ns), the lanes' registers 3.113 to 3.435 ns, and the top's registers, which launch and capture the lane ports, 3.131 to 3.515 ns (clock-report-14). Flat-timing-13 times both levels as one netlist and meets setup and hold on every path in both modes at every corner, with +0.073 ns of hold at the least; the top's buses into the lanes have +0.729 ns of hold at the least, and the lanes' result chain into the top +0.245 ns (fast corner).

Power
-----

The block's supply is carried on horizontal TopMetal2 straps over the whole die, and the chip grid must join them at their west and east ends (x = 0 and x = 2,862.72 um). These ends are the VDD and VSS pin shapes of the hand-off abstract and the power sources of the top's IR check.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Supply
     - Straps
     - Centre lines
     - Width
   * - VDD
     - 33
     - y = 5 um, then 110 um to 3,210 um every 100 um
     - 8 um at y = 5 um, 10 um elsewhere
   * - VSS
     - 33
     - y = 19 um, then 60 um to 3,160 um every 100 um
     - 8 um at y = 19 um, 10 um elsewhere

The pair at y = 5 and 19 um runs along the south corridor, which carries the clock trunk; its straps are 6 um apart, more than the 5 um that the kit's recommended rule TM2.bR asks beside lines wider than 5 um. Inside the block the straps join TopMetal1 straps, which join the lanes' TopMetal1 supply pins and the Metal1 rails. TopMetal2 is taken by the straps, and the block's signals use all layers up to TopMetal1, so the abstract blocks every layer over the whole outline and chip signals cannot be routed across the block.

The static IR drop of each level is measured from its own supply pins with the level's workload power, and the drops add up. The specification's limit is 3% of each rail, divided into 1.5% at each level.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Top, from the strap ends (top-signoff-18)
     - Lane, from its TopMetal1 pins (lane-signoff-13)
     - Sum, against 3%
   * - VDD
     - 0.213% (2.55 mV)
     - 0.025% (0.30 mV)
     - 0.238%
   * - VSS
     - 0.221% (2.65 mV)
     - 0.031% (0.37 mV)
     - 0.252%

The chip grid's own drop up to the strap ends comes in addition, and the three together must stay within 3%.

Pins
----

Every signal pin lies on the block's edge, on Metal3 on the west and east edges and on Metal2 on the north edge, at a pitch of 0.84 um (west and east) or 0.96 um (north). The positions are those of the hand-off abstract of handoff-8.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``clk``
     - west
     - Metal3
     - y = 15.12 um
   * - ``pix_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - west
     - Metal3
     - y = 1,200.78 to 1,250.34 um
   * - ``cfg_clk``, ``cfg_rst_n``, ``ring_*``
     - west
     - Metal3
     - y = 1,827.42 to 1,844.22 um
   * - ``m_axi_*``
     - north
     - Metal2
     - x = 1,378.08 to 1,483.68 um
   * - ``res_*``
     - east
     - Metal3
     - y = 1,614.48 to 1,669.92 um
   * - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - the strap ends above

Every input pin of the block, ``clk`` and ``cfg_clk`` among them, has an antenna diode (``sg13g2_antennanp``) joined to it beside the pin, and one beside each gate that the pin's net drives, so a route of the chip to an input charges no gate that a diode does not join from Metal2 up. The lanes and the SRAMs have the same diodes at each of their inputs but their clock pins (``flow/common/pin_diodes.tcl``). Outputs are driven by buffers inside the block.

The lane's 261 signal pins lie on its east edge in ``u_lane0`` (R0), on Metal3, with ``clk`` at y = 567.00 um, the middle of the edge. Its supply pins are 18 VDD and 19 VSS TopMetal1 straps, 6 um wide, across its whole height.

Scan and test mode
------------------

``test_mode`` is static, at 0 in functional operation and 1 in scan test. With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset pins drive the flops directly, so hold ``rst_n`` and ``cfg_rst_n`` high while the chains shift. ``scan_en`` at 1 shifts the chains and opens every clock gate. Shift runs at 25 MHz on both clocks, and only shift is a timed test mode. The hand-off SDC of the ``shift`` mode sets ``test_mode`` and ``scan_en`` to 1 and both periods to 40 ns.

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``, on the west edge. A chain's first bit comes out on ``scan_out`` after as many shift cycles as its length. The lengths below were shifted through the final netlists of both levels in scan-check-14 (top-fix-6, lane-eco-5), as in scan-check-9 on release 1.0's layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 14 56 18

   * - Chains
     - Clock
     - Contents
     - Length
   * - 0 to 15
     - ``clk``
     - Chain *c* of lane *n* at index 4 *n* + *c*
     - 708 each
   * - 16 to 18
     - ``clk``
     - Top registers
     - 3,083 each
   * - 19
     - ``clk``
     - Top registers
     - 3,082
   * - 20
     - ``cfg_clk``
     - The top's ring flops, then chain 4 of each lane in ring order, with a lockup latch before each lane
     - 1,294

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts (the flow's ECO variants) into ``build/handoff/ftrk`` and ``build/handoff/ftrk_lane``. It then reads each view back in a fresh session and fails if any of them cannot be read. The views are rebuilt from the committed scripts and are not committed. To rebuild them from final layouts that are already in the build folder without letting make look at the flow behind them, run ``make handoff HANDOFF_ONLY=1``, and name the run with ``HANDOFF_RUN``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - Files of the top
     - Contents
   * - GDS
     - ``ftrk.gds``
     - The flow's layout of the top with the lanes and the SRAMs merged in
   * - LEF
     - ``ftrk.lef``
     - Abstract with the signal pins, obstructions on every layer over the whole outline, and the supply pins on TopMetal2 alone (TopMetal1 in the lane)
   * - Liberty
     - ``ftrk_slow.lib``, ``ftrk_typ.lib``, ``ftrk_fast.lib``
     - Timing model at each corner, each written in a session that loads that corner alone, since with several corners loaded every model would get the slow clock-to-output. The clock pins are left undriven. The top's model is written with ``test_mode`` at 0, the lane's without case analysis. ``VDD`` and ``VSS`` appear as inputs without arcs.
   * - Netlist
     - ``ftrk.v``, ``ftrk_power.v``
     - Final Verilog without and with supply pins, leaving out fill, decap and antenna cells
   * - SPEF
     - ``ftrk_slow.spef``, ``ftrk_typ.spef``, ``ftrk_fast.spef``
     - Parasitics extracted with the kit's OpenRCX rules, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off extracts them
   * - SDC
     - ``ftrk_func.sdc``, ``ftrk_shift.sdc``
     - Constraints of each mode, with the mean clock arrivals of each corner written in as numbers

The lane's views carry the same names with ``ftrk_lane``. Set ``CORNER`` to ``slow``, ``typ`` or ``fast`` in the environment before you read an SDC. Each input's delay includes the arrival, and each output is timed against a virtual partner clock (``clk_partner``, ``cfg_clk_partner``) whose latency is the arrival. This reproduces sign-off's timing of the budgets, also on the paths that ``set_max_delay -ignore_clock_latency`` bounds.

The read-back takes ten sessions. KLayout reads each GDS and checks its top cell, its outline against the abstract and every merged macro. OpenROAD reads each abstract with the netlist that has supply pins and checks that every cell's supply pins are joined, that the abstract's supply pins lie on the strap layer alone and that its signal pins match the netlist's ports. At each corner it reads the Liberty with the netlist, links them, compares the pins, and reads the SPEF and an SDC (``func`` at the slow and fast corners, ``shift`` at the typical one) to time the level. In handoff-1 this timing repeated sign-off's hold slack at each level and corner and came within 0.09 ns of its setup slack. Sign-off counts the budgets from the register nearest the mean, with that register's late arrival on setup paths, and the top's sign-off read lane views from the typical extraction, which accounts for the difference. In handoff-8, on the release layouts, it read setup +0.171 ns and hold +0.261 ns in ``func`` at the slow corner and hold +0.067 ns at the fast corner at the top, and setup +0.262 ns and hold +0.073 ns (fast corner) in the lane; top-signoff-18 read setup +0.171 ns at the slow corner and hold +0.080 ns at the fast corner, and lane-signoff-13 setup +0.166 ns and hold +0.073 ns.
