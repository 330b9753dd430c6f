Specification
=============

``ftrk`` is the feature tracker of a lander's terrain-relative navigation ASIC. It takes 8-bit frames 512 pixels wide and 128 to 512 rows tall on an AXI4-Stream input and finds up to 128 Harris corners in each frame. Four lanes track each frame's corners back into the previous frame with pyramidal Lucas-Kanade, reading both frames from an external frame store over a 64-bit AXI4 read port. A RANSAC unit then fits a homography to the correspondences, and the block sends correspondences, inlier mask and homography out as one packet for each tracking round. The block is built in IHP SG13G2 for a core clock of 117.6 MHz (8.5 ns) and holds 18 SRAMs. The plan's 80,000 cells became about 178,000 at synthesis (see Levels and names).

Ports, registers, formats and resets are specified in :doc:`interface`, and the arithmetic of detection, tracking and RANSAC in :doc:`algorithms`. Both documents are the contract that the RTL, the reference model and the testbench are checked against. The RTL is frozen at commit 95aa0ce, the RTL that both levels were taken to GDS and sign-off with. A later change to it needs a reason from a report, a review or a failing test, written in its commit and in the run record. The top's fetch engine has changed since, for finding C3 of :doc:`design_review`, for the top's worst setup path (see Read arbitration), for the cycle budgets (see Level commands) and for the round of the frame whose start-of-frame marker wraps the frame count. The README names the layouts and the commits that they were built from.

Design
------

Levels and names
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - Level
     - Module
     - Instances
     - Logic cells (synthesised, planned size in brackets)
   * - Top
     - ``ftrk``
     - 1
     - 61,659 of its own (62,000)
   * - Lane
     - ``ftrk_lane``
     - ``u_lane0`` (southwest, R0), ``u_lane1`` (northwest, MX), ``u_lane2`` (northeast, R180), ``u_lane3`` (southeast, MY)
     - 29,070 each (29,000)

The planned sizes are those of the first synthesis at two warp pixels per cycle, which replaced the plan's estimate of 16,000 cells at each level. The sign-off size check allows 1.5 times the planned size, 93,000 cells at the top and 43,500 in the lane.

The lane is hardened once and placed four times. The mirrored orientations turn its pin edge towards the die centre in each quadrant. The top is implemented with the four lanes as macros, and the sign-off names are the module names. Flat timing across both levels is checked by the project's own script.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Functional period
     - Shift period
     - Source
   * - ``clk``
     - 8.5 ns (117.6 MHz)
     - 40 ns
     - Pin at the southwest corner, beside the chip's clock generator
   * - ``cfg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - Pin on the west edge, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 25 MHz on both clocks

Both modes are held by case analysis on the two pins and are signed off separately.

Resets
~~~~~~

``rst_n`` resets the core domain and ``cfg_rst_n`` the ring domain. Both are active low and asserted asynchronously. ``rst_n`` is released through a synchronizer in each level. This is safe because each core interface between the levels is a handshake whose ready or valid is held low in reset. ``cfg_rst_n`` is synchronized once, in the top, and the released reset goes to the lanes' ``cfg_rst_n`` pins as a timed signal. Because the ring is a shift chain without a handshake, every stage of both levels must leave reset on the same ``cfg_clk`` edge. In test mode both synchronizers are bypassed so that the reset pins control the flops directly. What each reset does, and its minimum length, are given in :doc:`interface`.

Each reset's path from its pin is bounded, never hold-checked, in both modes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Mode
     - Bound
     - What it must clear
   * - ``func``
     - 8.5 ns
     - The pin reaches only synchronizers. One core period brings every synchronizer of both levels into reset within the same cycle.
   * - ``shift``
     - 20 ns
     - The pin drives every flop of its domain through the bypass. The tester changes a reset only with the clocks held and gives it half a shift period before the next edge, as it gives the ring's test inputs.

Inside the lane, the released ring reset is a timed ``cfg_clk`` input. The first routed top delivered it 1.10 ns after the lane's mean ring register arrival at the fast corner and 3.3 ns after it at the slow corner (flat-timing-4), so the lane budgets it from 0.5 ns to 5.0 ns. An earlier arrival is the top's to delay, because only the top sees both halves of the path.

Configuration
~~~~~~~~~~~~~

Every level has its own ring stages, shadows and active configuration (``ftrk_ring``). An update copies the stages into the shadows in the ``cfg_clk`` domain and starts a request and acknowledge handshake into ``clk``, which copies all shadows of the level into the active configuration in one ``clk`` cycle. Status values cross the other way through the same kind of handshake, each field taken from one ``clk`` cycle. A core reset returns the active configuration to its reset values, while the ring keeps its stages and shadows.

Frame sequence
~~~~~~~~~~~~~~

Each frame's corners are tracked back into the previous frame. A round is therefore self-contained, and only two feature lists are alive at any time. The correspondence table has two slots of 128 entries for them.

#. Detection (``ftrk_harris``) writes the features of frame N into the detect slot while the frame arrives.
#. When frame N ends and the tracker is idle and enabled, the slots swap. The round for frame N starts ``start_delay`` cycles later, which gives the frame store time to build the pyramid of frame N.
#. The round takes templates from frame N and windows from frame N-1. Each correspondence is written over its own feature in the same slot.
#. After the last feature's table write, RANSAC reads the slot and sends the result packet. The tracker stays busy until the packet is sent.
#. Meanwhile detection writes frame N+1 into the other slot.

If the tracker is still busy when a frame ends, that frame gets no round, its slot is reused for the next frame, and the ``overruns`` counter counts it. A frame that ends while tracking is disabled gets no round and is not counted. The first frame after a core reset has no previous frame and gets no round. The homography maps frame N to frame N-1.

The frame store holds four frame buffers at the base addresses ``base0`` to ``base3``. Frame *f* is written to buffer *f* mod 4, and the first start-of-frame marker after ``rst_n`` is released is frame 0 on both the tracker's side and the writer's side. Round N reads buffers N and N-1 while frames N+1 and N+2 go to the other two. Frame N+3 is the first to overwrite a buffer that round N reads, and it starts two frame times after frame N ends. Three buffers would not be enough, because frame N+2 would then overwrite frame N-1 one frame time after frame N ends, inside a 128-row round (finding S1 in :doc:`design_review`).

Tracking round
~~~~~~~~~~~~~~

