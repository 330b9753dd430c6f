Interface
=========

This document gives everything that can be seen at the ports and registers of ``ftrk`` and of its lane, ``ftrk_lane``. You can verify either level from it together with the arithmetic in the algorithms document. All multi-bit fields are little-endian (bit 0 is the least significant) and all handshakes follow the AXI rule: a transfer happens on a rising ``clk`` edge where valid and ready are both high, and valid, once raised, is held with stable data until that edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 117.6 MHz (8.5 ns). Enters at the southwest corner.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``pix_tdata[7:0]``
     - in
     - ``clk``
     - Pixel value.
   * - ``pix_tvalid``
     - in
     - ``clk``
     - Pixel valid.
   * - ``pix_tready``
     - out
     - ``clk``
     - High whenever the core is out of reset. The detector never stalls the camera.
   * - ``pix_tlast``
     - in
     - ``clk``
     - Marks the last pixel of a row (pixel 511).
   * - ``pix_tuser``
     - in
     - ``clk``
     - Marks the first pixel of a frame (row 0, pixel 0).
   * - ``cfg_clk``
     - in
     -
     - Configuration ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - async
     - Ring reset, active low. Synchronized once in the top.
   * - ``ring_din[7:0]``
     - in
     - ``cfg_clk``
     - Byte shifted into the first ring stage.
   * - ``ring_dout[7:0]``
     - out
     - ``cfg_clk``
     - Last ring stage.
   * - ``ring_shift``
     - in
     - ``cfg_clk``
     - Shift every ring stage by one byte.
   * - ``ring_update``
     - in
     - ``cfg_clk``
     - Copy the configuration stages into their shadows and start a transfer into ``clk``.
   * - ``ring_capture``
     - in
     - ``cfg_clk``
     - Load every stage with its shadow or status value.
   * - ``m_axi_araddr[31:0]``
     - out
     - ``clk``
     - Read address, byte address of the first beat, a multiple of 8.
   * - ``m_axi_arlen[7:0]``
     - out
     - ``clk``
     - Beats minus one (2 or 3).
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - ``clk``
     - Address handshake.
   * - ``m_axi_rdata[63:0]``
     - in
     - ``clk``
     - Read data. Byte *k* is the pixel at address + *k*.
   * - ``m_axi_rresp[1:0]``
     - in
     - ``clk``
     - Response. SLVERR (2) and DECERR (3) count as errors.
   * - ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``
     - in, in, out
     - ``clk``
     - Data handshake. Data returns in request order.
   * - ``res_tdata[63:0]``
     - out
     - ``clk``
     - Result packet word.
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - ``clk``
     - Result handshake.
   * - ``res_tlast``
     - out
     - ``clk``
     - Marks the last word of a packet.
   * - ``test_mode``
     - in
     - static
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - ``clk``
     - 1 while scan chains shift. Opens every clock gate.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - both
     - Scan chains (see the specification, scan section). ``scan_out`` is driven low until insertion.

The read port uses one ID with in-order data. ``m_axi_rready`` can be low between any two beats, when the lane that the next beat belongs to has no buffer room, so the frame store must hold a beat until it is taken. ARID, RID, ARSIZE (8 bytes), ARBURST (INCR) and the remaining AXI4 signals are not present. The frame store must accept reads in any order of addresses and return their data in request order.

Lane ports
----------

Every lane output is driven by a flop and every lane input reaches a flop through at most one mux.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and reset. The lane synchronizes ``rst_n`` itself.
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - Ring clock, and the ring reset already synchronized by the top (a timed signal).
   * - ``feat_valid``, ``feat_ready``, ``feat_data[47:0]``
     - in, out, in
     - Level command, one per feature and pyramid level.
   * - ``win_we``, ``win_addr[10:0]``, ``win_data[31:0]``
     - in
     - Window and template write bus, no backpressure.
   * - ``rin_valid``, ``rin_ready``, ``rin_data[63:0]``
     - in, out, in
     - Result chain from the upstream lane (tied low on ``u_lane0``).
   * - ``rout_valid``, ``rout_ready``, ``rout_data[63:0]``
     - out, in, out
     - Result chain to the downstream lane or, from ``u_lane3``, to the top.
   * - ``ring_din[7:0]``, ``ring_dout[7:0]``
     - in, out
     - Ring data.
   * - ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - Ring controls, shared with the top.
   * - ``test_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, in, out
     - Test. Chains 0 to 3 are on ``clk``, chain 4 on ``cfg_clk``.

