Specification
=============

Euclase-RCE scores particle poses against a laser scan for the localization of a warehouse robot. For every particle and beam it traces the beam through a 128 x 128 distance map by sphere tracing, looks up the log-likelihood of the measured range given the traced one, and adds it to the particle's log-weight. It is built in IHP SG13G2 at 118 MHz (8.47 ns) as two levels. The hardened partition ``raycast_partition`` holds four trace lanes and a full replica of the map, and is placed four times. The top ``raycast_top`` holds the loader, the beam dispatcher, the scorer, the register ring node and the spine SRAMs. Ports and registers are given in the interface note.

Function
--------

Map and numbers
~~~~~~~~~~~~~~~

The map has 128 x 128 cells of 10 cm. Each cell holds its clearance, the distance to the nearest obstacle in quarter cells (0 to 255). Positions are unsigned cells with 7 fraction bits (14 bits, 0 to 127.99). Directions are signed with 11 fraction bits (12 bits). Ranges are unsigned quarter cells (10 bits, 0 to 1,023).

Beam job
~~~~~~~~

The dispatcher forms the job of particle p and beam b from the pose (x, y, heading), the beam's measured range r and the direction table:

#. angle = heading + BEAM_ANGLE.start + b x BEAM_ANGLE.increment, modulo 65,536.
#. quadrant = angle[15:14], entry e = angle[13:6]. The table gives c = cos and s = sin of e x 90/256 degrees (0 to 2,048).
#. (dx, dy) is (c, s) in quadrant 0, (-s, c) in 1, (-c, -s) in 2 and (s, -c) in 3. Each component is then saturated to -2,048 to +2,047, so +1.0 becomes +2,047 and -1.0 stays -2,048. Entries above 2,048 are not meaningful and are saturated in the same way.
#. The measured range is r saturated to 1,023.

Angles finer than 90/256 degrees are dropped, so 1,024 directions are distinct over a turn. A 360-beam scan at one degree therefore gets 360 distinct directions.

Trace
~~~~~

A lane keeps the position (x, y) and the distance travelled t, which starts at 0. Each step reads the clearance c of the cell (x[13:7], y[13:7]) and then:

#. If c < 4, the beam stops with reason hit and expected range t.
#. Otherwise t' = t + c, x' = x + floor(c x dx / 64) and y' = y + floor(c x dy / 64), computed without overflow.
#. If t' >= MAX_RANGE, the beam stops with reason maximum range and expected range MAX_RANGE.
#. Otherwise, if x' or y' lies outside 0 to 16,383, the beam stops with reason off map and expected range MAX_RANGE.
#. Otherwise the next step starts from (x', y', t').

Every clearance read counts as a step, the one that finds the obstacle included. A beam that starts in an obstacle stops at its first step with expected range 0. Since every step adds at least 4 to t, a trace ends within 256 steps. Maximum range is tested before off map, so a step that does both reports maximum range.

Score
~~~~~

The scorer takes the measured range m and the expected range e of each result and reads a 16-bit signed entry of the 64-entry likelihood table at index i:

- i = 63 if m >= MAX_RANGE (the sensor saw nothing within range).
- Otherwise d = m - e in quarter cells, q = floor(d / 4) clamped to -31 to 31, and i = q + 31.

The entry is sign-extended to 32 bits and added to the particle's log-weight, wrapping at 32 bits. The stop reason is reported but does not enter the score. The table is loaded by the host, typically with the logarithm of a mixture of a hit model around d = 0, a short-reading term for d < 0, a random term, and the maximum-range term in entry 63.

Units
-----