The fetch engine (``ftrk_fetch``) reads the round's features from the table and hands them to the lanes as their ``feat_ready`` rises. A feature is tracked at levels 2, 1 and 0 in turn. For each level the fetch engine fetches the level's template (18 x 18 pixels from frame N) and window (32 x 32 pixels from frame N-1), sends the level command, and waits for the lane's level result on the result chain. It then places the next level's window around twice that result. A level command goes out once the first writes of its window and its template have left the fetch engine, because those writes clear the lane's row flags and template count, and once enough of its window has been written that the first iteration does not wait for a row (see Level commands). A template buffer whose last template no command used, because its feature ended first, still counts as complete in the lane until the next template's first write reaches it. A command that names such a buffer therefore waits until the last write of its template has left the fetch engine. The lane's write path holds at most three writes, so the first write has restarted the count by then. Templates and the next feature's coarsest window are fetched ahead into the lane's free buffers. Each feature uses one window buffer for all of its levels, and consecutive features alternate between the two. The lane has three template buffers, and each template is fetched into the lowest-numbered free one.

The window origin is clamped so that the window lies inside the level's image. Its x origin is a multiple of 8 pixels, which makes a window row one burst of four beats that stays within its row. The first iteration's nine row pairs are fetched first, from the pair that holds the patch's first row down, then the pairs above them, nearest first, and then the pairs below them. A patch that moves up in the first iteration needs the pairs above it at the start of the second. The lane's row scoreboard lets the warp read a row pair as soon as it has been written. A template row of 18 bytes at any byte offset takes three or four beats.

Level-switch reads go ahead of prefetches, and level switches are served oldest first (see Read arbitration). The read port keeps up to 24 bursts outstanding, and prefetches hold at most 12 of them. Each lane has a buffer of ten entries of four writes in the fetch engine (two and a half row pairs), where even and odd rows are paired. Requests for a lane are spaced by the rate of its write bus (20 cycles a window row pair, 27 a template row pair), except that the first nine pairs of a level-switch window are spaced by 18 cycles and the buffer takes up the difference, and ``m_axi_rready`` is held low when the next beat belongs to a lane whose buffer is full. Late in a level that a switch follows, a lane stops prefetching for its next feature, so that the switch window finds the lane's write bus free (see Level commands). A shared pool reserved at request time would keep ``m_axi_rready`` high but cost 6,768 flops. A patch that leaves its window, a determinant below ``det_min`` or an error response ends the feature with a status code. RANSAC starts after the last feature's final table write.

Level commands
~~~~~~~~~~~~~~

The write bus brings a lane one window row pair every 20 cycles, and the first iteration reads one every 16. A level command is therefore held until the rest of its window will arrive ahead of the warp. The fetch engine knows when that is from a bound on each granted unit's write (see Read arbitration), so the rule holds whatever the other lanes read, as long as the frame store meets the conditions of the cycle budgets (see Cycle budgets).

* A level-2 command waits until its whole window has returned. In normal operation that window was prefetched while the feature before it ran, so this holds back only the first feature of each lane at the round start and a feature whose prefetch was not complete.
* At a level switch of the lane's oldest feature, the command goes out once the first iteration's nine pairs have all been granted and the bound on the last of them falls within 124 cycles (``switch_ready``), or once the nine pairs have been written.

The first iteration starts reading 18 cycles after its command and reads a row pair every 16 cycles, and it waits for a row pair that is written later than about 126 cycles after the command. The nine pairs are written at least 20 cycles apart and read 16 apart, so a bound on the last one covers the others, and a command that goes out once that bound is within 124 cycles leaves the iteration no wait. The bound is formed at the grant, so it cannot be met before the ninth pair is granted. The nine pairs are paced at 18 cycles, so at a switch that has the port to itself the ninth is granted about 144 cycles after the first. Its write then ends about 119 cycles later, when the first pair's write has ended about 95 cycles after its grant and each later pair's 20 cycles after the one before, and the bound on it is already within the limit once the data of the earlier pairs have arrived.

That holds only while the lane's write bus is free when the switch begins, because a unit granted before the switch is written ahead of its window and delays every pair of it. A lane therefore holds its younger feature's prefetches (its level-2 window and templates) from 736 cycles into a level 2 or level 1 of its oldest feature, counted from the level command or, for a level-2 command that the lane took early, from the end of the feature before. A level of five iterations ends about 813 cycles after it starts and the switch's first pair is granted about 18 cycles later, so the last such prefetch is granted about 95 cycles before it, and at the constant latency of 64 cycles its write has ended by the time that pair's data arrive. The oldest feature's own next template is not held, since the command waits for it in any case. The cutoff trades the switch against the younger feature's prefetches, which have only the rest of the level: at 704 cycles a lane of the ``moveup3`` run started five features 86 to 185 cycles late for want of their level-2 window, and without the cutoff the ``instep2`` and ``moveup6`` runs give features of 2,816 cycles (cutoff-trial-1).

Each lane fetches one template at a time, in this order: the oldest feature's template for its next level, the younger feature's level-2 template, the rest of the oldest feature's templates and then the younger feature's. While the oldest feature runs level 2, the three buffers therefore hold its level-2 and level-1 templates and the younger feature's level-2 template, and its level-0 template is fetched into the level-2 buffer once that level ends. A younger feature thus finds its level-2 template written when the feature before it ends at level 2 or level 1, for example because its patch left the window. When the oldest feature has a template still to fetch and the younger feature's template holds the lane's one template job, that job is neither held by a pending switch nor by the cutoff, and it is asked for as a template that a command waits for, so that the oldest's template can follow.

A level-2 command is also held while any lane has sent one within the last 240 cycles, so the lanes start features at least 240 cycles apart. The turn to start is registered and goes to one waiting lane at a time, the lowest-numbered first. Lanes that run equal features would otherwise switch levels in the same cycles, and the port serves only two lanes at the write rate. A level takes about 970 cycles from one switch to the next, so starts 240 cycles apart keep the switches of equal features at least 240 cycles apart. The spacing applies when a command goes out. A level-2 command that a lane takes while its oldest feature runs level 0 starts only when that level ends, so the starts of such features are not spaced, and after a few features three or four lanes can switch levels within a few tens of cycles (see Read arbitration).

Read arbitration
~~~~~~~~~~~~~~~~

The fetch engine reads in units of one row pair, two bursts to consecutive rows of one window or template. Each lane holds one template job and one window job for each of its two features, and the read port grants one unit at a time. The arbitration takes two cycles.