Level command
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``id``
     - Feature index, 0 to 127. Returned in the result.
   * - 8:7
     - ``level``
     - Pyramid level, 0 to 2. Returned in the result.
   * - 9
     - ``wbuf``
     - Window buffer that holds this level's window.
   * - 11:10
     - ``tbuf``
     - Template buffer that holds this level's template, 0 to 2.
   * - 23:12
     - ``start_x``
     - Start position of the patch's top-left pixel in window coordinates, signed, 6 fractional bits. The fetch engine saturates a start outside -2048 to 2047 to the nearer end.
   * - 35:24
     - ``start_y``
     - The same for y.
   * - 47:36
     - reserved
     - Zero.

The lane holds at most two commands, the one it is running and the next. ``feat_ready`` is high while it holds fewer than two and is out of reset. Commands run in the order accepted. A command starts when its template buffer is complete. Each iteration's warp reads a window row only after the row pair that holds it has been written (the row scoreboard).

Window and template writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One write carries 32 bits. ``win_addr[10]`` selects the target.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Window write (``win_addr[10]`` = 0)
     - Template write (``win_addr[10]`` = 1)
   * - 9
     - ``first``: first write of a window. Clears the row flags of the buffer in bit 8.
     - ``first``: first write of a template. Clears the write count of the buffer in bits 8:7.
   * - 8
     - ``wbuf``
     - ``tbuf`` bit 1
   * - 7
     - row pair *p* bit 3
     - ``tbuf`` bit 0
   * - 6:0
     - row pair *p* bits 2:0 (6:4) and word *w* (3:0)
     - write index *k*, 0 to 80
   * - data 15:0
     - Pixels 2\ *w* (7:0) and 2\ *w*\ +1 (15:8) of window row 2\ *p*
     - Template word 2\ *k*
   * - data 31:16
     - The same pixels of window row 2\ *p*\ +1
     - Template word 2\ *k*\ +1

A window is 32 rows of 32 pixels at a level of the pyramid, and its even rows go to the even row SRAM, its odd rows to the odd row SRAM. A row pair is written as 16 writes in order *w* = 0 to 15, and becomes readable to the warp once its write with *w* = 15 has reached the SRAM. Row pairs of a window are written in the order the first iteration reads them, starting with the pair that holds the patch's first row and wrapping round to pair 0.

A template is 18 rows of 18 pixels, stored as 162 16-bit words, word *j* = 9 *r* + *c* holding pixels 2\ *c* and 2\ *c*\ +1 of row *r*. It is written as 81 writes, *k* = 0 to 80, and template buffer *t* holds it from SRAM word 162 *t*. A template buffer is complete when 81 writes have reached it since its ``first`` write. When a command ends, the lane also clears the row flags of its window buffer and the write count of its template buffer, so that a later command naming the same buffer never sees the old contents as written. A buffer whose template no command used keeps its count of 81 until the next template's first write reaches it.

The fetch engine keeps each lane's writes in fetch order and paces them as follows, and the lane stores every write that keeps to this pacing:

* Window writes come in runs of at most 16 on consecutive cycles, with at least 4 idle cycles of that lane's bus between runs.
* Template writes come at most once in 3 cycles.
* A level command goes out only after the first write of its template. When no command used the buffer's previous template, it goes out only after the last write, so that the first write has reached the buffer and restarted its count.
* A window buffer is written only while no accepted command that names it is unfinished, except for the command that the window belongs to, and a template buffer likewise.

Result
~~~~~~

A lane sends one result for each command, on the result chain.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``id``
     - Feature index from the command.
   * - 8:7
     - ``level``
     - Level from the command.
   * - 12:9
     - ``status``
     - Status code (table below): 0, 1, 2 or 3.
   * - 15:13
     - ``iterations``
     - Iterations run, 0 to 5.
   * - 27:16
     - ``pos_x``
     - Final patch position in window coordinates, signed, 6 fractional bits.
   * - 39:28
     - ``pos_y``
     - The same for y.
   * - 63:40
     - reserved
     - Zero.