The top holds the loader, the dispatcher, the scorer and the ring node, together with the four spine SRAMs. Each partition holds the trace lanes, the bank crossbar, the four map banks and the logic at its ports. Every SRAM type, the clock gate and the synchronizers are used through wrappers of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - what it does
   * - ``load_unit``
     - top
     - Takes load words while a load is armed, counts them against ``LOAD.count``, writes the ranges, poses and direction SRAMs and the likelihood table, and sends map words to all four partitions on their map-write ports.
   * - ``beam_dispatcher``
     - top
     - Sends the maximum range to the partitions, then walks particles and beams, reads pose, range and direction, forms each job and hands it to a partition whose ``dispatch_ready`` is high, one job a cycle.
   * - ``beam_scorer``
     - top
     - Takes one result a cycle from the four result ports, indexes the likelihood table, adds the entry to the particle's log-weight in the two-port SRAM, and streams the log-weights out after the last write.
   * - ``ring_node``
     - top
     - Forwards ring frames in the ``ring_clk`` domain, and passes register accesses through a request and acknowledge handshake into the core domain.
   * - ``control_registers``
     - top
     - Holds the registers in the core domain, checks and refuses writes, and runs the sequence that starts and ends each scan.
   * - ``trace_lane`` (4)
     - partition
     - Six-stage barrel with one beam context in each stage. Each context traces one job.
   * - ``bank_crossbar``
     - partition
     - One arbiter per bank with rotating priority, the forward multiplexers to the bank pins and the return multiplexers to the lanes.
   * - ``map_bank`` (4)
     - partition
     - SRAM wrapper, read-data capture register, and one byte select per lane, placed beside the SRAM pins.
   * - ``slot_allocator``
     - partition
     - Holds accepted jobs, places each in a free context and drives ``dispatch_ready``.
   * - ``result_queue``
     - partition
     - Collects results from the lanes, which finish out of order, and drives the result port.
   * - ``map_write_path``
     - partition
     - Takes map-write words, writes map words into their bank and latches setting words.

A partition has ``LANES`` lanes, four in this design. Five remain allowed if the throughput model shows more bank conflicts than we expect (section Throughput). Each lane has six contexts, so a partition holds 24 and the engine 96.

Beam dispatcher
~~~~~~~~~~~~~~~

Jobs leave in the order that the interface note gives for a scan, particle by particle and beam by beam. The pose is read once per particle, the ranges SRAM once every two beams, and the direction table once per job, so each spine SRAM is read at most once a cycle and no load can meet a read because ``LOAD`` is refused during a scan. Before the first job the dispatcher sends the setting word with ``MAX_RANGE`` to all four partitions. It dispatches only once every partition has accepted that word and four more cycles have passed, so every job sees the new maximum range.

The direction rule of section Function is one table read, a swap and two negations, selected by the quadrant:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``angle[15:14]``
     - dx
     - dy
     - operation
   * - 0
     - c
     - s
     - none
   * - 1
     - -s
     - c
     - swap, negate dx
   * - 2
     - -c
     - -s
     - negate both
   * - 3
     - s
     - -c
     - swap, negate dy

Saturation to -2,048 to +2,047 follows the negation, so a table value of 2,048 gives +2,047 or -2,048 by its sign. The measured range is saturated to 1,023 in the same stage. The choice among partitions whose ``dispatch_ready`` is high does not change any result.

Step recurrence
~~~~~~~~~~~~~~~

A lane is a barrel of six stages, and each context comes back to stage 1 six cycles after it left. The step from one address to the next therefore has exactly six cycles, which is the limit that the requirements set.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - stage
     - name
     - work
   * - 1
     - address
     - Cell (x[13:7], y[13:7]), bank, word and byte offset from the cell, request register.
   * - 2
     - arbitrate
     - Grant per bank. The granted address, ``A_MEN`` and ``A_WEN`` go through the forward multiplexer straight to the SRAM pins and are latched by the SRAM at the end of the cycle.
   * - 3
     - read
     - SRAM access, up to 6.73 ns at slow. A row of flops along the bank's pin edge captures the word.
   * - 4
     - select
     - Byte select for each granted lane at the bank, return multiplexer to the lane, clearance register.
   * - 5
     - multiply
     - Clearance times dx and times dy.
   * - 6
     - add
     - Position and distance update and the three stop tests of section Function. The context either writes its result towards the result queue or returns to stage 1 with the next position.

A context that is denied a bank keeps its state unchanged, passes stages 3 to 6 without effect and requests again on its next turn.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank takes at most one access a cycle. Its arbiter decides as follows:

- A map write for the bank wins, and every lane request for the bank is denied.
- Otherwise the requesting lane that is first in the bank's rotating order wins. Every other lane that requests the same word in that cycle is granted with it, and lanes that request other words are denied.
- After a grant the bank's order starts at the lane after the winner.
- Each grant carries the lane's own byte offset to that lane's byte select, so merged lanes get their own cells.

Result queue
~~~~~~~~~~~~

The barrel cannot stall, so a finished context never drops its result. If the result queue cannot take the result when a context reaches stage 6 with it, the context keeps the result, stays busy and offers it again on its next turn. It is released to the allocator only once its result is in the queue. A context that waits in this way costs lane turns but loses nothing.

