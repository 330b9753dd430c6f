Integration notes
=================

``ftrk`` is placed on the chip as one hard block, with the four lanes inside it. It needs a camera stream on its west edge, a frame store behind an AXI4 read port on its north edge, a sink for the result packets on its east edge, and a host that programs it through the configuration ring on its west edge. The ``clk`` pin is at the southwest corner, where the chip's clock generator must sit. The outline, pin edges and grid are given in :doc:`specification`, and the ports and registers in :doc:`interface`.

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

``pix_tready`` is high whenever the core is out of reset, and the detector does not stall the camera. Pixels that arrive while ``rst_n`` is low are not accepted and are lost to the block. Each frame must have exactly ``rows`` rows of 512 pixels, with ``pix_tuser`` on its first pixel and ``pix_tlast`` on the last pixel of every row.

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

Status values are at most 8 ``cfg_clk`` cycles old. A read leaves in the stages what was shifted in on ``ring_din``, so you can shift the next configuration in while you read. Do not pulse ``ring_update`` after a read unless a full configuration has been shifted in, because the update copies the stages into the shadows.

Change ``rows``, ``start_delay`` and the base addresses only with tracking disabled (``control`` bit 0 clear) and between frames, to avoid a frame or round that runs with part of each setting.

After a core reset alone, the active configuration of both levels returns to its reset values, while the ring keeps its stages and shadows. Pulse ``ring_update`` at least 8 ``cfg_clk`` cycles after ``rst_n`` rises. If the stages still hold the configuration, the update alone restores it. Otherwise pulse ``ring_capture`` first, which reloads the configuration stages from the shadows. Apply the update before the camera's next start-of-frame marker so that frame 0 is detected with the right settings.

After a ring reset alone, the stages and shadows return to their reset values and the active configuration is kept. Shift the full configuration again before the next update.

Resets
------

Both resets are active low and can be asserted asynchronously, alone or together, in any order. Each must be held low for at least 4 ``cfg_clk`` cycles (160 ns), with both clocks running. No port accepts or offers a transfer while the logic behind it is in reset, and each port opens on the ``clk`` edge that the Resets section of :doc:`interface` gives for it. The effect of each reset is tabulated in :doc:`interface`.

At power-up, use the following sequence.

#. Start both clocks and hold ``rst_n`` and ``cfg_rst_n`` low for at least 160 ns. Reset the frame store's AXI partner and writer with ``rst_n``.
#. Release both resets.
#. Shift the configuration in and pulse ``ring_update`` at least 8 ``cfg_clk`` cycles after ``rst_n`` rises.
#. Wait 8 ``cfg_clk`` cycles and start the camera stream.

The first frame after ``rst_n`` is frame 0 and gets no round. The first packet is the one for frame 1. A core reset in operation drops the round in progress, restarts the frame numbering at 0 and clears the counters.

Clock and port timing
---------------------

``clk`` enters at the southwest corner and reaches the lanes through an H-tree, with an insertion of about 3.8 ns in the plan and 4.4 to 4.7 ns estimated on the die that synthesis gave (see the specification, Timing budgets). The block's port budgets count from the mean clock arrival at its port registers, which is the sign-off convention. The chip must therefore clock the partners of the pixel, AXI and result ports so that their registers see ``clk`` at the block's port-register insertion. The tap arrival report of each build gives that figure at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Minimum delay
   * - ``pix_*``
     - west
     - ``clk``
     - 3.8 ns
     - 3.8 ns
     - 0 ns
   * - ``m_axi_*``
     - north
     - ``clk``
     - 4.3 ns
     - 4.3 ns
     - 0 ns
   * - ``res_*``
     - east
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 0 ns
   * - ``ring_*``
     - west
     - ``cfg_clk``
     - 20 ns
     - 20 ns
     - 0 ns

``cfg_clk`` is asynchronous to ``clk`` and gets an ordinary tree from its pin on the west edge. ``rst_n`` and ``cfg_rst_n`` are asynchronous inputs.

Scan
----

``test_mode`` is static, at 0 in functional operation and 1 in scan test. With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset pins drive the flops directly, so hold ``rst_n`` and ``cfg_rst_n`` high while the chains shift. ``scan_en`` at 1 shifts the chains and opens every clock gate. Shift runs at 25 MHz on both clocks, and only shift is a timed test mode.

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``, on the west edge. Chains 0 to 19 shift on ``clk`` and chain 20 on ``cfg_clk``. Their contents are listed in :doc:`specification`, and their lengths in the scan report of each build.

Power
-----

The block's supply is carried on horizontal TopMetal2 straps over the whole die, and the chip grid must join them at their west and east ends. Those points are the power sources of the block's IR check, and the block keeps its static IR drop within 3% of the supply on each rail from them. The chip grid's own drop up to those points comes in addition. TopMetal2 is taken by the straps and the block's signals use all layers up to TopMetal1. Chip signals cannot be routed across the block.

Hand-off views
--------------

The views below are built from the routed top (``ftrk``) and lane (``ftrk_lane``). The design has not been routed yet, so no make target builds them so far.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Layout of the top with the lanes merged in, and of the lane
   * - LEF
     - Abstract of the top with pins, obstructions and the TopMetal2 supply straps
   * - Liberty
     - Timing model of the top at the slow and fast corners in the functional mode
   * - Netlist
     - Verilog of the top and the lane after routing, with scan chains and clock tree
   * - SPEF
     - Extracted parasitics of the top and the lane at the slow and fast corners
   * - SDC
     - Constraints of the top for the ``func`` and ``shift`` modes