The chain passes each result through one register stage per lane. Where a lane's own result and an upstream result are both waiting, the lane alternates between them, starting with the upstream one after reset, so neither side waits for more than one result of the other. The order of results from different lanes at the top is otherwise free. Results of one lane arrive in the order of its commands.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Meaning
   * - 0
     - ``CONVERGED``
     - Every level converged. The correspondence is valid.
   * - 1
     - ``ITER_LIMIT``
     - A level reached the iteration limit. The correspondence is valid.
   * - 2
     - ``LEFT_WINDOW``
     - The patch left its window. Tracking of the feature stopped.
   * - 3
     - ``LOW_TEXTURE``
     - The template's determinant was below the threshold. Tracking stopped.
   * - 4
     - ``AXI_ERROR``
     - A read for this feature returned an error response. Tracking stopped.
   * - 5
     - ``NO_CORNER``
     - The feature's grid cell held no corner above the threshold.
   * - 6
     - ``DETECTED``
     - Written by the detector. Never seen in a result packet.

A feature's status is the status of the level that stopped it, or of level 0. Code 1 takes precedence over code 0 where any level reached the limit.

Result packet
-------------

After each tracking round the top sends one packet of 135 words on ``res_``, with ``res_tlast`` on the last.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - Header: frame number of frame N (15:0), valid correspondences (23:16), inliers of the best hypothesis (31:24), hypotheses whose back substitution completed (39:32), round status (43:40), zero (47:44), rows (63:48)
   * - 1 to 128
     - Correspondence of feature 0 to 127, in the table entry format below
   * - 129, 130
     - Inlier mask, bit *i* of word 129 for feature *i*, bit *i* of word 130 for feature 64 + *i*
   * - 131 to 134
     - Homography coefficients h0 to h7, two per word, the even one in bits 31:0

Round status is 0 where a homography was found, 1 where fewer than four correspondences were valid and no sample was drawn, and 2 where no hypothesis was solved. For status 1 and 2 the homography is the identity (h0 = h4 = 65536, the others 0) and the mask is zero.

Table entry and correspondence format:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``status``
     - Status code.
   * - 12:4
     - ``x``
     - Corner column in frame N, level 0, 0 to 511.
   * - 21:13
     - ``y``
     - Corner row in frame N.
   * - 37:22
     - ``u``
     - Tracked column in frame N-1, unsigned, 6 fractional bits. Zero unless status is 0 or 1. It is the low 16 bits of ``qx + 8*64`` (algorithms document, section Tracking), so a position left of column 0 wraps.
   * - 53:38
     - ``v``
     - Tracked row in frame N-1, the same, so a position above row 0 wraps.
   * - 63:54
     - reserved
     - Zero.

Configuration ring
------------------

The ring is a chain of byte stages clocked by ``cfg_clk``. Stage 0 takes ``ring_din`` and the last stage drives ``ring_dout``. At a ``cfg_clk`` edge:

* with ``ring_shift`` high, every stage takes the byte of the stage before it;
* otherwise with ``ring_capture`` high, every configuration stage takes its shadow's value and every status stage its status value;
* otherwise with ``ring_update`` high, every configuration shadow takes its stage's value and a transfer into ``clk`` starts.

A transfer copies all shadows of a level into that level's active configuration in one ``clk`` cycle, through a request and acknowledge handshake. You must leave at least 8 ``cfg_clk`` cycles between two updates, and between an update and the next shift. Status values are copied from ``clk`` continuously by the same kind of handshake, so a capture returns values at most 8 ``cfg_clk`` cycles old, each field taken from one ``clk`` cycle.

Settings act from the ``clk`` cycle in which a transfer applies them, on the work that follows: the detection of later rows, lane levels and iterations, and RANSAC draws, solves and scores. The fetch engine takes ``rows``, ``start_delay`` and the base addresses at a round's slot swap, and RANSAC takes ``seed`` when it starts, after the round's last table write. RANSAC's centring and the header's rows field use ``rows`` as it stands. Update only between rounds to give a round one setting throughout.

The ring runs through the top's configuration stages, lanes 0 to 3 and the top's status stages, 78 stages in all. To write the configuration, shift 78 bytes, the byte for the last stage first, then pulse ``ring_update``. To read, pulse ``ring_capture`` and shift 78 times. ``ring_dout`` shows the last stage before the first shift.