In the first cycle each lane picks its next unit and registers it as its ask. A lane asks, in this order, for its template while its oldest feature's level waits for it, for its oldest feature's window, for a template that a sent level command waits for, for its younger feature's window and for a prefetched template. The last two are prefetches, and a lane asks for none while a level switch of its oldest feature is pending, because its writes keep fetch order and a prefetch would be written ahead of the switch window.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Contents
   * - ``ask``
     - 1 a lane
     - The lane has a unit to read.
   * - ``ask_prefetch``
     - 1 a lane
     - The unit is a prefetch.
   * - ``ask_needed``
     - 1 a lane
     - The unit belongs to a template that a sent level command waits for, or to a younger feature's template that the oldest feature's next template waits behind. It is not a prefetch and not part of a level switch.
   * - ``ask_window``, ``ask_context``
     - 1 + 1 a lane
     - Window or template, and the feature context of a window.
   * - ``ask_index``, ``ask_first``
     - 4 + 1 a lane
     - Row pair of the unit, and whether it is the job's first unit.
   * - ``ask_urgent``
     - 1 a lane
     - The unit is one of the first nine of a level-switch window, the first iteration's pairs.
   * - ``older``
     - 12
     - Age order of the lanes' level switches. ``older[i][j]`` is set where lane *i* asked for a level-switch unit before lane *j*.
   * - ``full_rate``
     - 1 a lane
     - Fewer than two older lanes have asked for full-rate units for more than a cycle, so the lane's full-rate ask is steady. A full-rate unit belongs to the oldest feature's level-2 window, which its command waits for whole, or to a template that the oldest feature's level waits for.
   * - ``return_due``
     - 7
     - Beats owed beyond the largest latency by the units in flight.
   * - ``flight_term``, ``flight_after``, ``flight_window``
     - 9 + 9 + 1 for each of 6 units a lane
     - For each of the lane's units in flight, the cycles within which the lane's last granted unit will be written as far as this unit's data set it, the cycles that the lane's units granted after it add to the write bus, and whether it is a window unit.
   * - ``landed_bound``
     - 9 a lane
     - Cycles within which the lane's last granted unit will be written, as far as the units whose data have arrived set it.
   * - ``write_bound``
     - 9 a lane
     - Cycles within which the lane's last granted unit will be written, the larger of ``landed_bound`` and every ``flight_term``.
   * - ``urgent_granted``, ``urgent_after``
     - 1 + 9 a lane
     - The first iteration's nine pairs of the oldest feature's window have been granted, and 20 cycles for each window pair of the lane granted since the ninth.
   * - ``switch_ready``
     - 1 a lane
     - ``urgent_granted`` is set and ``write_bound`` less ``urgent_after`` is at most 124, so the level command may go out.

In the second cycle the arbiter grants one ask. An ask can be granted while the address channel is idle, the lane's pacing counter is at zero or below and fewer than 6 of the lane's units and fewer than 12 units in all are outstanding, and a prefetch only while fewer than 6 prefetch units are outstanding. The full-rate asks of the two oldest lanes (steady asks) go first, then other asks that are not prefetches, then prefetches. Among asks of the same kind the first nine units of a switch go ahead of other units, level-switch units go ahead of needed templates and the oldest switch is granted, and prefetches are granted to the lanes in turn. A lane becomes the youngest in the cycle in which it first asks for a level-switch unit, and lanes that do so in the same cycle keep their order. A level-1 or level-0 switch window is never steady, so the first nine pairs of every such switch go ahead of the later pairs of the switches before it. When three switches meet, the third's first nine pairs are granted only in the gaps that the older two leave at their 18-cycle pacing, and its command goes out up to about 225 cycles after its result, against about 155 cycles for a switch alone. The pairs after the first nine go by age, behind the first nine of every other switch and the templates that a level waits for, the pairs above the first nine before those below.

A grant adds 18, 20 or 27 cycles to the lane's pacing counter, which counts down to -16. A unit that waited for the port, for up to eight cycles behind another lane's unit, then lets the lane's next unit follow sooner, and the lane keeps its write rate on average.

Read data return in order at one beat a cycle, so a unit's data also wait for the beats that earlier units still owe. ``return_due`` counts the beats owed beyond the latency of the units in flight, with every burst taken at 64 cycles: a grant adds 8 and every cycle takes one away. Units other than steady ones are granted only while at most 8 beats are owed and no steady unit is due within 5 cycles, so a steady unit finds at most one other grant on the address channel and little owed ahead of it. Two steady lanes take 16 beats in 18 to 27 cycles, and the other units take the rest.

``write_bound`` follows from the same count. A granted unit's beats have returned, its row pair has been paired and its write run has ended within 101 cycles plus the beats owed before its grant, a figure taken from the probe below with 6 cycles of margin. This return term starts the unit's ``flight_term``, which counts down by one a cycle. The lane's write bus also needs 20 cycles for a window row pair (sixteen writes after at least four idle cycles) and at most 29 for a template row pair (nine writes three cycles apart, the first after at most four idle cycles) after the lane's unit before it. The grant adds 36 cycles for a template row pair, which covers the 29 with 7 to spare. A grant therefore sets the new unit's bound to the larger of its return term and the lane's ``write_bound`` plus 20 or 36 cycles, and adds the same 20 or 36 cycles to ``landed_bound`` and to the ``flight_term`` and ``flight_after`` of every unit of the lane in flight. The largest ``flight_term`` is taken from the registers of the cycle before, with that cycle's grant added, which keeps the comparison of six terms off the grant's path and makes the bound at most one cycle larger.

While ``m_axi_rready`` is low with units in flight, or an address waits for ``m_axi_arready``, every ``flight_term`` and ``return_due`` stand still, since the data then come later than the count assumes. ``landed_bound`` counts down in every cycle, because the lane's write bus goes on writing from its buffer whatever the port does. When a unit's last beat arrives, its ``flight_term`` is dropped, and ``landed_bound`` becomes at least 28 cycles for a window row pair or 40 for a template row pair, plus the unit's ``flight_after``. A window row pair is written 17 cycles after its last beat when the write bus is free (measured in ``make sim``), and a template row pair within about 33 (one cycle to extract the bytes, one to stage them, three entries, up to four idle cycles and nine writes three cycles apart), so both figures keep about 7 to 11 cycles of margin. The probe that ``make sim`` binds into the fetch engine checks every window row pair against its bound at the grant, and the first iteration's nine pairs of each switch also against the bound that let its command go out, and fails the run if one is written later.

An ask is one cycle old when it is granted, so a job is granted one cycle after it appears and a lane's prefetches can be granted for one cycle after its level switch becomes pending. A grant never acts on an ask that it has itself made stale. The two address handshakes of a unit keep the port busy for at least three cycles after a grant, and by then the ask has been registered again from the updated job. The grant reads only the asks and the port's own counters, so the lanes' feature state (such as ``u_control.oldest``) ends at the ask registers.