Scorer
~~~~~~

The scorer takes one result a cycle from the four result ports in a rotating order. It forms the table index of section Function, reads the particle's log-weight from one port of the two-port SRAM, adds the sign-extended entry and writes the sum back through the other port. Results arrive out of order, and results of one particle often follow each other closely. The SRAM gives no defined data when a read meets a write to the same word, so the base of each addition is chosen as follows:

#. The sum formed for the youngest earlier result of the same particle that is still in the scorer's pipeline.
#. Otherwise the write of the same particle that retires on the edge of this read.
#. Otherwise 0, if the particle's first-hit flag shows no earlier result in this scan.
#. Otherwise the SRAM read data.

Read data is never used when a write to the same word is in flight. The 256 first-hit flags are cleared at scan start, so the first result of each particle starts from 0 and no weight is carried over between scans. The weight stream starts once the P x B-th result has been written, and reads the SRAM in particle order.

Ring node
~~~~~~~~~

The ``ring_clk`` half of the node holds the ten-cycle delay line, the frame parser and the pending access. The core half hands each access to ``control_registers``. Only a request level and an acknowledge level cross between them, each through a ``sync_cell``. The address, write data and read data are held in registers without reset, and they stay unchanged from the request until the acknowledge, so a reset of either domain never changes a word while the other domain captures it.

The node raises its request on the edge after byte 6 of a frame has arrived, so a frame cut short never starts an access. Byte 2 of the answer leaves ten cycles after byte 2 of the frame arrived, so the acknowledge must reach the first synchronizer flop within three ring cycles (120 ns) of the request. The core needs up to three ``clk`` cycles for the request synchronizer and two for the access, about 45 ns, which leaves a margin of about 75 ns at 118 MHz. An access whose acknowledge misses the window is answered with error, and the handshake stays busy until the acknowledge arrives. A write answered in this way may still take effect. This can happen only with ``clk`` far below its functional frequency or stopped.

Memories
--------

The engine holds 20 SRAMs as placed, 16 map banks in the partitions and four in the spine. Every macro comes from the kit's SRAM library.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 8 22

   * - memory
     - macro
     - size (um)
     - count
     - placed
   * - map bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 4 per partition
     - partition, R0 and MX
   * - ranges
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - spine, rotated
   * - poses
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 1
     - spine, rotated
   * - direction table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - spine, rotated
   * - log-weights
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 1
     - spine, rotated

The likelihood table (64 entries of 16 bits) is held in flops in the scorer, not in an SRAM.

Word formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - memory
     - address
     - word
   * - map bank
     - {y[6:1], x[6:4]}
     - bits 8i+7 to 8i hold the clearance of cell x = 8k + i of row y, as in load type 0
   * - ranges
     - a
     - ``[15:0]`` range of beam 2a, ``[31:16]`` range of beam 2a + 1, as loaded (16 bits each)
   * - poses
     - particle
     - ``[13:0]`` x, ``[29:16]`` y, ``[47:32]`` heading, as loaded (bits 15:14 and 31:30 unused)
   * - direction table
     - entry e
     - ``[11:0]`` cosine, ``[27:16]`` sine, as loaded
   * - log-weights
     - particle
     - log-weight, 32-bit two's complement

Bank mapping
~~~~~~~~~~~~

A map word holds the eight cells of one row from x = 8k to 8k + 7. The bank is chosen by tile parity {y[0], x[3]}, where x and y are cell indices, so a word's neighbours in x and in y lie in other banks, and a beam that crosses a tile edge changes bank. In terms of the load word address A = {y[6:0], k[3:0]}, the bank is {A[4], A[0]} and the word in the bank is {A[10:5], A[3:1]}. Each bank holds 512 words, a quarter of the map, so the four banks of a partition hold a full replica.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - bank
     - y[0]
     - x[3]
     - holds
   * - 0
     - 0
     - 0
     - even rows, even tiles
   * - 1
     - 0
     - 1
     - even rows, odd tiles
   * - 2
     - 1
     - 0
     - odd rows, even tiles
   * - 3
     - 1
     - 1
     - odd rows, odd tiles

Tie-offs
~~~~~~~~