.. list-table:: Ring stages
   :header-rows: 1
   :widths: 12 26 12 50

   * - Stage
     - Field
     - Reset
     - Meaning
   * - 0, 1
     - ``rows``
     - 512
     - Frame rows, 128 to 512, a multiple of 32.
   * - 2
     - ``harris_k``
     - 10
     - Harris constant *k*, in 1/256.
   * - 3, 4
     - ``corner_threshold``
     - 64
     - Least compressed corner score.
   * - 5 to 7
     - ``start_delay``
     - 1024
     - Cycles from the slot swap to the round's start. No read for the round comes earlier.
   * - 8 to 23
     - ``base0`` to ``base3``
     - 0x0, 0x100000, 0x200000, 0x300000
     - Frame buffer base addresses, 4 bytes each, bits 15:0 ignored.
   * - 24
     - ``hypotheses``
     - 64
     - RANSAC hypotheses a round, 1 to 64.
   * - 25
     - ``max_draws``
     - 32
     - Largest number of LFSR draws for one sample.
   * - 26, 27
     - ``inlier_threshold``
     - 128
     - Inlier distance, in 1/64 pixel.
   * - 28, 29
     - ``pivot_min``
     - 16
     - Least pivot magnitude of the solve, in 1/65536.
   * - 30, 31
     - ``seed``
     - 0xACE1
     - LFSR seed. Zero is replaced by 0xACE1.
   * - 32
     - ``control``
     - 1
     - Bit 0: tracking enabled. Other bits zero. Clearing bit 0 stops new rounds only, and a round that has swapped its slots completes and sends its packet.
   * - 33 + 8 *n*, 34 + 8 *n*
     - lane *n* ``det_min``
     - 16
     - Determinant threshold, in units of 2^20.
   * - 35 + 8 *n*
     - lane *n* ``epsilon``
     - 2
     - Convergence bound on each update component, in 1/64 pixel.
   * - 36 + 8 *n*
     - lane *n* ``max_iterations``
     - 5
     - Iterations a level, 1 to 5. Larger values act as 5, zero as 1.
   * - 37 + 8 *n*, 38 + 8 *n*
     - lane *n* ``results`` (status)
     - 0
     - Results sent since reset, wrapping.
   * - 39 + 8 *n*, 40 + 8 *n*
     - lane *n* ``max_iteration_cycles`` (status)
     - 0
     - Longest iteration since reset, in cycles, from the iteration's first window read to the cycle its update is applied, leaving out cycles in which the warp waits for a row pair that has not been written.
   * - 65, 66
     - ``frames`` (status)
     - 0
     - Start-of-frame markers since reset, wrapping.
   * - 67, 68
     - ``overruns`` (status)
     - 0
     - Frames whose round was skipped because the tracker was busy while tracking was enabled.
   * - 69, 70
     - ``rounds`` (status)
     - 0
     - Result packets sent.
   * - 71
     - ``last_status`` (status)
     - 0
     - Round status of the last packet.
   * - 72
     - ``last_valid`` (status)
     - 0
     - Valid correspondences in the last packet.
   * - 73 to 75
     - ``track_cycles`` (status)
     - 0
     - Cycles of the last round from its start (``start_delay`` after the slot swap) to the table write of its last feature. In a round without a feature to track, it counts to the end of the table read and ``max_feature_cycles`` is 0.
   * - 76, 77
     - ``max_feature_cycles`` (status)
     - 0
     - Longest feature of the last round, in cycles, from the later of its level-2 command and the end of the lane's previous feature, to its level-0 result (or the result that ended it).

*n* is the lane number, 0 to 3. Multi-byte fields are little-endian, the lower stage holding the lower byte. Status stages ignore updates.

Frame sequence and frame store
------------------------------

The tracker counts start-of-frame markers from reset. Frame *f* (the first marker after ``rst_n`` is released is frame 0) is written by the frame store's writer into buffer *f* mod 4, at base address ``base``\ (*f* mod 4). The writer's count must restart with ``rst_n``, so that both sides agree on the buffer. Each buffer holds the pyramid as three planes:

.. list-table::
   :header-rows: 1

   * - Level
     - Offset
     - Width
     - Rows
   * - 0
     - 0x00000
     - 512
     - rows
   * - 1
     - 0x40000
     - 256
     - rows / 2
   * - 2
     - 0x50000
     - 128
     - rows / 4

Pixel (*x*, *y*) of level *L* lies at base + offset + *y* width + *x*. Level *L* + 1 is made from level *L* as the rounded mean of each 2 x 2 block, (a + b + c + d + 2) >> 2. The pyramid of frame *f* must be complete ``start_delay`` cycles after frame *f* ends. Read latency, from the address handshake to the first ``m_axi_rvalid`` of the burst, must not exceed 64 cycles for the cycle budgets to hold. Frame *f* + 3 must not be written before round *f* has ended, which at 128 rows needs ``start_delay`` + 90,000 cycles to be less than two frame times.