Units and memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 48 28

   * - Unit
     - Level
     - Function
     - Memories
   * - ``ftrk_harris``
     - top
     - Sobel gradients, gradient products, 3 x 3 box sums, Harris response, non-maximum suppression, best corner per cell of a 16 x 8 grid inside a 40-pixel border
     - pixel lines (2P 512x16), two tensor lines (2P 512x32), score lines (2P 512x32)
   * - ``ftrk_table``
     - top
     - Two slots of 128 feature entries, used by detection, fetch engine and RANSAC
     - correspondence table (1P 256x64)
   * - ``ftrk_fetch``
     - top
     - Frame and round control, feature scheduling, window placement, AXI4 reads, row pairing and write pacing for each lane
     -
   * - ``ftrk_ransac``
     - top
     - Sampling, 8 x 8 DLT solve on one multiply-accumulate and one divider, scoring, inlier mask, result packet
     - solver scratch (1P 64x64)
   * - ``ftrk_ring``
     - both
     - Ring stages, shadows, status capture, handshakes into ``clk``
     -
   * - ``ftrk_lane``
     - lane
     - Lucas-Kanade for one level command at a time (next section)
     - even rows, odd rows, template (2P 512x16 each)

Every SRAM sits in a ``ftrk_sram_*`` wrapper that ties the BIST pins off, holds A_DLY and B_DLY at 1, and registers the read data at the macro. An address registered at edge 0 is sampled by the macro at edge 1, and its data is valid in the wrapper's register after edge 2. Clock gates are ``ftrk_clkgate`` cells around ``sg13g2_slgcp_1``, with the test enable on ``scan_en``, and register groups with a common enable are gated. Synchronizers are ``ftrk_sync`` and ``ftrk_rst_sync``.

The lane
~~~~~~~~

A lane runs one level command at a time and holds at most two, the running one and the next. A command starts as soon as its template buffer is complete. Each iteration streams the 16 x 16 patch through the warp at P = 2 pixels per cycle with 6-bit bilinear weights. The gradient unit re-reads the template in step and supplies the template values and their central differences. The accumulator sums the three Hessian terms once per level and the two error products in each iteration. The solve unit computes the determinant once per level and, in each iteration, the two quotients, the clamped update and the convergence and exit tests.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - SRAM
     - Address
     - Contents
   * - ``u_sram_even``
     - {``wbuf``, pair, word}
     - Even window rows of two windows
   * - ``u_sram_odd``
     - {``wbuf``, pair, word}
     - Odd window rows of two windows
   * - ``u_sram_tmpl``
     - 162 ``tbuf`` + *j*
     - Three templates of 162 words each

A patch row at a fractional x spans 9 words of a window row, and each output row needs one row from the even SRAM and the next from the odd SRAM. An iteration therefore reads 144 words from each window SRAM, and the gradient unit reads 162 template words. Port A streams 128 of these in the 128 cycles of the patch, and port B takes the rest. Port B also takes the writes, with a read first and the write held in a small write buffer. The fetch engine paces the writes so that the buffer drains in the idle cycles between write runs, because the write bus has no backpressure.

The row scoreboard keeps one flag for each of the 16 row pairs of each window buffer. A window write with the ``first`` bit clears the buffer's flags, and the write of word 15 of a pair sets its flag once it has reached the SRAM. Because the clear travels on the write bus in fetch order, late writes of a window that finished early can only land before the next window's first write, and they cannot mark rows of the next window as written (finding S3). A template buffer is complete after 81 writes since its ``first`` write.

Results leave on the result chain, one register stage per lane, in the order ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``, top. The ring passes through the top's configuration stages, lanes 0 to 3 and the top's status stages.

Status counters
~~~~~~~~~~~~~~~

Three status counters measure the cycle budgets below in the running design, and the testbench's workload run reads them through the ring. Their exact definitions are in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 26 12 34 28

   * - Counter
     - Level
     - Printed by the workload run
     - Limit
   * - ``track_cycles``
     - top
     - ``FIGURE track_cycles``
     - under 90,000
   * - ``max_feature_cycles``
     - top
     - ``FIGURE feature_cycles``
     - 2,800
   * - ``max_iteration_cycles``
     - lane
     - ``FIGURE iteration_overhead_cycles`` (largest over the lanes, less 128)
     - 32

Cycle budgets
-------------

The budgets are set for a frame store that answers each address within 64 cycles and then returns the burst's beats back to back, and for all levels running five iterations, which is the case when ``epsilon`` is 0. The iteration budget does not need the five iterations.

Iteration
~~~~~~~~~

An iteration begins with its first window read and ends in the cycle in which its update is applied, and the cycles in which the warp waits for a row pair that is not yet written are part of it. ``max_iteration_cycles`` leaves those cycles out. The lane probe of ``make sim`` counts them (``FIGURE longest_iteration_cycles``), and gives 158 cycles, without a wait, in every run that it measures, at constant and at random latency and at the lanes' reset settings in the ``chain`` run, but for ``chain128`` at a drawn latency, in which iteration 2 of a level takes 208 cycles, 50 of them waiting for rows (sim-20). That run misses the budget. After switches that meet, a switch window's pairs after the first nine can come late (see Read arbitration), and a later iteration whose patch has moved towards such a pair waits for it. The ring run, which the lane probe does not judge, has one later iteration in its fifth round that waits 202 cycles for rows (trace-13). The first iteration of a level begins 18 cycles after the lane takes the level command, once the lane has started the level and read the first two template rows, or later if the row pair that holds the patch's first row has not been written by then. Every later iteration begins in the cycle after the one before it has applied its update.

A first iteration after a level switch finds its nine row pairs written because its command waits for their write bounds (see Level commands). The bounds are checked against every write by the probe that ``make sim`` binds into the fetch engine. In sim-20 no first-iteration pair of a run within the budgets' conditions came later than its bound at the grant (smallest margin 2 cycles) or than the bound that let its command go out (smallest margin 11 cycles). The rise, backpressure and degenerate runs' frame stores hold back due beats, and their late pairs are counted, not judged.

An iteration streams 256 patch pixels at P pixels per cycle and then needs at most 32 cycles for the last accumulation, the solve and the next warp address. It therefore takes 256/P + 32 cycles. At P = 2 that is 160 cycles. The loop from the displacement update to the next warp address cannot be pipelined away, and this bound stands whatever the pipelining.