- Byte masks (``A_BM``, ``B_BM``) are tied high, because every write is a whole word.
- ``A_BIST_EN`` and the other BIST inputs of every port are tied low, so the BIST multiplexers always pass the functional pins.
- ``A_DLY`` (and ``B_DLY``) are tied high.
- In the two-port SRAM, port A reads and port B writes. The write data of port A is tied low and the read data of port B is left open.

Clocks and resets
-----------------

The engine has two clocks, each with its own reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - sinks
   * - ``clk``
     - 8.47 ns
     - 40 ns
     - every flop and SRAM of both levels except the ring node's ``ring_clk`` half
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - the ``ring_clk`` half of the ring node

``clk`` and ``ring_clk`` are asynchronous. ``rst_n`` resets the core domain of both levels and ``ring_rst_n`` the ring half of the ring node. Each reset is asserted asynchronously and released through a ``reset_sync`` in its own domain. The partitions get the top's synchronized core reset on their ``rst_n`` pins.

Ring handshake under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half of the ring handshake is reset asynchronously only by its own domain's reset. It takes the other domain's reset through a synchronizer and clears synchronously on it. A reset of one domain therefore never changes a flop of the other domain between two of its edges. The pending access is held in the ring half, which is reset only by ``ring_rst_n``. When the synchronized core reset reaches the ring half, the node drops its request, and the pending access is answered once, with error, in its own frame. An access whose acknowledge arrived before that is answered done. While the core is in reset, every access is answered with error without a request to the core.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - registers and loads
     - Registers return to their reset values. An armed load is disarmed and its count is lost. A pending start and a running scan end. The weight stream ends.
     - Unchanged. Loads, scans and the weight stream go on.
   * - SRAMs and table
     - Every SRAM's content is undefined, and the four loaded flags of ``STATUS`` are cleared. The likelihood table is cleared to 0.
     - Unchanged.
   * - partitions
     - Contexts, the result queue and the map write path are cleared. Jobs and results in flight are lost.
     - Unchanged.
   * - ring
     - Frames keep passing. A pending access, and every access while the core is in reset, is answered with error.
     - Frames in flight are lost and ``ring_out_frame`` stays low. An access that the core half has already taken is made in full or not at all, and gets no answer.
   * - ports
     - ``load_ready``, ``weight_valid`` and the partitions' ready and valid outputs are low until two ``clk`` cycles after release.
     - After release the node ignores ``ring_in`` until ``ring_in_frame`` has been low for one cycle.

The SRAM contents are undefined because the request registers drive the address and enable pins through logic only. An asynchronous clear can move them inside the SRAM's setup or hold window (hold reaches 1.12 ns at slow) and disturb a stored word. With the loaded flags cleared, the start rule of the interface note (section Registers) drops every start after a core reset, and sets ``ERROR.start_dropped``, until the map, ranges, poses and directions have each been loaded again.

Reset length and release
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns, which is four ``ring_clk`` periods. The slower domain sets the length. A core reset reaches the ring half through two synchronizer flops, which takes up to three ``ring_clk`` edges, and the clear takes one more. Four periods therefore make sure that the ring half has dropped its request before the core reset ends, so the core never sees a stale request after release. A ring reset reaches the core half in the same way within four ``clk`` cycles, about 35 ns. Both clocks must run while a reset is held, because each clear acts on the other domain's clock. The resets may be released in either order and at any time.

After the release of ``rst_n``, the node answers with error until it sees the release through its synchronizer, at most three ``ring_clk`` cycles later. The core's own ``reset_sync`` has released two ``clk`` cycles after ``rst_n`` rose, so the first request after that is served normally.

While ``test_mode`` is high, every ``reset_sync`` holds its internal reset inactive, so ``rst_n`` and ``ring_rst_n`` have no effect during scan test.

Modes
-----

We time two modes, ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
     - timed
   * - ``func``
     - 8.47 ns
     - 40 ns
     - 0
     - 0
     - every functional path and the IO budgets
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - the scan chains, by case analysis

Every flop is a scan flop, and the chains are joined as the interface note gives in its last section. Each chain stays within one clock domain, so the ``ring_clk`` flops form chain 5 alone. Partition chains are ports of the partition's RTL, and the top joins them in the order given there. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable (``SCE``) on ``test_mode``, so every gate is open during scan test.

The chain lengths of the first scan insertion are given in the run record of that run.

Floorplan
---------