Detection writes frame N's features into one table slot. When frame N ends (``pix_tlast`` of its last row) and the tracker is idle and enabled, the slots swap and round N starts ``start_delay`` cycles later, taking templates from frame N and windows from frame N-1. If the tracker is busy, or frame N is the first since reset, there is no round for it and, where the tracker was busy, ``overruns`` counts it. A frame that ends while tracking is disabled gets no round and is not counted, busy or not.

Shared resources
----------------

Correspondence table (single port). Detection, the fetch engine and RANSAC use it. Detection and the fetch engine never use the same slot at once, and RANSAC reads a slot only after the fetch engine's last write to it. Requests meeting in one cycle are served in the order detection, fetch engine, RANSAC. Detection writes at most 16 entries per cell row of the grid, so it never delays the pixel stream.

Lane SRAMs (two ports each). Port A takes only warp and gradient reads. Port B takes writes and the remaining reads, a read first, with the write held in the lane's write buffer. A read and a write never meet on one address, because writes go to a buffer or to rows that no running command reads.

Result chain. See the result section. The top accepts results in the order they arrive.

AXI reads. Requests for level changes go ahead of prefetches, and prefetches hold at most half of the outstanding bursts. The top keeps up to 24 bursts outstanding.

Resets
------

Both resets are asserted asynchronously. Each must be held low for at least 4 ``cfg_clk`` cycles (160 ns), which lets the other domain see it through its synchronizer. They may be asserted alone or together, in any order, at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register of both levels takes its reset value, the active configuration included. Table, rounds and counters restart. A ring transfer in progress is dropped, and an update while ``rst_n`` is low is ignored, so the ring's stages and shadows keep their values. After release the core uses the reset configuration until the next ``ring_update``, which you must issue at least 8 ``cfg_clk`` cycles after ``rst_n`` rises.
   * - ``cfg_rst_n`` alone
     - Every ring stage and shadow of both levels takes its reset value. The active configuration is kept. A transfer in progress is dropped and not applied.
   * - Both
     - Both of the above.

The top's synchronizer releases every ring stage of both levels after the second ``cfg_clk`` edge at which ``cfg_rst_n`` is high. The ring therefore takes its first shift, capture or update on the third such edge, and a shift on the second is lost. In test mode the synchronizer is bypassed, and the ring takes its first access on the first such edge.

While ``rst_n`` is low, and until its synchronized release, ``pix_tready``, ``m_axi_arvalid``, ``m_axi_rready``, ``res_tvalid``, ``feat_ready``, ``rin_ready`` and ``rout_valid`` are low, so no port accepts or offers a transfer. While either reset is low, ring transfers are not made. The frame store's AXI partner must be reset with ``rst_n``.

The release of ``rst_n`` is counted in rising ``clk`` edges, edge 1 being the first at which ``rst_n`` is high. Each level releases its core logic through its own synchronizer of two flops (``ftrk_rst_sync``), so that logic leaves reset on edge 2, and a flop behind it takes its first value on edge 3. Each port therefore opens on the edge given below, and its first transfer can take place on the next edge. A release inside the setup and hold window of an edge may be counted from that edge or from the next one. In test mode the synchronizers are bypassed, the logic leaves reset as soon as ``rst_n`` is high, and every port opens two edges earlier.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 16 22

   * - Port
     - Level
     - Opens on edge
     - First transfer
     - In test mode
   * - ``pix_tready``, which is the released reset itself
     - top
     - 2
     - edge 3
     - edge 1
   * - ``feat_ready``, ``rin_ready``
     - lane
     - 3
     - edge 4
     - edge 2
   * - ``m_axi_arvalid``, ``m_axi_rready``, ``res_tvalid``, ``rout_valid``
     - both
     - still low after edge 3, and high later only when a burst, a beat or a result is due
     - edge 4 at the earliest
     - edge 2 at the earliest

Scan test
---------

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every chain shifts one bit per clock edge from ``scan_in`` to ``scan_out``. Chains 0 to 3 of each lane are on ``clk`` and appear at the top as ``scan_in``/``scan_out`` 4 *n* + *c* for lane *n*, chain *c*. Top chains 16 to 19 are on ``clk``. Chain 20 is on ``cfg_clk`` and runs through the top's ring flops and the four lanes' chain 4 in ring order. Lengths are given in the scan report of each build.