P is 2 because the neighbouring choices fail.

* At P = 1 an iteration takes 288 cycles, and 15 iterations (4,320 cycles) break the feature budget on their own.
* At P = 3 or 4 the warp needs both ports of each lane SRAM through the whole stream. The write bus, which has no backpressure, then has no port to land on.

Feature
~~~~~~~

A feature is timed from the later of its level-2 command and the end of the lane's previous feature, to its level-0 result (or the result that ended it). A lane's next level-2 command goes out once the previous feature's level-0 command has gone out, so most level-2 commands are accepted while the lane still runs the previous feature. In normal operation its level-2 window and its level-2 and level-1 templates have been prefetched while the feature before it ran, and a template that the sent command still waits for is read ahead of prefetches. The figures below are for a lane that has the read port to itself at its level switches, at the constant 64-cycle latency. The measured ones come from trace-13 (``make trace``, which runs the workload and ring runs with a monitor in the lanes and the fetch engine), and the ``FIGURE`` lines from sim-20 (``make sim``), both on the RTL of commit 9290e82.

Level 2 takes 18 cycles to start and five iterations of 159 cycles (157 counted and the two cycles between iterations), or 813 cycles from the command to the end of the level.

At a level switch the result reaches the fetch engine and is applied in about 12 cycles, and the next window is placed in 4 more. Its first row pair is asked for and granted in 2 cycles, and the first iteration's nine pairs are granted 18 cycles apart, the ninth about 144 cycles after the first. With the lane's write bus free at the switch, the bound on the ninth pair is then within 124 cycles, or falls there once the earlier pairs' data have arrived, and the level command follows the ninth grant within a few cycles, about 155 cycles after the level ended (see Level commands). A level after a switch thus takes about 155 + 813 = 968 cycles from the end of the level before it.

A feature therefore takes about 813 + 2 x 968 = 2,749 cycles, and its last result needs about 12 more to reach the fetch engine, about 2,761 cycles in all, 39 below the limit. The ring run's four rounds of one feature measure 2,742 to 2,763 cycles, with switches of 150 to 159 cycles and no wait in a first iteration (trace-13). That margin is what contention for the port may take, because a switch whose units wait behind the other lanes' switches is granted its ninth pair later.

When lanes share the port, the first-iteration pairs of every switch are served first, the oldest switch first, and the later pairs take the units left over. In the workload run every one of the 128 features of each of the two rounds reaches level 0. They take 2,754 and 2,756 cycles at the median and 2,776 at the longest, with switches of 159 to 168 cycles in the longest and no wait in a first iteration (trace-13). ``FIGURE feature_cycles`` reads 2,794 cycles in ``early2``, 2,788 in ``moveup5``, 2,776 in ``switch3`` and the workload, 2,775 in ``instep2`` and 2,769 in ``workload160`` at a latency drawn from 1 to 64 cycles, and 2,805 in ``early53``, which misses the budget (sim-20). The slow feature of ``early53`` switches levels in 185 and 174 cycles, because its switches meet those of other lanes (see Read arbitration), and the feature budget leaves about 39 cycles for all contention.

Round start
~~~~~~~~~~~

At the start of a round nothing has been prefetched, and each lane's first level-2 command waits for its whole window. A lane needs its level-2 template (9 row pairs at 27 cycles each) and its level-2 window (16 row pairs at 20 cycles each), about 243 + 320 + 64 = 627 cycles when it has the read port to itself. The start rule then spaces the lanes' first commands by 240 cycles (see Level commands). In the workload run they go out 622, 864, 1,106 and 1,348 cycles after the round starts (trace-13). This wait lies before the first feature of each lane and is paid once in the round.

Round of 128 features
~~~~~~~~~~~~~~~~~~~~~