The die holds the four partitions in two columns on either side of a vertical spine of top logic and SRAMs. External ports and the clock enter on the west edge.

Sizes
~~~~~

Each region is sized at 52 % cell utilization (cell area over the core less the macro keep-outs), with about 22 um2 a cell on average, scan flops included. Macros count with a 10 um keep-out on every side.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 20 38

   * - region
     - cells
     - cell area
     - macros with keep-out
     - outline
   * - partition
     - 17,000
     - 0.375 mm2
     - 0.680 mm2 (4 x 804.5 x 211.3 um)
     - 0.721 + 0.680 = 1.40 mm2, about 1,220 x 1,150 um
   * - spine
     - 12,000
     - 0.26 mm2
     - 0.32 mm2
     - 0.50 + 0.32 = 0.82 mm2, 350 um wide over the full height (0.84 mm2)
   * - die
     - 80,000
     -
     -
     - 2 x 1,220 + 350 + 40 = 2,830 um wide, 2 x 1,150 + 70 + 20 = 2,390 um high (1.18 : 1)

The spine's macros with keep-out are 2 x 436.6 x 138.8 um (ranges and directions), 616.5 x 138.8 um (poses) and 722.8 x 157.0 um (log-weights). The cell utilization of the spine's free area is 0.26 / (0.84 - 0.32), about 50 %.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - instance
     - orientation
     - position
   * - ``u_partition_ne``
     - R0
     - east column, north, ports on its west edge at the south end
   * - ``u_partition_nw``
     - MY
     - west column, north
   * - ``u_partition_se``
     - MX
     - east column, south
   * - ``u_partition_sw``
     - R180
     - west column, south

Every partition's 192 ports therefore face the spine and lie on its inner edge at the end nearest the die centre. The four port groups and the four partition clock pins meet in the middle of the spine, where the top logic and the clock root are placed.

The spine SRAMs are placed R90 or R270. Unrotated, the 702.83 um two-port SRAM would set a spine of about 760 um, or 1.8 mm2 over the full height for 0.6 mm2 of content, far under 52 %. The poses and direction SRAMs sit as a facing pair at the north end of the spine, and the ranges and log-weights SRAMs as a pair at the south end. The pins of each pair face a shared channel of capture flops, about 90 um wide at the north end and 75 um at the south end between the keep-outs. If pin access or DRC fails on a rotated SRAM at the first global route, we fall back to an unrotated 760 um spine and list the top region's utilization as missed, with this derivation as the cause.

Channels
~~~~~~~~

The west channel between ``u_partition_nw`` and ``u_partition_sw`` is about 70 um wide. It carries the 138 top-level ports from the west edge to the spine centre on Metal3 and Metal5. At 0.42 um pitch it offers 166 tracks on each layer, so the straight wires take about 40 % of them, and pins at minimum spacing need 29 um of the edge on each layer. A 40 um channel would offer 190 tracks in all and room for only 94 pins at two-track spacing. The west channel has standard-cell rows, which a partial blockage keeps for port buffers and repeaters alone, so it is not a plain channel. Its cells are reported apart from the spine's, and the top's own region at 52 % is the spine. Every other channel (between ``u_partition_ne`` and ``u_partition_se``, and between the partitions and the spine) is plain and at most 40 um wide.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The four banks stack along the outer edge as two facing pairs, R0 over MX, so each pair's pin edges face a band of about 120 um. The band is sized for its routing rather than its cells. The read data, write data and byte selects of two banks are about 300 horizontal wires. At 0.42 um pitch on Metal3 and Metal5 together they need about 63 um, so they take about half the band's tracks and leave the rest to the capture flops, byte selects and the bank side of the crossbar placed there. The height is 4 x 191.34 + 2 x 120 + 100 = 1,105 um, and about 1,150 um with the outer keep-outs and edge rows. Lanes fill the rows between the two pairs (about 100 um) and a strip of about 410 um along the inner edge, with the allocator, the result queue and the port registers at the ports. The width is 784.48 + 10 + 410 plus the edge rows, about 1,220 um. The floorplan check reports density for each region and not only the average.

The placed utilization of each region is given in the run record of the first placement.

Power and routing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - 
     - partition
     - top
   * - rails
     - Metal1
     - Metal1, in the spine and the west channel
   * - straps
     - Metal5 horizontal, across the SRAMs' Metal4 supply pins, and TopMetal1 vertical
     - TopMetal1 vertical outside the partitions, TopMetal2 horizontal over the whole die
   * - supply pins
     - TopMetal1
     - ends of the TopMetal2 straps on the west and east edges
   * - signals
     - Metal1 to Metal5
     - Metal1 to TopMetal1, outside the partitions only

The TopMetal2 straps drop onto the partitions' TopMetal1 pins. The rotated spine SRAMs have their Metal4 supply pins running horizontally, parallel to TopMetal2, so they are fed from the spine's TopMetal1 straps through via stacks down to Metal4.

The static IR drop limit of 3 % per rail is shared between the levels, because their drops add. The partition is held to 1.5 % from its TopMetal1 pins, and the top to 1.5 % from the feed points at the strap ends to the partition pins and the top's own cells. The top is fed only at the ends of its TopMetal2 straps on the west and east edges, not over the whole strap, so the worst point is the middle of the spine.

The strap widths and pitches are set in the power grid scripts. The drop at each level is given in the run record of the first routed run.

Clock plan
----------

The targets apply from the ``clk`` pin to every flop and SRAM clock pin of both levels. We plan with margin against each of them.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - item
     - plan
     - target
   * - insertion delay, every sink
     - 4.5 ns at most
     - 5.1 ns at most
   * - spread over all sinks, SRAM lead included
     - 0.6 ns
     - 0.8 ns
   * - top trunk, ``clk`` pin to the partition clock pins
     - about 1.3 ns
     -
   * - partition tree, clock pin to every sink
     - about 2.2 ns
     -
   * - top's own flops and SRAMs
     - delayed to about 3.5 ns
     -
   * - SRAM clock pin ahead of its capture flops
     - up to 0.3 ns
     - inside the spread
   * - SRAM clock transition
     - 0.2 ns at most
     -

The tree is built for 3.5 ns at slow (1.3 + 2.2 ns). Holding it under 4.5 ns leaves 1.0 ns for what hold repair and extraction add, and 0.6 ns under the cap. The trunk runs from the pin through the west channel to a centre point that feeds the four partition clock pins within about 200 um. Inside the partition the tree is balanced to every sink, the SRAM clock pins at the outer corners included. The spine's flops and SRAMs lie close to the root, so they are delayed in their own branches to the same total. The partition tree must therefore stay near 2.2 ns. With the trunk at 1.3 ns, a much longer partition tree would leave no room under the cap to delay the spine's sinks into line. The top's tree treats each partition clock pin as a sink whose latency is the partition's own insertion delay.