Each lane tracks 32 of the 128 features. At 2,755 cycles a feature (the workload's median) and a start 1,348 cycles into the round, the last lane ends after about 32 x 2,755 + 1,348 = 89,508 cycles, under the 90,000-cycle limit by 492 cycles. The workload run measures 89,597 cycles (``FIGURE track_cycles``), the in-step run 89,594 and at random latency 89,537, ``instep2`` 89,641, ``workload160`` 89,339, ``switch3`` 89,747, ``early2`` 89,940, and the moving-up and drift runs from 89,407 to 89,954 (sim-20). ``switch17`` misses the limit with 90,439 cycles in its fourth round, because one lane starts features late. A level-2 command waits for its whole window, which is a prefetch, and the lane's template jobs go ahead of it, the younger feature's level-1 template among them while the oldest runs level 0. Prefetches are also held from 736 cycles into levels 2 and 1 and at each switch, and the port grants them to the four lanes in turn, so the window may not be whole when the feature before ends. The read port carries the following traffic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reads for one feature
     - Bursts
     - Beats
     - Prefetched
   * - Windows, 3 levels of 32 rows of 4 beats
     - 96
     - 384
     - level 2 only
   * - Templates, 3 levels of 18 rows of 3 or 4 beats
     - 54
     - 169 (mean)
     - all
   * - Total
     - 150
     - 553
     - 86 bursts, 297 beats

A round of 128 features reads 70,752 beats, so the read port must be busy for at least 79% of 89,950 cycles (the round at 2,800 cycles a feature and a round start of 350). A burst holds an outstanding slot from its address handshake to its last beat, at most 64 cycles plus its beats. Over the round this averages 14.4 occupied slots, of which 8.3 are prefetches. Prefetches alone would therefore exceed the 8 slots that a limit of 16 outstanding with half for prefetch allows (finding S6). With 24 slots, 12 of them for prefetch, the average occupancy is 60% overall and 69% for prefetch, which leaves room for the bursts of level switches.

The budgets need the lanes' level switches spread in time. If the four lanes switch together, their warps ask for two beats a cycle against the port's one (finding S5). The start rule spreads the switches of lanes that do equal work, and switches that still meet are served first-iteration pairs first and oldest first, while the younger ones' commands wait. Whether the bounds hold is measured by the workload, in-step and moving-up runs.

RANSAC and output
~~~~~~~~~~~~~~~~~

A solve takes about 500 cycles, and scoring takes about 11 multiply-accumulate cycles for each of 128 correspondences. At 64 hypotheses this is 64 x (500 + 1,408) = 122,112 cycles. The remaining 7,888 cycles of the 130,000-cycle budget cover the draws (at most ``max_draws`` for each hypothesis) and the 135-word packet.

Whole round
~~~~~~~~~~~

A round occupies the tracker for *T* = ``start_delay`` + tracking + RANSAC and output, at most 1,024 + 90,000 + 130,000 = 221,024 cycles with the reset value of ``start_delay``. A 512-row frame lasts 262,144 cycles at one pixel per cycle. A continuous 512-row stream therefore has no overruns while ``start_delay`` stays below 42,144 cycles.

Output rate
~~~~~~~~~~~

A frame of R rows lasts F = 512 R cycles. A round starts at the end of a frame and occupies the tracker for *T* cycles, so the next frame that finds the tracker idle is the k-th one after it, with k = ceil(*T* / F). Rounds then run for every k-th frame, and the k - 1 frames in between are counted as overruns. The table assumes continuous frames without blanking, ``res_tready`` held high, all budgets used in full (*T* = 221,024 cycles) and the clock at 117.6 MHz.

.. list-table::
   :header-rows: 1

   * - Rows
     - Frame (cycles)
     - Frames per second
     - k
     - Frames skipped
     - Packets per second
   * - 128
     - 65,536
     - 1,794.4
     - 4
     - 3 of every 4
     - 448.6
   * - 256
     - 131,072
     - 897.2
     - 2
     - every second
     - 448.6
   * - 512
     - 262,144
     - 448.6
     - 1
     - none
     - 448.6

The first frame after reset gets no round, so rounds run for frames 1, 1 + k, 1 + 2k and so on. Rounds that finish sooner, for example because features converge early, raise the packet rate at 128 and 256 rows.

At 128 rows a round must also finish its reads before frame N+3 starts, two frame times after frame N ends. This needs ``start_delay`` + 90,000 cycles to be less than 131,072 cycles, or ``start_delay`` below 41,072 cycles.

Timing budgets
--------------

SRAM read paths
~~~~~~~~~~~~~~~

The SRAMs are slow at the slow corner (1.08 V, 125 C). The figures below are the kit's Liberty values at a light load and the fastest input slew.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output
     - Address and data hold
   * - 2P 512x16
     - 6.36 ns
     - 0.81 to 0.85 ns
   * - 2P 512x32
     - 6.56 ns
     - 0.85 to 1.03 ns
   * - 1P 256x64, 1P 64x64
     - 5.15 ns
     - 0.85 to 1.05 ns

The 8.5 ns period less 0.25 ns of setup uncertainty leaves 1.69 ns after the slowest clock to output. The 5% derate, the setup time of the capturing flop and the wire take most of it, and about 0.75 ns of slack remains. Each SRAM output therefore goes straight into the wrapper's flop, which is placed at the macro's pins.

SRAM input hold
~~~~~~~~~~~~~~~

A flop that drives an SRAM input cannot meet up to 1 ns of hold at the slow corner by its clock to output alone. Each driven SRAM input gets one or two delay cells (``sg13g2_dlygate4sd3_1``, about 0.65 ns each at the slow corner), about 240 cells or 1% of the area in a lane. The SRAM clocks are not scheduled early instead, because the skew budget below has no room for it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item, slow corner
     - Budget
     - Limit
   * - ``clk`` pin to H-tree root (trunk, about 2.4 mm)
     - 1.4 ns
     -
   * - Root to lane tap (about 0.9 mm)
     - 0.6 ns
     -
   * - Tap to lane register, through a clock gate
     - 1.8 ns
     -
   * - Insertion delay to any flop or SRAM
     - 3.8 ns
     - 5.1 ns
   * - Spread of the four lane taps
     - 0.15 ns
     - 0.15 ns
   * - Skew inside a lane
     - 0.30 ns
     -
   * - Mean arrival of each top region against the lanes' mean
     - 0.10 ns
     -
   * - Skew over all flops and SRAM clock pins, flat
     - 0.55 ns
     - 0.6 ns

The flat skew is the larger of the lanes' own spread and the top regions' spread, widened by the tap spread and the regions' offsets from the lanes' mean. The trunk spends more than a third of the insertion budget before the tree branches, and it drives no sink on the way.

The budgets above are the plan's, for 980 um lanes and a 2,220 x 2,530 um die. On the die at 52% (2,862.72 x 3,254.58 um) the trunk is about 3.06 mm and each branch about 1.30 mm, and the farthest lane register is about 1,744 um from the lane's clock pin. At the plan's own rates that is about 1.78 ns for the trunk, 0.87 ns for a branch and 1.8 to 2.2 ns inside a lane, or 4.5 to 4.8 ns of insertion against the 5.1 ns limit. These are estimates until the tree is built. On the first built tree, with sign-off's extraction at the slow corner (clock-report-4 in ``runs/``), the taps arrived at 1.831 to 1.864 ns, insertion was 4.250 ns at most, and the flat skew was 0.921 ns, above the 0.6 ns limit. The top's registers hung on one tree over the whole cross. They arrived at 3.55 to 4.25 ns against the lanes' 3.33 to 3.76 ns, and a spread of 0.70 ns over a 2.8 x 3.2 mm cross cannot be brought under 0.6 ns by moving the lane taps. The top's sinks are therefore split into regions, each with its own tap and tree (see Clocking below). A region is at most about 600 x 900 um, so its tree spreads its registers about as widely as a lane's, and with each region's mean within 0.10 ns of the lanes' mean, the flat skew is the lane skew (0.30 ns), the tap spread (0.15 ns) and the 0.10 ns offset, or 0.55 ns.

Hold across lane taps
~~~~~~~~~~~~~~~~~~~~~

The window buses, the level commands and the result chain cross between taps. On the enlarged cross about 2.7 to 2.95 ns of clock path on each side is not common to the two ends (a 1.29 mm branch and the lane's own tree). The hold margin it needs is the 0.15 ns tap spread, 0.05 ns of hold uncertainty and 5% of the unshared clock paths (up to 0.30 ns), or 0.5 ns. The lane's minimum input delay budgets this figure, and the top adds delay beside the receiving pins where a path lacks it. Hold buffers must stay under 10% of the cell area.

Lane ports
~~~~~~~~~~

Every lane output is driven by a flop, and each lane input reaches a flop through at most one mux. The lane's port budgets are 4.0 ns of input delay and 5.0 ns of output delay, measured from the mean clock arrival at the lane's port registers. The earliest input arrival is budgeted by where the input comes from: 0.5 ns before the mean for the buses from the fetch engine and the other lanes (see Hold across lane taps), the mean itself for the four core scan inputs, which come from the top's ``scan_in`` pins through at least their input buffer (0.10 ns after the mean at the fast corner in flat-timing-4), and 0.5 ns after the ring mean for the released ring reset (see Resets). The ring's inputs (``ring_din``, ``ring_shift``, ``ring_update``, ``ring_capture`` and ``scan_in[4]``) are budgeted from 1.0 ns before the ring mean to 20 ns after it, since ``cfg_clk`` has an ordinary tree across the die with no balanced taps, and the flat timing check times the ring's lane-to-lane shift at the fast corner. The lane adds hold delay only against these budgets, and the top adds what a path needs beyond them. The top thus keeps 4.0 ns of each crossing into a lane and 5.0 ns of each crossing out of one. The result chain between two lanes keeps 0.5 ns for its route across the arm, from 3.5 ns, when the sending lane's output is valid, to the 4.0 ns input delay of the receiving lane, and ``rin_ready`` keeps 1.0 ns, since its output delay is 5.5 ns.

Floorplan
---------

The die is 2,862.72 um wide and 3,254.58 um tall (9.32 mm², aspect 1.14). The lanes sit in the quadrants, each 1,164.00 x 1,160.46 um, and the cross between them holds the top's logic and SRAMs. The width is two lanes and a 534.72 um vertical arm, and the height is two lanes, a 903.42 um horizontal arm and a 30.24 um clock corridor along the south edge. The plan had 980 um lanes and arms of 260 um and 540 um, sized for 16,000 cells at each level. Synthesis gave 29,070 logic cells in the lane and 61,659 in the top, which are now the planned sizes, so both were sized again from the synthesised area. The derivations are in ``flow/lane/config.mk`` and ``flow/top/config.mk``, and the runs that measured them in ``runs/``.

Utilization is the standard-cell area, fill excluded, over the core area not covered by SRAMs and their halos, on the final layout. In the lane it is 52%. The lane's 389,700 um² of synthesised cells grow by 21% with scan flops and placement repair (measured) and by about 8% more with the clock tree, hold cells and repair, to about 508,500 um². At 52% that needs 977,800 um² of rows, and the three SRAMs with their 10 um halos block 284,400 um² more, which gives the 1,128 x 1,126 um core. The lane places at 48.0%. The top's cross is derived in the same way from its 1,080,000 um² of synthesised cells and places at 47.3%. On the first routed lane (lane-signoff-7) the cells took 543,800 um², 55.2% of the 984,800 um² of rows in a 1,137.60 x 1,134.00 um lane, 3.2 points fuller than the target. A lane of 1,164.22 x 1,160.54 um holds exactly 52%, and with the same arms and corridor the die is 2,862.68 x 3,254.74 um. This is the outline stated at RTL freeze. On the site and row grid it is a lane of 1,164.00 x 1,160.46 um (2,405 sites by 305 rows of core) and a die of 2,862.72 x 3,254.58 um, both within 0.1% of it. The layout check holds the final lane between 51% and 53%.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Size
     - Contents
   * - West half of the horizontal arm
     - 903 x 1,164 um
     - Detection. The north row holds the pixel line SRAM at the west end and a tensor line SRAM beside it (1,128 um with halos). The south row holds the other tensor line SRAM at its east end, so its west end stays open to the logic strip. Every SRAM's pins face the strip between the rows. Pixel, ring and test pins are on the west edge, between the rows.
   * - South vertical arm
     - 534 um wide
     - Score line SRAM (R90), Harris scoring, relays of the south lanes' buses, clock trunk.
   * - Centre
     - 534 x 903 um
     - H-tree root, feature scheduler, lane bus fan-out. No SRAM, which leaves room for the buses from north to south.
   * - North vertical arm
     - 534 um wide
     - AXI read master and row buffers. AXI pins at its north end.
   * - East half of the horizontal arm
     - 903 x 1,164 um
     - RANSAC, correspondence table, solver scratch, result formatter. Result pins at its east end.
   * - South corridor
     - 30 um tall
     - Clock trunk from the ``clk`` pin at the southwest corner to the south vertical arm.

Every arm holds top logic along its length. Any stretch between two lanes without top logic or SRAM must be at most 40 um wide.

In the lane, the even and odd row SRAMs sit side by side along the edge that faces the horizontal arm, and the template SRAM along the edge that faces the vertical arm, all with their pins facing the datapath. In ``u_lane0`` (R0) these are the north and east edges. The signal pins lie on the edge facing the vertical arm, near the corner nearest the die centre, and the clock pin is at the middle of that edge.

Clocking
--------

``clk`` is distributed by a scripted H-tree (``flow/top/htree.tcl``) whose nets carry a non-default rule of twice the width and spacing on Metal5. TopMetal1 keeps its own rule, since it is 1.64 um wide at its minimum and a wider rule needs more tracks between the power straps than a routing cell of the global router has, so the router could not place it. The H-tree's own nets, from the first buffer after the ``clk`` pin to the four lane clock pins (15 nets), run on Metal5 and TopMetal1, with only the via stacks and short hops within one routing cell of their pins below. The router takes every clock net from the timer, and a clock layer range would hold the whole tree of some 3,900 nets to those layers, so the H-tree's nets are routed again alone after each full global route, with both layer ranges raised to Metal5 and TopMetal1 and the other nets on those layers in their corridors routed after them (``flow/top/pre_global_route.tcl``). After every detailed route the ECO stages route again, in the same way, any H-tree net that has no wire, has wire below Metal5 beyond a routing cell from its pins, or has a wire whose shapes do not join all of its pins, and repair antennas, until both hold (``flow/top/htree_mend.tcl``). The region branches and the trees below the taps run on the layers that the router chooses. The trunk runs from the ``clk`` pin at the southwest corner east along the south corridor and north up the south vertical arm to the root, which is the point equidistant from the four lane clock pins. From the root one branch goes to each lane's clock pin, which is the lane's tap. With the lane clock pins at the middle of their inner edges, the root lies on the vertical centre line at (1,431.36, 1,642.41) um on the built tree. The trunk is then about 1,431 um along the corridor and 1,625 um up the arm (3.06 mm, 3,056 um in the H-tree script's log), and each branch about 1,030 um along an arm and 270 um across it to its tap (1.30 mm). The plan's figures were 2.4 mm and 0.9 mm. Inside the lane the clock is built by the tree builder, with gated branches balanced against free ones and clock gates placed near the centroid of their registers, to hold the lane's 0.30 ns.

The top's registers, clock gates and SRAM clock pins are divided into nine regions before the tree is built (``flow/top/pre_cts.tcl``): the centre where the arms meet, and an inner and an outer half of each arm, cut at the lanes' inner edges and at the middle of each arm. The few sinks in the south corridor join the south arm. A clock gate whose registers lie in more than one region is first split: it keeps the region with the most of its registers, and each further region gets a copy of the gate on the same clock, enable and test enable, which takes that region's registers. Every gate then moves to the centroid of its own registers, so that the tree below it starts beside it; where that centroid lies in a lane, an SRAM or an SRAM's halo, the gate goes onto the register nearest the centroid instead, and the step stops with an error if a gate is left outside its registers' region or in a lane, SRAM or halo. Each region's sinks then move to a tap buffer (``sg13g2_buf_16``) at their centroid. The tree builder builds one tree below each tap and below each clock gate. A gate moved to the centroid of registers in two arms had landed inside the lane between them, was legalized about 780 um from its region's tree and clocked its registers about 1.0 ns after the region (``u_harris.g_stage_gate[10]``, top-signoff-10); the split leaves no gate with registers outside its own region. On the netlist of that layout the split makes 80 copies of 89 gates, most of them for gates of the fetch engine's write buffers and of Harris's later stages, whose registers run along an arm across a region boundary. After the tree, two hub buffers beside the root drive the nine taps, each along an L-shaped branch with a buffer at most every 600 um. The script then measures each region's mean register arrival at the slow corner on placement parasitics, with Metal5's and TopMetal1's wire figures for the H-tree's own nets, and puts buffers in front of the taps of early regions, about 0.1 ns each, until every region lies within 80 ps of the lanes' mean (``HTREE_TOLERANCE``). That leaves 20 ps of the 0.10 ns budget for the routed wires. A region later than the lanes delays all four lane taps instead. Within each region, the tree builder leaves registers behind a clock gate ahead of the free ones, so before the regions are balanced, each clock gate's clock pin is delayed by a chain of buffers until its registers arrive within 80 ps of the free registers of the same region (``flow/common/gate_balance.tcl``). A region's mean then includes its gated registers in their balanced place, and the padding in front of the tap moves the whole region together. This also clocks the gates later, which their enables need. The lane's flow balances its gated branches with the same script. The top's port registers are on this branch, and port timing is referenced to their mean clock arrival (see :doc:`integration`). The tap arrival report of the flow gives the arrival at each tap and corner, the spread of the taps, the insertion at the port registers and the layers of the H-tree's nets, and fails on H-tree wire below Metal5 more than one routing cell from a pin of its net.

``cfg_clk`` gets an ordinary tree from its pin on the west edge, at both levels.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Grid
   * - Lane
     - Metal1 rails. Metal5 straps across the SRAMs' Metal4 supply pins. TopMetal1 straps, which are the lane's supply pins.
   * - Top
     - The same grid below TopMetal1. TopMetal2 straps over the whole die, joining the lanes' TopMetal1 pins.

TopMetal2 runs horizontally in this PDK, so the top is fed at the west and east ends of its TopMetal2 straps, where the chip grid joins. Those points are the power sources of the top's IR check. Signals stay at or below TopMetal1 at both levels.

The static IR drop of a level adds to that of the level above. The 3% limit of each rail is therefore divided into 1.5% in the lane, measured from its TopMetal1 pins, and 1.5% at the top, measured from the west and east sources to the lane pins.

Scan
----

Both levels have full scan, with chains ordered by placement and one clock domain to each chain. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Top chains
     - Clock
     - Contents
   * - 0 to 15
     - ``clk``
     - Chain *c* of lane *n* at index 4 *n* + *c*, each lane chain with its own pair of ports
   * - 16 to 19
     - ``clk``
     - Top registers
   * - 20
     - ``cfg_clk``
     - The top's ring flops and chain 4 of every lane, in ring order

The lane has four chains on ``clk`` (0 to 3) and one on ``cfg_clk`` (4). Chain lengths are given in the scan report of each build.

Known hazards
-------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Hazard
     - Handled by
   * - The clock enters at a corner, so the trunk spends over a third of the insertion budget before the tree branches, and the SRAMs on the cross could load it unevenly.
     - Nothing hangs on the trunk. The top's sinks hang on nine regional taps from the root, and the tap arrival report checks the result.
   * - SRAM reads leave under 1 ns of slack, and SRAM input hold is up to 1 ns at the slow corner.
     - Read data registered in the wrappers at the macro pins, and delay cells on driven inputs.
   * - Window buses, commands and the result chain cross between lane taps, where OCV on unshared branches can cause hold failures at the fast corner.
     - The lane's 0.5 ns input hold budget, delay added at the top, and the flat hold check at the fast corner.
   * - The read port must stay about 80% busy through a round.
     - 24 outstanding bursts with 12 for prefetch, row buffers that pair even and odd rows, and level-switch reads ahead of prefetches.
   * - Four lanes switching levels together ask for twice the port's bandwidth.
     - Level switches served first-iteration pairs first and oldest first, every command held until the write bounds of its first nine pairs allow it, prefetches for the next feature stopped late in a level, and feature starts spaced by 240 cycles. A switch that waits behind two others is still granted its pairs later, which the feature budget covers only by its margin. In sim-20 every run of ``make sim`` but ``early53`` meets the feature budget, at most 2,794 cycles (``early2``), and every run but ``switch17`` the round budget, at most 89,954 cycles (``moveup5``).
   * - The iteration is a loop from the displacement update to the next warp address, and a first iteration after a switch can wait for rows that the port has not yet brought.
     - The 160-cycle bound and a command that waits for the write bounds of its first nine pairs (see Level commands), which the bound probe of ``make sim`` checks. ``max_iteration_cycles`` leaves the waits out, so the lane probe of ``make sim`` measures the iteration with them. The window's pairs above the first iteration's nine come after them, so a patch that moves up by more than about six rows in its first iteration can still wait in its second.
   * - Continuous frames could keep three feature lists alive, and a round could read a frame that is being overwritten.
     - Backward tracking, two table slots and four frame buffers.
   * - A window that finished early can still receive writes after the next window has been started.
     - The ``first`` bit on the write bus clears the row flags, and each lane's writes stay in fetch order.
   * - Coarse windows near the image edge would read outside the plane or across a 4 KB boundary.
     - Window origins clamped for each level, planes aligned to 4 KB.
   * - RANSAC samples can repeat an index or be collinear, and a round can have fewer than four valid correspondences.
     - Bounded draws, the pivot threshold and round status 1.
   * - A reset of one domain alone could corrupt the other, and the tracker and the frame store writer could disagree on the buffer after a core reset.
     - The configuration handshake, ports held idle in reset, and frame 0 in buffer 0 on both sides after ``rst_n``.