An SRAM clock pin may lead its capture flops by up to 0.3 ns, inside the 0.6 ns spread. This adds to the read stage's margin and eases SRAM input hold. The SRAM clock transition is held to 0.2 ns, because the SRAM's input hold grows with it (1.12 ns at slow for 0.35 ns, up to 1.38 ns at the table's end).

The measured insertion delay and spread of each sink group are given in the clock latency report of the first routed run.

Timing budgets
--------------

Setup is checked at slow with 0.25 ns uncertainty and 5 % OCV, and hold at slow and fast with 50 ps uncertainty.

SRAM stages
~~~~~~~~~~~

The read stage of the map banks leaves

   8.47 - 0.25 (uncertainty) - 6.73 x 1.05 (read, OCV) - 0.38 (scan flop setup) = 0.77 ns

for wire and skew. The capture flops therefore sit within about 50 um of the read-data pins, with nothing between them. The SRAM clock lead adds up to 0.3 ns. The 256-word spine SRAMs read in 5.57 ns, which leaves 1.99 ns on the same terms.

Address and data setup of the SRAMs are negative, but ``A_MEN`` and ``A_WEN`` need up to 0.97 ns. Stage 2 has 8.47 - 0.25 - 0.97 - 0.6 (worst clock spread against the SRAM) = 6.65 ns for the request register, the grant and the forward multiplexer. SRAM input hold is 1.12 ns at slow and 0.58 ns at fast for a 0.35 ns clock transition, and less at 0.2 ns. It is met by delay on the roughly 300 address and data pins of each partition.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so each side gets half the period, 4.24 ns in ``func`` and 20 ns in ``shift``, counted from the mean clock arrival at the port registers. The min side carries the mismatch between the clocks of the two levels. On paper the partition's registers (1.3 ns of trunk and 2.2 ns inside) and the top's own (3.5 ns) meet, but the plan allows a spread of 0.6 ns over all sinks of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - budget
     - value
     - reason
   * - input delay, max
     - 4.24 ns
     - half the period. The partition keeps 8.47 - 0.25 - 4.24 = 3.98 ns from the pin to its register.
   * - output delay, max
     - 4.24 ns
     - half the period. The partition keeps 3.98 ns from its clock to the pin.
   * - input delay, min
     - -0.5 ns
     - an input can launch 0.6 ns early, less the outside register's clock-to-output of about 0.1 ns at fast
   * - output delay, min
     - -0.6 ns
     - an output must stay stable 0.6 ns after the edge for a register clocked that late outside

The min budgets take no credit for the wire between the levels, so each level meets hold alone, and flat timing across both levels shows the real margin. One constraint set must hold in all four placements. The partition is one design with one pin placement, so its constraints do not depend on its orientation, and flat timing checks each placement.

External ports
~~~~~~~~~~~~~~

The load and weight budgets count from the mean arrival of ``clk`` at the port registers, which stands for the fabric's matched tree. The ring budgets count the same way against ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - ports
     - outside
     - left inside
   * - ``load_*``, ``weight_ready`` in
     - 3.8 ns
     - 8.47 - 0.25 - 3.8 = 4.42 ns for the input buffer, the west channel and setup
   * - ``weight_*``, ``load_ready`` out
     - 3.4 ns
     - 8.47 - 0.25 - 3.4 = 4.82 ns for clock-to-output, the west channel and the output buffer
   * - ``ring_*``
     - 20 ns
     - 40 - 0.25 - 20 = 19.75 ns

Counted from the ``clk`` pin instead, the outputs would keep 4.82 - 3.5 = 1.32 ns after insertion, which is about 0.12 ns short of the clock-to-output and the wire out to the west edge. The output registers of both streams sit at the spine end of the west channel.

Placed timing at slow, with scan flops, clock gates, 5 % OCV and 0.25 ns uncertainty, must be within about 5 % of the period before a netlist is accepted.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10 % of cell area at each level. We expect them on the SRAM address and data pins (about 300 per partition) and on the boundary buses (about 190 partition ports). At two delay cells of 16.3 um2 on each of about 500 pins, a partition would use about 16,000 um2, about 4 % of its cell area.

The hold buffer share of each level is given in the run record of the first routed run.

Throughput
----------

The workload scores 64 particles against 360 beams on the test map, about 12 steps a beam, within 30,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - cycles
   * - jobs, 64 x 360
     - 23,040
   * - steps, 23,040 x 12
     - about 276,000
   * - 16 lanes at one step a lane a cycle
     - 17,280
   * - with about 30 % of requests denied by bank conflicts
     - about 24,700
   * - dispatch at one job a cycle (lower bound)
     - 23,040
   * - range and pose loads (180 + 64 words) and the scan's ring accesses
     - about 400
   * - fill, drain and the weight stream (64 words)
     - about 400
   * - expected total
     - about 25,500
   * - limit
     - 30,000

Four lanes that each request one of four banks at random find, on average, 4 x (1 - 0.75^4) = 2.73 distinct banks, so about 32 % of the requests are denied when no two share a word, and merges bring this down to about 30 %. A job then holds its context for about 12 x 6 / 0.7 = 103 cycles. One job a cycle would need about 103 contexts against the 96 we have, so the lanes and not the dispatcher set the rate, at about 0.93 jobs a cycle. The scorer, at one result a cycle, is then about 93 % busy, and contexts that wait for a full result queue cost turns as well. The reference model's cycle estimate, with the planned dispatch, arbitration and queues (Reference model, section Throughput estimate), gives 27,746 cycles at ``LANES`` = 4, with 32.8 % of requests denied and the lanes stepping in 64.6 % of their turns. The workload has 280,441 steps (12.17 a beam), and the estimate counts each of the scan's two ring writes at 150 cycles. The margin is therefore about 7 % rather than the 15 % derived above. If the RTL shows more loss, we merge requests more widely or set ``LANES`` to 5, which the same estimate puts at 25,610 cycles.

The workload run of the top testbench prints ``FIGURE cycles N``, counted from the start of the scan's loads to the last weight transfer, and ``FIGURE steps N``. It must count at least 253,440 steps, 11 a beam on average, so that the test map is as hard as planned. The measured figures are given in the run record of the workload run.
