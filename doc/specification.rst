Specification
=============

Euclase-RCE scores particle poses against a laser scan for the localization of a warehouse robot. For every particle and beam it traces the beam through a 128 x 128 distance map by sphere tracing, looks up the log-likelihood of the measured range given the traced one, and adds it to the particle's log-weight. It is built in IHP SG13G2 at 118 MHz (8.47 ns) as two levels. The hardened partition ``raycast_partition`` holds five trace lanes and a full replica of the map, and is placed four times. The top ``raycast_top`` holds the loader, the beam dispatcher, the scorer, the register ring node and the spine SRAMs. Ports and registers are given in the interface note.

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

The entry is sign-extended to 32 bits and added to the particle's log-weight, wrapping at 32 bits. The stop reason is reported but does not enter the score.

A beam whose range is 0 as loaded is a dropout, which is how scanners report a beam without a return. It is traced, counted and reported as any other beam, but it adds 0 to the log-weight. A loaded range above 1,023 saturates to 1,023 and is not a dropout. Release 1.1 and earlier scored a dropout through the table like any other reading. The table is loaded by the host, typically with the logarithm of a mixture of a hit model around d = 0, a short-reading term for d < 0, a random term, and the maximum-range term in entry 63.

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
   * - ``trace_lane`` (5)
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

A partition has ``LANES`` lanes, five in this design. The plan had four, with five allowed if the throughput fell short. At four lanes the partition synthesized to 11,459 cells against the 17,000 of the plan, and the cycle estimate left only about 7 % under the limit, so we took the fifth lane for throughput (section Throughput). Each lane has six contexts, so a partition holds 30 and the engine 120.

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

Saturation to -2,048 to +2,047 follows the negation, so a table value of 2,048 gives +2,047 or -2,048 by its sign. The measured range is saturated to 1,023 in the same stage.

A formed job waits in the dispatcher's queue until a partition takes it. In every cycle in which a job waits and at least one partition has ``dispatch_ready`` high, the dispatcher hands exactly one job to one of those partitions by loading that partition's dispatch port register. It never hands over more than one job in a cycle, and never hands one to a partition whose ``dispatch_ready`` is low. The search is rotating: it starts with the partition after the one that took the last job and hands the job to the first ready partition in the order 0, 1, 2, 3. The choice among the ready partitions does not change any result, only the cycle in which each one ends, and from release 1.4 the top testbench's run ``dispatch`` holds the dispatcher to this order through the workload's cycle count.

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
     - Clearance times dx and times dy, compressed in carry-save form and summed into one 16-bit step per axis.
   * - 6
     - add
     - Position and distance update and the three stop tests of section Function. The context either writes its result towards the result queue or returns to stage 1 with the next position.

A context that is denied a bank keeps its state unchanged, passes stages 3 to 6 without effect and requests again on its next turn.

Each lane has one clock gate for its six contexts. The gate is enabled only in a cycle in which one of the contexts holds a job or a job enters the lane, so it closes at the first clock edge after the lane's last context is freed. A context is freed when its result enters the result queue, so in a partition whose every accepted job has left as a result, every lane is gated off.

A context has two parts. The position, the distance, the stop reason and the done flag (41 bits) change as the beam is traced, and they travel round the barrel. The direction, the measured range and the particle (42 bits) are fixed from the job until the result leaves, so each context keeps them in a held slot of its own, written once when its job enters stage 1. A lane has six held slots, each behind its own clock gate, which is enabled only in the cycle in which a job enters that slot. A turn counter that steps with the barrel names the slot. A context that entered at count k is in stage s when the count is (k + s) mod 6, so stage 4 reads dx and dy from slot (count - 4) mod 6 and stage 6 reads the measured range and the particle from slot (count) mod 6.

Release 1.2 carried all 83 bits through the six stages and clocked every one of them in every cycle of a busy lane. The lane registers took 21.4 mW of the partition's 33.9 mW, most of it the internal power of their clock pins (run record "Power breakdown", release 1.2). The held slots take 42 x 6 = 252 of a lane's registers off the lane clock, which is open in about 95 % of the workload's cycles, and onto gates that open about once a job.

Stage 5 also sums the carry-save products, so stage 6 adds one word to each coordinate. Release 1.2 registered the two carry-save words and their carry (33 bits an axis) and added three words in stage 6. The one-word step saves 34 registers a lane, which pays for the read multiplexers of the held slots, so the netlist stays under the outline's 52 % (51.03 % at the floorplan, against 51.99 % for release 1.2).

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank takes at most one access a cycle. Its arbiter decides as follows:

- A map write for the bank wins, and every lane request for the bank is denied.
- Otherwise the requesting lane that is first in the bank's rotating order wins. Every other lane that requests the same word in that cycle is granted with it, and lanes that request other words are denied.
- Bank b's order starts at lane (r + b) mod ``LANES``, where r moves on by one lane every six cycles, once a barrel turn. A context that keeps losing therefore reaches the head of the order within ``LANES`` turns. An order that started after the last winner would not ensure this, because a context asks only once every six cycles.
- Each grant carries the lane's own byte offset to that lane's byte select, so merged lanes get their own cells.

Result queue
~~~~~~~~~~~~

The barrel cannot stall, so a finished context never drops its result. If the result queue cannot take the result when a context reaches stage 6 with it, the context keeps the result, stays busy and offers it again on its next turn. It is released to the allocator only once its result is in the queue. A context that waits in this way costs lane turns but loses nothing. A waiting context gets no place in line, so it can wait as long as other results keep coming.

Scorer
~~~~~~

The scorer takes one result a cycle from the four result ports in a rotating order. It forms the table index of section Function, reads the particle's log-weight from one port of the two-port SRAM, adds the sign-extended entry and writes the sum back through the other port. Results arrive out of order, and results of one particle often follow each other closely. The SRAM gives no defined data when a read meets a write to the same word, so the base of each addition is chosen as follows:

#. The sum formed for the youngest earlier result of the same particle that is still in the scorer's pipeline.
#. Otherwise the write of the same particle that retires on the edge of this read.
#. Otherwise 0, if the particle's first-hit flag shows no earlier result in this scan.
#. Otherwise the SRAM read data.

Read data is never used when a write to the same word is in flight. The 256 first-hit flags are cleared at scan start, so the first result of each particle starts from 0 and no weight is carried over between scans. The flags sit in 16 groups of 16 by the particle's upper four bits, each behind a clock gate that opens for a scan start or a result of one of its particles. Release 1.2 clocked all 256 in every cycle, 1.23 mW at the workload with almost no change of state (run record "Power breakdown", release 1.2, row T70). A scan of 64 particles now clocks four of the groups. The weight stream starts once the P x B-th result has been written, and reads the SRAM in particle order.

Ring node
~~~~~~~~~

The ``ring_clk`` half of the node holds the ten-cycle delay line, the frame parser and the pending access. The core half hands each access to ``control_registers``. Only a request level and an acknowledge level cross between them, each through a ``sync_cell``. The address, write data and read data are held in registers without reset, and they stay unchanged from the request until the acknowledge, so a reset of either domain never changes a word while the other domain captures it.

The node raises its request on the edge after byte 6 of a frame has arrived, so a frame cut short never starts an access. The answer is decided in the cycle in which byte 2 reaches the last stage of the delay line, and the acknowledge comes to that decision through the two flops of its synchronizer, so it must reach the first synchronizer flop within two ring cycles (80 ns) of the request. The core raises the acknowledge on the third ``clk`` edge after the request, within 25.4 ns at 118 MHz, which leaves a margin of about 55 ns. With ``clk`` at a period of 26 ns every access is answered in time, and from 27 ns some are not. An access whose acknowledge misses the window is answered with error, and the handshake stays busy until the acknowledge arrives. A write answered in this way may still take effect. This can happen only with ``clk`` far below its functional frequency or stopped.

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
     - Every SRAM's content is undefined, and the four loaded flags and ``dropout_seen`` of ``STATUS`` are cleared. The likelihood table is cleared to 0.
     - Unchanged.
   * - partitions
     - Contexts, the result queue and the map write path are cleared. Jobs and results in flight are lost.
     - Unchanged.
   * - ring
     - Frames keep passing. A pending access, and every access while the core is in reset, is answered with error.
     - Frames in flight are lost and ``ring_out_frame`` stays low. An access that the core half has already taken is made in full or not at all, and gets no answer.
   * - ports
     - ``load_ready``, ``weight_valid`` and the partitions' ready and valid outputs are low until two ``clk`` cycles after release.
     - After release the node ignores ``ring_in`` until ``ring_in_frame`` has been low for one cycle. A frame that begins within three ``ring_clk`` cycles after ``ring_rst_n`` rises is lost whole, as is one cut by the reset.

The SRAM contents are undefined because the request registers drive the address and enable pins through logic only. An asynchronous clear can move them inside the SRAM's setup or hold window (hold reaches 1.12 ns at slow) and disturb a stored word. With the loaded flags cleared, the start rule of the interface note (section Registers) drops every start after a core reset, and sets ``ERROR.start_dropped``, until the map, ranges, poses and directions have each been loaded again.

Reset length and release
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns, which is four ``ring_clk`` periods. The slower domain sets the length. A core reset reaches the ring half through two synchronizer flops, which takes up to three ``ring_clk`` edges, and the clear takes one more. Four periods therefore make sure that the ring half has dropped its request before the core reset ends, so the core never sees a stale request after release. A ring reset reaches the core half in the same way within four ``clk`` cycles, about 35 ns. Both clocks must run while a reset is held, because each clear acts on the other domain's clock. Either clock may stop while no reset is held, and the other domain goes on. The resets may be released in either order and at any time.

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

The chains' lengths, as the scan check traces them on the final netlists of the current layouts, are in the integration notes (section Scan), with the order of each top chain.

The scan shift simulation (``make partition-scan-sim`` and ``make top-scan-sim``, steps of ``make signoff``) shifts a pattern through both chains of the partition alone and through all six chains of the top, on the final netlists. Both passed in the run of ``make signoff`` on the current layouts (run record "Layouts after release 1.5, signed off again").

Floorplan
---------

The die holds the four partitions in two columns on either side of a vertical spine of top logic and SRAMs. External ports and the clock enter on the west edge.

Sizes
~~~~~

Each region is sized for 52 % cell utilization (cell area over the rows left beside the macro keep-outs). Macros count with a 10 um keep-out on every side. The plan sized the regions from cell counts (17,000 in a partition and 12,000 in the spine, at about 22 um2 a cell). The outlines were sized from the synthesized netlists at ``LANES`` = 5, and they are fixed since the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 20 30

   * - region
     - cells
     - cell area
     - macros with keep-out
     - outline
   * - partition
     - 14,168 synthesized
     - 0.399 mm2 routed
     - 0.680 mm2 (4 x 804.5 x 211.3 um)
     - 1,271.52 x 1,149.12 um
   * - spine
     - 12,341 routed, the west channel's included
     - about 0.30 mm2
     - 0.32 mm2
     - 380.64 um wide, rows over 2,368.32 um
   * - die
     -
     -
     -
     - 2,964.00 x 2,388.48 um (1.24 : 1)

The partition's height is 304 rows (1,149.12 um), for two facing bank pairs with their 120 um bands and the lane rows between them (section Inside the partition). Its width was derived from the netlist. We took the netlist's cell area with every flop at its scan flop's area, added 7 % for the port and repair buffers of placement, as the first placement showed, and divided by 0.52. At ``LANES`` = 5 that gave 349,247 um2 from the netlist and 718,642 um2 of rows. The bank column (784.48 um, its keep-out and one site) keeps 234,386 um2 of rows in the bands and lane rows, so the inner strip takes the rest over the 1,134 um core and is 427 um wide. With 20 sites at the west edge and the east margin of 39.84 um the die is 9.60 + 427.12 + 794.96 + 39.84 = 1,271.52 um wide. At ``LANES`` = 4 the same rule gave 1,161.12 um.

The floorplan scripts now hold these outlines as fixed values, with the core and margins as built, and the macro and partition positions that follow from them. A netlist change (an ECO or a synthesis setting) therefore moves no instance, channel or pin of the top. The partition's floorplan stage still computes the rows that the netlist would fill at placement by the rule above, prints the figures and stops above 52 %. The frozen netlist of release 1.2 filled 51.99 % of the 718,740 um2 of rows, and release 1.3's fills 51.03 % (section Step recurrence). The top's floorplan stage stops when the partition's view is not 1,271.52 x 1,149.12 um.

The spine's macros with keep-out are 2 x 436.6 x 138.8 um (ranges and directions), 616.5 x 138.8 um (poses) and 722.8 x 157.0 um (log-weights), 0.32 mm2 in all. The top's placed cells take about 0.30 mm2, which at 52 % need 0.58 mm2 of rows. The spine's rows run over the full height less 10.08 um at each end (2,368.32 um), so the spine needs (0.58 + 0.32) mm2 / 2,368 um, about 380 um, and is set at 793 sites (380.64 um). The plan's 350 um spine was sized for 0.26 mm2 of cells and would leave only about 0.51 mm2 of rows. At placement the spine's rows were 51.7 % full (run record "Top: first routed runs").

The die follows from the partition and the spine:

- width 2 x 1,271.52 + 380.64 + 2 x 20.16 = 2,964.00 um, with 20.16 um margins on the west and east edges
- height 2 x 1,149.12 + 70.08 + 2 x 10.08 = 2,388.48 um, with the 70.08 um west channel between the western pair and 10.08 um margins at the north and south edges

The eastern pair sits 30.24 um apart about the die's centre line, so 30 um remain beyond it at the north and south edges. Every one of these margins and gaps is a plain channel.

The RTL is frozen at this outline. The frozen die is 2,964.00 x 2,388.48 um (7,079,455 um2) and the frozen partition 1,271.52 x 1,149.12 um (1,461,129 um2). Their areas are the bounds of the die area goals of the two levels' limits. With the outlines written as fixed values, both levels were rebuilt from the frozen netlists, and the final DEFs of both levels were byte for byte equal to the signed-off ones of commit 86cfe29, so the outline, the macro positions and the pins did not move (run record "Fixed outlines").

Cell counts
~~~~~~~~~~~

The planned size was about 80,000 standard cells and 20 SRAMs, as placed. The counts below leave out fillers and tap cells (IHP's rows need none) and list antenna diodes apart. The full table is the generated run record "Cell counts" (``make cell-counts``, from the layouts signed off at commit 86cfe29, which the fixed outlines rebuild unchanged).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - after placement
     - final layout
     - antenna diodes
   * - partition
     - 14,168
     - 17,401
     - 19,602
     - 0
   * - top's own
     - 8,664
     - 11,769
     - 12,341
     - 867
   * - total, four partitions and the top
     - 65,336
     - 81,373
     - 90,749
     - 867

After placement the design has 81,373 cells (1.7 % over the plan). The final layout has 90,749 (13.4 % over), because the clock trees, the hold repair and the routing stage's repair add cells after placement. A partition gains 1,159 hold buffers, about 840 clock buffers and 290 repair buffers, and the top 104 hold buffers, about 470 clock buffers and 410 repair buffers, while repair removes or merges some of the placed buffers. We therefore correct the planned size to about 81,000 standard cells after placement and about 91,000 in the final layout, with 20 SRAMs. Nothing was added or cut to meet either figure.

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

The spine SRAMs are placed R90 or R270. Unrotated, the 702.83 um two-port SRAM would set a spine of about 760 um, or 1.8 mm2 over the full height for 0.6 mm2 of content, far under 52 %. The poses and direction SRAMs sit as a facing pair at the north end of the spine, and the ranges and log-weights SRAMs as a pair at the south end. The pins of each pair face a shared channel of capture flops. Each memory sits 10 um inside the spine's edge, so the channel between the keep-outs is 380.64 - 2 x (10 + 118.78 + 10) = 103.1 um wide at the north end and 380.64 - 4 x 10 - 118.78 - 136.97 = 84.9 um at the south end. The rotated SRAMs routed without violations in the top's runs (run record "Top: first routed runs"), so the fallback to an unrotated 760 um spine was not needed.

Channels
~~~~~~~~

The west channel between ``u_partition_nw`` and ``u_partition_sw`` is about 70 um wide. It carries the 138 top-level ports from the west edge to the spine centre on Metal3 and Metal5. Metal3 keeps the partition's pin pitch of 0.48 um and Metal5 has 0.42 um, so the channel offers about 145 and 167 tracks. In the routed top 92 nets cross the middle of the channel on Metal3 and 81 on Metal5, and no gcell edge there is over its capacity (run record "Top: first routed runs", section "Global route"). A 40 um channel would offer 190 tracks in all and room for only 94 pins at two-track spacing. The west channel has standard-cell rows, which a partial blockage keeps for port buffers and repeaters alone, so it is not a plain channel. Its cells are reported apart from the spine's, and the top's own region at 52 % is the spine. Every other channel (between ``u_partition_ne`` and ``u_partition_se``, and between the partitions and the spine) is plain and at most 40 um wide.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The four banks stack along the east edge as two facing pairs, R0 over MX, so each pair's pin edges face a band of 120 um. The band is sized for its routing rather than its cells. The read data, write data and byte selects of two banks are about 300 horizontal wires. At 0.48 um pitch on Metal3 and 0.42 um on Metal5 they need about 67 um, so they take about half the band's tracks and leave the rest to the capture flops, byte selects and the bank side of the crossbar placed there. The pairs sit flush with the core's north and south edges, and 4 x 191.34 + 2 x 120 leave about 130 um of the 1,134 um core to the lane rows between the pairs.

The lanes fill the lane rows and the inner strip west of the banks, 427 um wide at ``LANES`` = 5, with the allocator, the result queue and the port registers at the ports. For a while a placement blockage kept the lane rows for wires alone, after lane logic placed there had overflowed global routing by 7,117 tracks with a 10 um east margin and capture regions of 40 um (run record "Partition: first routed runs", section "Global route"). With the margin and the regions below, the lanes in the lane rows route with no gcell edge over its capacity and no violation, and the blockage is gone (run record "Partition: lanes in the lane rows").

East of the banks the core stops 39.84 um (83 sites) short of the die edge. This margin is a plain channel for the wires between the two bands, which cannot cross the banks on Metal2 and Metal4. At 10 um these wires went round the banks through too few tracks, and at 28.8 um 340 tracks were still short (same section).

The flops that capture each bank's read data are held in a region of six rows (22.68 um) just outside the bank's keep-out along its pin edge, and the regions are closed to other cells. Regions of 40 um left the bands a quarter full and the strip at 69.2 %, and regions of 15.12 um spread the capture flops up to 204 um from their pins. At 22.68 um the farthest capture flop is 30.3 um from its read-data pin, inside the plan's 50 um (section Timing budgets; run record "Partition: lanes in the lane rows"). With the lane rows closed to cells it was 67 um.

The floorplan check reports density for each region and holds each to 65 %. Placed at ``LANES`` = 5, the strip is at 57.9 %, the lane rows at 46.9 %, the bands at 33.6 % and 35.4 % and the partition at 51.7 %. After routing, the clock tree and the hold repair take the strip to 61.9 %, the lane rows to 47.8 % and the partition to 55.3 % (run record "Partition: lanes in the lane rows"; ``make region-utilization``).

Spare cells
~~~~~~~~~~~

From release 1.4 both levels carry spare cells, so that a later change can be made in the metal layers alone. The spares are created after global placement, on a regular pattern over every standard-cell region, and fixed before detailed placement moves the logic around them. The groups are named ``spare_NN`` and their cells ``spare_NN_KIND`` (for example ``spare_07_nand2_1``).

The mix of a group follows from three changes that such a layout should take.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - change
     - cells it needs
     - taken from the spares
   * - release 1.2's dropout patch
     - 16 NOR2B, 2 NOR4, 1 NOR2, 1 AND3, 2 BUF_2, a scan flop with reset and a tie cell
     - each NOR2B as a NOR2 with an inverter, or a MUX2 with one input tied; each NOR4 as two NOR2 and a NAND2; the AND3 as a NAND2 and a NOR2; three to four neighbouring groups
   * - a sticky status flag with its read path
     - a scan flop with reset, two NOR2 for set and clear, and an AOI21 or a NAND2 with an inverter into the read multiplexer
     - one group
   * - hold repair on a new scan segment
     - one or two delay cells or buffers
     - the group's DLYGATE4SD3 and BUF_2

A group therefore holds two INV_1, two NAND2_1, two NOR2_1, an A21OI_1, an O21AI_1, a MUX2_1, an XNOR2_1, a BUF_2, a DLYGATE4SD3_1 and one SDFRBPQ_1, the design's own scan flop with reset. Every input is tied through the kit's tie cells: four TIELO for the 26 inputs held low (D, SCD and SCE of the flop included), since the library's fanout limit of 8 binds the tie nets too, and a TIEHI for the flop's reset. Outputs are left open. The gates and ties are dont_touch. The flop is not, because the tree builder refuses a dont_touch register, and nothing else has a reason to touch it. A group is 18 cells, with its gates and ties in one row and its flop in the row above.

Each region gets an even grid of group centres, with as few columns and rows as keep neighbouring centres at most 215 um apart. A group goes to the free span nearest its centre. In the partition the regions are the logic strip (2 x 6 groups), the two bands and the lane rows (4 groups each). At the top they are the spine (2 x 12) and the west channel (6). The memories in the spine move the groups of the ends up to 115 um off their centres.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - level
     - groups
     - spare cells
     - largest distance from a cell to a group, and to a spare flop
   * - partition
     - 24
     - 432, 2.2 % of its standard cells and 1.33 % of their area
     - 142.5 um, 151.1 um
   * - top
     - 30
     - 540, 4.1 % of its standard cells and 2.06 % of their area
     - 135.0 um, 142.0 um

The distances are straight lines from each standard cell's centre to the centre of the nearest group's gates and to the nearest spare flop, over the final layouts (``make spare-maps``, which also writes each level's map of spare cells and fails over 150 um and 250 um). The partition keeps close to 2 % of its cells. The top is over it: its spine runs 2.37 mm and its channel 1.27 mm, and a 150 um reach along them needs 30 groups for its 12,500 cells.

Each spare flop hangs on the clock tree as a sink, so that a change only wires its data, reset and output. At the workload the 24 spare flops of a partition take 0.12 mW and the top's 30 take 0.15 mW, together 0.64 mW of the design's 103.88 mW (power breakdown, group spare cells). A trial with the clock pins tied low gave a partition tree with 0.44 ns of spread instead of 0.27 ns, so the flops stay on the tree. They stay off the scan chains until a change uses them. The scan check holds a flop named as a spare, with its outputs open and its D, SCD and SCE tied low, apart from loose flops, and fails a spare flop whose scan enable is wired.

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
     - TopMetal1 vertical, every 50.4 um, with the rails joined to them where they cross. Metal5 horizontal only over the banks, every 20 um, across their Metal4 supply pins
     - TopMetal1 vertical outside the partitions, TopMetal2 horizontal over the whole die
   * - supply pins
     - TopMetal1
     - ends of the TopMetal2 straps on the west and east edges
   * - signals
     - Metal2 to Metal5
     - Metal2 to TopMetal1, outside the partitions only

Metal1 holds the cells' pins and rails, so signals route from Metal2 up. The plan had Metal5 straps along the rails of their own net over the whole width. The connection put a via stack under every strap, and these walls closed Metal2 and Metal4 every 60 um, which overflowed global routing on about 12,600 gcell edges (run record "Partition: first routed runs", section "Global route"). The rails now join the grid only under the TopMetal1 straps.

The TopMetal2 straps drop onto the partitions' TopMetal1 pins. The rotated spine SRAMs have their Metal4 supply pins running horizontally, parallel to TopMetal2, so they are fed from the spine's TopMetal1 straps through via stacks down to Metal4.

The static IR drop limit of 3 % per rail is shared between the levels, because their drops add. The partition is held to 1.5 % from its TopMetal1 pins, and the top to 1.5 % from the feed points at the strap ends to the partition pins and the top's own cells. The top is fed only at the ends of its TopMetal2 straps on the west and east edges, not over the whole strap, so the worst point is the middle of the spine.

The strap widths and pitches are set in the power grid scripts. Sign-off measured a drop of 0.05 % in the partition, fed at its TopMetal1 pins, and 0.14 % at the top, fed at the ends of its TopMetal2 straps (whole sign-off of both levels with the lanes in the lane rows, check ir), 0.19 % added together.

Current density
~~~~~~~~~~~~~~~

Sign-off does not judge current density, so the project's own check (``make current-density``) holds the grid to the DC limits of the technology LEF. It reads the current that sign-off's drop analysis found in every segment and via of VDD and VSS at each level, with the analysis's own feeds: the partition's TopMetal1 pins, and the ends of the top's TopMetal2 straps. A segment's width is taken from the special nets of the final DEF, or from the supply pin of the cell or block that it lies in. A via's current is shared evenly by the cuts of its array, counted from the DEF's via definitions. The segments at the top's feed points and the vias onto the partitions' pins are also reported as groups of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - limit
     - per
   * - Metal1
     - 1 mA
     - um of width
   * - Metal2 to Metal5
     - 2 mA
     - um of width
   * - TopMetal1
     - 15 mA
     - um of width
   * - TopMetal2
     - 16 mA
     - um of width
   * - Via1 to Via4
     - 0.4 mA
     - cut
   * - TopVia1
     - 1.4 mA
     - cut
   * - TopVia2
     - 10 mA
     - cut

The currents are held to these limits twice: as the workload drew them, and scaled to a worst-case activity. For the worst case, every net but the clocks toggles in half the cycles and every clock runs, gated ones included. This is what random data would do with every clock gate open, and the function cannot keep it up, because idle lanes are gated and no data pattern is random at every register. The power at that rate, from the final netlist with sign-off's typical extraction in ``func``, is 84.2 mW for the partition, 2.48 times the workload's 33.9 mW, and 59.8 mW for the top's own cells and memories, 3.02 times their 19.8 mW. The top's currents are scaled by the larger of the two ratios, because the analysis gives one current for a segment and not the share of each block in it. Scaling keeps the workload's distribution of current, which is a fair model for straps and feeds that many cells share, and a rough one for a single rail.

Every check passes at both activities. In release 1.2, at the worst case, the highest share of a limit is 28.9 % in the partition's Metal1, in the supply pins of cells that join the rails, then 26.3 % in the top's Metal1, 16.6 % in the partition pins' TopMetal1 at the top, 8.8 % in the TopVia2 arrays onto the partition pins, 7.8 % in TopMetal2 and 4.7 % in the Via1 to Via4 stacks (whole sign-off of both levels in the release's ``make signoff``, run record "Current density of the power grid"). The drop analysis of the top models no grid inside a partition, so the partition's own straps count at its own level, where its TopMetal1 pins are the feed and carry no current, and the same pins count at the top. Signal and clock nets are not held to a current limit.

The limits are the kit's electromigration ratings, which the technology LEF repeats as its DCCURRENTDENSITY values. The SG13G2 Process Specification (section 2.15, Maximum Current Densities) rates the metals in mA per um of width and the vias in mA per via, and the SG13G2 Layout Rules allow one cut size on each cut layer (0.19 um on Via1 to Via4, 0.42 um on TopVia1, 0.90 um on TopVia2, rules V1.a, Vn.a, TV1.a and TV2.a). A rating per via is then a rating per cut, and the check reads the cut layers that way. The LEF/DEF Language Reference (section Layer (Cut), keyword DCCURRENTDENSITY) defines a cut layer's value per square micron of cut area, so the kit's LEF carries its per-via ratings in a field of another unit. Read per area, Via1 to Via4 would allow 0.0144 mA a cut, and the worst stacks would reach about 130 % of that at the worst case in the top and 111 % in the partition, and 44 % at the workload (the record's figures per cut over 0.0144 mA). TopVia1 and TopVia2 would stay under 20 %.

The document gives two more conditions that the check does not follow. Metal1 lines of 0.36 um or narrower are rated at a fixed 0.36 mA, and Metal2 to Metal5 lines up to 0.3 um at 0.6 mA, which is more than width times the density. The check applies the density at every width, so it is the stricter for the cells' 0.26 um supply pins. The ratings hold for 11 years at 105 °C (attachment A, item A.v), and no rating is given at the slow corner's 125 °C, so the check applies them as they stand.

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

Release 1.2's routed layouts stayed inside the plan's limits with a shorter trunk than planned. At slow the trunk reached the four partition clock pins at 0.45 ns rather than 1.3 ns, the partition's tree added 2.22 to 2.46 ns, and the tree builder delayed the top's own sinks to match. Timed flat, every ``clk`` sink of both levels lay between 2.763 and 3.029 ns, a spread of 0.266 ns, and at fast between 1.160 and 1.275 ns (``make clock-latency`` of release 1.2). The spine memories' clock pins led their capture flops by -0.003 to 0.071 ns, with a clock transition of at most 0.099 ns. In the partition the bank clock transition was at most 0.080 ns. The south pair's clock pins led their capture flops by 0.10 and 0.11 ns, the north pair's by 0.025 and -0.004 ns, so the north pair gained little read margin from the lead (clock reports of the final stages, ``make top-final`` and ``make partition-final``).

Clock trees of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's partition tree was the tree builder's stock run with a buffer every 151.2 um. It had 1,097 cells and 20 to 24 of them from the clock pin to every sink group, and its cells, wires and the clock tree's input pins took 4.76 mW of the partition's 33.9 mW (run record "Power breakdown of release 1.2", rows P8 to P11, P25 and P26 to P28). The flops' own clock pins took 13.66 mW more (row P12). Release 1.3 designs the tree for power, and the choices were judged at the clock tree stage on one placement, with the tree's power at slow and every clock at full rate:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - partition tree, same placement
     - cells
     - cells from pin to sink
     - insertion, ns
     - tree power, mW
   * - stock, a buffer every 151.2 um
     - 1,077
     - 20 to 25
     - 2.05 to 2.22
     - 6.80
   * - no buffer distance, stock cells
     - 781
     - 8 to 11
     - 1.18 to 1.36
     - 6.38
   * - inverters from 2 and buffers from 4 up, clusters within 80 um
     - 1,107
     - 6 to 9
     - 1.17 to 1.41
     - 7.22
   * - inverters from 2 up, clusters within 150 um
     - 922
     - 9 to 12
     - 0.95 to 1.13
     - 6.34
   * - the same with a slew aim of 140 ps (chosen)
     - 847
     - 9 to 14
     - 1.15 to 1.24
     - 5.81

The chosen tree uses inverters alone, since a buffer burns about twice an inverter's internal power for the same drive. Clusters hold at most 8 sinks within 150 um. The slew aim of 140 ps at slow (about 100 ps at typical, where sign-off's limit is 150 ps) lets weaker inverters drive them. Without a distance between buffers the trunk from the pin in the south-west corner to the banks needs no repeaters of its own. Each clock gate is moved to the centre of the registers that it feeds before the tree is built, so that its subtree starts among them and the enable, which has most of a cycle, takes the long wire. The placer had left the lane gates up to 340 um from their registers. The nets that reach no clock pin form the trunk, which is routed on Metal4 and Metal5 at twice the width and spacing of those layers.

The library's fanout limit of 8 still binds the clock nets. Sign-off's electrical check holds clock nets to it, so the clock nets are not exempt from the data nets' limit, and clusters stay at 8 sinks.

The top's tree is built the same way, with inverters alone and its gates at their sinks. Each partition clock pin is still a sink whose latency is the partition's insertion delay from its timing view. The partition's tree now adds about 1.2 ns instead of 2.3 ns, so the top's own flops and SRAMs are delayed to about 1.8 to 2.1 ns instead of 2.9 ns.

In release 1.3's layout the partition's tree has 844 inverters and 9 to 11 cells from the pin to a sink at the clock tree stage. In the routed partition the registers are clocked between 1.204 and 1.378 ns at slow and 0.520 and 0.593 ns at fast, and the banks' clock pins between 1.209 and 1.246 ns at slow, with a transition of at most 0.077 ns and a lead of 0.070 to 0.115 ns over their capture flops (clock report of ``make partition-final``). At the top the partitions' clock pins are reached at 0.468 ns and the top's own registers at 1.715 to 2.011 ns at slow, against 1.697 to 1.900 ns for the partitions' registers as their views give them. The top's tree balances its sinks to the latest partition register of the view rather than the mean, so the top's port registers are clocked about 0.15 ns after the partition's (clock report of ``make top-final``). The top's SRAM clock pins are reached at 1.715 to 1.857 ns with a transition of at most 0.085 ns at slow, inside the 0.2 ns limit, in the same report.

Extraction and the partition's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's wire settings give each cut on Via1 to Via4 2 ohm, where the technology LEF gives 20 (TopVia1 0.4 against 4, TopVia2 0.22 against 2.2), and the database keeps their figure. Sign-off sets every cut layer to the LEF's figure before it extracts. Up to release 1.5 the flow's extraction of routed wires did not, so it read about a sixth of sign-off's resistance on a typical net, and the route stage repaired hold on a partition tree that sign-off reads up to 0.1 ns later in the channels between the banks. Every extraction of routed wires at both levels now takes the LEF's cut resistances first: the route stage's hold repair, the final reports and the patch stage.

East of the logic strip the partition's clock sinks lie in three channels between the banks, and the router cannot take a wire across a bank. The tree builder estimates a trunk net that joins two channels as a straight line, and the router takes it round the banks' east ends at two to three times that length, so the branches behind such nets came up to 0.24 ns later than the tree's estimate (release 1.4, 14 such nets). The partition's tree is therefore routed globally once it stands, with the vias at the LEF's resistance, and evened out on that estimate, judged by skew with the same 0.15 ns aim, before the timing and hold repairs. The global route read a spread of 0.42 ns at slow on the tree that the builder had balanced to 0.17 ns, and the evened tree reads 0.32 ns there. The top's tree is built as before (run record "The partition's clock tree after routing").

The router reads a net's antenna ratio up to 14 % under sign-off's, and the hold repair's rounds reroute nets after the route stage's first antenna repair, which keeps a margin of 10 %. The partition's route stage therefore repairs antennas again after its hold repair, within 15 % of the limit.

Power
-----

Sign-off measures power at the typical corner from the workload run of each level's testbench. Release 1.2 took 33.9 mW in the partition and 155.4 mW at the top, which is four partitions at 33.9 mW and 19.8 mW of the top's own cells. Release 1.3's target is at least 10 % less at both levels. Each level's sign-off configuration holds it as a goal on ``power_mw``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - release 1.2
     - release 1.3 target
     - release 1.3
   * - partition
     - 33.9 mW
     - 30.5 mW at most
     - 21.00 mW (-38.1 %)
   * - top
     - 155.4 mW
     - 139.8 mW at most
     - 102.40 mW (-34.1 %)

``make power-breakdown`` splits sign-off's power of each level by group, from the same activity, parasitics and instance table as sign-off's power check. Every later change cites the row of its release 1.2 record (run record "Power breakdown of release 1.2") that it acts on.

- The clock network took 18.58 mW of the partition's 33.9 mW (row P1), and 13.66 mW of that was the flops' clock pins (row P12). The 2,990 lane registers behind the five lane gates, open in 94.5 % of cycles, took 21.40 mW, and 7.19 mW of their clock-pin power went to pulses that change no Q (row P33). The largest register groups were the 83-bit context of each of the six barrel stages (rows P52 to P72). Half of each context (the direction, the measured range and the particle) never changes while a beam is traced, so it now stays in a held slot of its context behind its own clock gate (section Step recurrence). This is the largest lever.
- The tree's own cells, wires and input pins took 4.76 mW (rows P8 to P11), with 20 to 24 cells from the pin to every sink (rows P26 to P28). The designed tree above replaced it.
- At the top, 482 flops that hold their value under an enable had no clock gate and took 2.25 mW (row T81), 1.23 mW of it in the 256 first-hit flags of the scorer, which almost never change (row T70). These are now clocked in 16 gated groups (section Scorer). The other 226 such flops take about 1.0 mW together, none more than 0.16 mW a register (rows T71 to T80), and stay as they are.
- Hold cells took 0.09 mW in the partition (row P2) and 0.02 mW at the top, so hold repair was not changed for power. Its budgets and margins were derived again for their own sake (section Hold buffers).
- The SRAMs were not changed. A map bank is accessed about 0.09 times a cycle (rows P73 to P76), only for a granted request. At the top the directions, ranges and log-weight SRAMs are accessed about 0.82 times a cycle (rows T103 to T107), once for each beam issued or result scored, and every access's data is used. The ranges SRAM reads the word of an even and odd beam pair once for each of the two beams, and holding the word for the odd beam would save about half of its 2.5 mW. It would need a holding register and a change to the dispatcher's second stage, and was left out because the top's target is met without it.

The partition's power fell from 33.9 to 21.00 mW at the workload and the top's from 155.4 to 102.40 mW, of which 18.42 mW is the top's own (whole sign-off of each level, run record "Release 1.3"). The split of release 1.3 by the same groups is in the run record "Power breakdown of release 1.3".

Timing budgets
--------------

Setup is checked at slow with 0.25 ns uncertainty and 5 % OCV, and hold at slow and fast with 50 ps uncertainty.

SRAM stages
~~~~~~~~~~~

The read stage of the map banks leaves

   8.47 - 0.25 (uncertainty) - 6.73 x 1.05 (read, OCV) - 0.38 (scan flop setup) = 0.77 ns

for wire and skew. The plan therefore put the capture flops within about 50 um of the read-data pins, with nothing between them. They are held in regions of 22.68 um beside each bank's pin edge (section Inside the partition), where the farthest is 30.3 um from its pin, and the routed read stage keeps +1.063 ns of slack at slow in the flow's final report (run record "Partition: lanes in the lane rows"). The SRAM clock lead adds up to 0.3 ns. The 256-word spine SRAMs read in 5.57 ns, which leaves 1.99 ns on the same terms.

Address and data setup of the SRAMs are negative, but ``A_MEN`` and ``A_WEN`` need up to 0.97 ns. Stage 2 has 8.47 - 0.25 - 0.97 - 0.6 (worst clock spread against the SRAM) = 6.65 ns for the request register, the grant and the forward multiplexer. SRAM input hold is 1.12 ns at slow and 0.58 ns at fast for a 0.35 ns clock transition, and less at 0.2 ns. It is met by delay on the roughly 300 address and data pins of each partition. Extraction moved the banks' clock pins about 0.1 ns later than placement had estimated, so hold is repaired again after detailed routing on extracted wires (run record "Partition: first routed runs", section "Hold after routing"). The partition with the lanes in the lane rows keeps +0.069 ns of hold slack at sign-off (run record "Partition: lanes in the lane rows").

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so each side gets half the period, 4.24 ns in ``func`` and 20 ns in ``shift``, counted from the mean clock arrival at the port registers. The min side carries the mismatch between the clocks of the two levels.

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
     - -0.1 ns
     - derived from flat timing, 0.1 ns under the least group figure (below)
   * - output delay, min
     - -0.15 ns, result outputs -0.55 ns (-0.4 ns until release 1.3)
     - derived from flat timing, 0.1 ns under the least group figure (below)

Releases up to 1.2 had min budgets of -0.5 and -0.6 ns from the plan's spread of 0.6 ns over all sinks. The top side measured 0.54 to 0.65 ns above them, and they put most of the partition's 1,012 hold cells on its port paths (run record "Partition hold budgets and repair margins"). Release 1.3 derives them from the clock arrivals measured flat across both levels (``make hold-budgets``). An input's figure is its earliest arrival at the first cells inside, and an output's is the hold that the outside register needs after the pin, both counted from the partition's mean clock arrival at its port registers. The partition's own check sees neither the late derate of the top's trunk nor the reconvergence credit at an output, so 5 % of the mean arrival is kept back for OCV, and 0.1 ns of margin besides. The least figure over the four placements, both modes and both corners sets each group's derived budget, rounded down to 0.05 ns. The constraints use 0.1 ns less than the least derived budget of each kind, so that a new layout's trees do not undo them. The result outputs need the most, because the scorer's result buffers at the top are clocked about 0.3 ns after the partition's port registers in release 1.3, and up to 0.4 ns after them in release 1.4. Release 1.4's new trees moved the least derived result-output figure from -0.30 to -0.45 ns, so the constraint went from -0.4 to -0.55 ns (run record "Release 1.4"). The same check times the partition alone with the derived budgets, requires every port's flat hold slack to stay at least 0.1 ns above the partition's own, and holds each group's constrained min delay to at most its derived budget. Its figures for the release are in the run record "Targets" and the README.

Each level still meets hold alone, and flat timing across both levels shows the real margin. One constraint set must hold in all four placements. The partition is one design with one pin placement, so its constraints do not depend on its orientation, and flat timing checks each placement.

The scan ports are the exception to "registered on both sides". The top's ``scan_in`` and ``scan_out`` ports are not registered: the top's own port budget and the channel from the top's port to the partition's pin come before the partition's pin. So the scan group is budgeted from that structure, by mode, rather than by halves. Of the two ways out (budget the group from its structure, or register the scan boundary in the top beside each partition), the budget is chosen: it leaves the RTL, the chain lengths of the interface note and the shift simulation as they are, and the partition keeps ample margin inside.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - budget
     - ``func``
     - ``shift``
     - reason
   * - ``scan_in``, max
     - 5.4 ns
     - 21.6 ns
     - the top's input budget (3.8 ns, 20 ns) plus 1.6 ns for the channel
   * - ``scan_out``, max
     - 5.0 ns
     - 21.6 ns
     - the top's output budget (3.4 ns, 20 ns) plus 1.6 ns for the channel
   * - min
     - -0.1 / -0.15 ns
     - -0.1 / -0.15 ns
     - as for every port

The channel took up to 0.81 ns in ``func`` (``scan_in[0]`` of ``u_partition_se``) and 0.86 ns in ``shift`` (``scan_out[1]`` of ``u_partition_ne``) in the four placements of release 1.0 (run record "Partition budgets" of that release), and releases 1.1 and 1.2 allowed 1.2 ns. Release 1.3's top, laid out again, takes 1.47 ns from ``scan_out[1]`` of ``u_partition_ne`` to its port on the west edge, through one ``sg13g2_buf_2`` on 0.31 pF. The channel is therefore 1.6 ns. The partition then keeps 8.47 - 0.25 - 5.4 = 2.82 ns inside for ``scan_in`` in ``func``, where its path is the input buffer and the hold delay cells before the first scan flop, and 3.22 ns for ``scan_out``. The partition's sign-off configuration holds the same scan budgets by mode. No other group's budget changed. ``make partition-budgets`` measures the top's side of every group in the four placements against these budgets, and is a step of ``make signoff``.

Each partition port has a buffer of its own, a ``sg13g2_buf_4`` held at that size. A port register serves the whole partition and sits among its loads, up to about 700 um from its pin (``u_map_write.word`` among the banks' data pins), so the port's buffer drives that wire; a ``sg13g2_buf_1`` there took 0.62 ns at a 0.75 ns slew (run record "Partition: the map-write input path and the port buffers").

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

Releases 1.1 and 1.2 have 1,012 hold cells in the partition, 3.16 % of its cell area, and 71 at the top, 0.30 %. Traced to the endpoints that they delay, the partition's are 142 on SRAM pins, 709 on port paths and 161 on other paths, 135 of those on scan data pins, and the top's are all on its SRAM pins (run record "Power breakdown of release 1.2", rows P29 to P32). The port cells answered the min budgets of -0.5 and -0.6 ns, which release 1.3 derives again (section Partition ports). Hold cells took 0.09 mW of the partition's power (row P2), so the change is for area, not power.

Hold is repaired at the clock tree stage with 0.1 ns in hand on the placement estimate, and again after detailed routing on the flow's extraction. Routing lowered the partition's worst hold slack by up to 0.145 ns in release 1.2, which the second repair mends. Sign-off's extraction takes up to 0.099 ns from an endpoint's hold slack at fast against the flow's, and up to 0.061 ns among endpoints under 0.2 ns, so the repair after routing keeps 0.1 ns in hand from release 1.3 on, where it kept 0.05 ns (``make hold-margins``; run record "Partition hold budgets and repair margins"). The hold cells of release 1.3 by group are in the run record "Power breakdown of release 1.3".

Release 1.3 raised the top's hold cells from 71 to 464, 332 of them on the scan data pins of its own chains. A chain stitched by place alone joins registers on far branches of the tree. Each clock path carries a 5 % derate either way, and a hold check gives back only the part that launch and capture share, so such a step loses up to 0.12 ns at fast even where the registers' mean arrivals match. From release 1.4 the top's chains are stitched again once the tree stands. The flops are taken depth first along the tree, so that neighbours share their leaf or the nearest branch point, and the branches below each point are taken nearest first to keep the chain short. On release 1.4's final layout chain 4's registers lie 91.6 mm apart from flop to flop, against 66.1 mm in release 1.3's order by place (lower left corners, Manhattan, final layouts). The scan check and the shift simulation trace the chains from the netlist, so they follow the new order. The top then has 249 hold cells: 195 on SRAM pins, 54 on register data pins of short pipelines (the dispatcher's queue slots and stage registers) and none on scan data pins (power breakdown in the run record "Release 1.4"). The tree's target for the top's own registers was not changed. A trial that stitched the partition's chains the same way cut its hold cells from 642 to 431, but the top's tree builder answered the partition's new views, whose clock paths moved by under 5 ps, with a trunk 0.3 ns slower, and the top's setup slack fell from +1.55 to +0.42 ns. The partition's chains therefore keep their stitch by place.

Timing views
~~~~~~~~~~~~

The Liberty views of both levels are held to flat timing of the routed layouts in ``func``, with sign-off's parasitics on both sides. The top's slow view is compared at setup and hold, and its fast view at hold, port group by port group. The partition's slow view (setup) and fast view (hold) stand in for the four instances in the top's netlist, and every path through an instance's dispatch, result, map-write and scan pins is compared with the same path timed flat. The residual is the view's slack less the flat slack, once the arrival of the register that the top's port budgets count from is taken out. A view may be pessimistic by what it cannot carry, but it may be optimistic only by what its tables round off.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - comparison
     - optimistic, at most
     - pessimistic, at most
     - reason
   * - top, slow view, setup and hold
     - 0.05 ns
     - 0.30 ns
     - A view cannot credit the clock path that a flat path shares with its reference register or with its other end. The credit is the OCV spread of that path, 0.10 of at most 3.03 ns of insertion at slow.
   * - top, fast view, hold
     - 0.05 ns
     - 0.13 ns
     - the same credit at fast, 0.10 of at most 1.275 ns
   * - partition, slow view, setup
     - 0.05 ns
     - 0.30 ns
     - as for the top. Only a path that leaves an instance and enters it again (the scan chain's loop through the top) shares the partition's own tree.
   * - partition, fast view, hold
     - 0.05 ns
     - 0.13 ns
     - as for the top's fast view
   * - top and partition, typical view, setup
     - 0.05 ns
     - 0.30 ns
     - as at slow. The insertion at typical lies below the slow one, so the credit is smaller.
   * - top and partition, typical view, hold
     - 0.05 ns
     - 0.13 ns
     - the fast view's bound. The credit at typical is larger than at fast, so this bound is the tighter one.

The optimistic bound covers the interpolation of the view's tables in input slew and load. Nothing else in a view should make it optimistic, since its arcs are written from the same extraction, derates and clock tree as the flat run. ``make handoff-view-check`` fails when a residual leaves its bound, and writes the generated run record "Timing views against flat timing". In release 1.1 the views are the ones that the top's flow and sign-off read, written from sign-off's extraction, and all 110 comparisons lie within their bounds, from -0.178 to +0.045 ns; the largest optimistic residual, +0.045 ns, is on the partition's slow view, 0.005 ns inside its bound. Release 1.0's views, with the partition's written from the flow's own extraction, left the bounds on the top's scan outputs (+0.092 ns) and on the partition's map-write outputs (+0.065 to +0.071 ns). From release 1.3 the check compares ``shift`` as well, holds every clock-to-output table of a fast view below the slow view's, and is a step of ``make handoff``. On release 1.3's layouts of commit d0fa2be, 220 comparisons with flat timing and 336 of fast against slow clock-to-output tables were made, and one failed: the partition's slow view read 0.046 to 0.056 ns optimistic on the setup of the map-write outputs in all four placements, and ``u_partition_ne`` left the bound by 0.006 ns (run record "Release 1.3", section First pass on commit d0fa2be).

Joint inputs. The cause of that row lies outside the view. The timer counts the inputs of a gate that carry one signal as switching together, which slows the gate. In ``func`` each instance's ``map_write_ready`` register holds 1 from the first clock after reset, so the four instances' outputs carry one signal, and the top's map-write loader gathers them, each behind its valid bit, in one ``sg13g2_or4_1`` ahead of its clock gate. Flat, the timer adds 0.052 ns to that gate on the path from ``u_partition_ne``; timed with the inputs apart, the flat slack is 4.602 ns, the view's to the picosecond. In ``shift`` the scan enable makes the four registers differ, and the rows agree. A view holds arcs and no registers, so no timer can see the four outputs as one signal through it; the share is a property of the top's logic where instances meet, not of the view. From release 1.3 the partition's rows are therefore judged with the inputs of every gate timed apart in both runs, and the joint-input share, the residual with joint inputs less the residual without, is bounded on its own at +0.10 ns: that is the allowance that the integration notes state for a top timed on the views (section Checks skipped and open), about twice the largest share on release 1.3's layouts. Flat timing (``make flat-timing``) keeps joint inputs, so every path that carries a share is still held whole there. On release 1.3's layouts, timed again with this check on the build of commit d0fa2be and in the release checkout of commit 0f7e901, all 160 partition comparisons lie within their bounds, with residuals from -0.084 to +0.002 ns, and the joint-input shares run from 0 to +0.057 ns, on the map-write outputs in ``func`` alone (run records "Timing views against flat timing" and "Release 1.3").

Typical views. Until release 1.3 only the slow and fast views were compared. From commit 03366e7 each typical view is compared too, against a flat run of its own at typical (the kit's typical libraries and sign-off's typical extraction of both levels), setup and hold both at typical, in ``func`` and ``shift``, under the bounds above. Every clock-to-output table of a typical view must also lie strictly between those of the slow and fast views. On release 1.3's layouts and views, as built in the release checkout of commit 0f7e901, the 40 comparisons of the top's typical view lie from -0.081 to +0.008 ns and the 160 of the partition's from -0.054 to +0.002 ns, with joint-input shares up to +0.034 ns, and all 140 and 196 clock-to-output tables lie between the other two views (run record "Timing views against flat timing").

Throughput
----------

The workload scores 64 particles against 360 beams on the test map, about 12 steps a beam, within 30,000 cycles. The plan's estimate at ``LANES`` = 4:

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

Four lanes that each request one of four banks at random find, on average, 4 x (1 - 0.75^4) = 2.73 distinct banks, so about 32 % of the requests are denied when no two share a word, and merges bring this down to about 30 %. A job then holds its context for about 12 x 6 / 0.7 = 103 cycles. One job a cycle would need about 103 contexts against the 96 of four lanes, so the lanes and not the dispatcher set the rate, at about 0.93 jobs a cycle. The scorer, at one result a cycle, is then about 93 % busy, and contexts that wait for a full result queue cost turns as well.

The reference model's cycle estimate, with the planned dispatch, arbitration and queues (Reference model, section Throughput estimate), found more loss than this. The workload has 280,441 steps (12.17 a beam), and the estimate counts each of the scan's two ring writes at 150 cycles. At ``LANES`` = 4 it gives 27,746 cycles, a margin of about 7 % rather than the 15 % above, so we set ``LANES`` to 5. Five lanes see more conflicts on the four banks but have 120 contexts, and the workload run of the RTL confirms the estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - estimate, ``LANES`` = 4
     - estimate, ``LANES`` = 5
     - RTL, ``LANES`` = 5
   * - cycles, loads to last weight
     - 27,746
     - 25,610
     - 25,224
   * - steps
     - 280,441
     - 280,441
     - 280,441
   * - requests denied by a bank conflict
     - 32.8 %
     - 39.6 %
     -
   * - lane step rate
     - 64.6 %
     - 56.1 %
     -
   * - scorer busy
     - 85.0 %
     - 92.2 %
     -

The workload run of the top testbench prints ``FIGURE cycles N``, counted from the start of the scan's loads to the last weight transfer, and ``FIGURE steps N``. It must count at least 253,440 steps, 11 a beam on average, so that the test map is as hard as planned. The RTL figures above are those of the top bench's run workload in the last sign-off bench check, as the generated table "Targets" gives them.

Changes from the plan
---------------------

The design follows the plan except in the points below. Each change answers a run that missed the plan, and each has its row in the design review (section Changes after the plan review).

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - item
     - plan
     - as built
     - cause
   * - ``LANES``
     - 4
     - 5
     - The cycle estimate gave 27,746 cycles at four lanes, about 7 % under the limit, and the partition synthesized to 11,459 cells against 17,000. Five lanes give 25,224 cycles in the RTL workload run (section Throughput).
   * - partition cells
     - 17,000
     - 14,168 synthesized
     - The RTL is smaller than the plan's estimate, even at five lanes (run record "Partition: first routed runs", section "Results").
   * - partition outline
     - about 1,220 x 1,150 um
     - 1,271.52 x 1,149.12 um
     - Sized from the netlist for 52 %. The plan's outline placed at 41.1 % at four lanes (table "Runs"), and five lanes need a wider strip (section Sizes).
   * - spine and die
     - 350 um, 2,830 x 2,390 um (1.18 : 1)
     - 380.64 um, 2,964.00 x 2,388.48 um (1.24 : 1)
     - The top's placed cells take about 0.30 mm2 rather than 0.26 mm2, and the partitions grew (section Sizes).
   * - east margin of the partition
     - 10 um
     - 39.84 um, a plain channel
     - Wires between the two bands go round the banks, and at 28.8 um 340 tracks were still short (same section).
   * - partition straps
     - Metal5 along the rails, TopMetal1
     - TopMetal1, joined to the rails where they cross, and Metal5 only over the banks
     - The via stacks under Metal5 straps along the rails walled off Metal2 to Metal4, and global routing overflowed on about 12,600 gcell edges (same section).
   * - read capture flops
     - within about 50 um of the read-data pins
     - in regions of 22.68 um beside each bank's pins, farthest 30.3 um
     - Regions of 40 um put the strip at 69.2 %, over the 65 % of the floorplan check (run record "Partition: first routed runs", section "Capture regions"). The plan placed them by distance alone; the regions, closed to other cells, hold them there.
   * - signal layers
     - from Metal1
     - from Metal2
     - Metal1 holds the cells' pins and rails at both levels (section Power and routing).

Dropout beams (release 1.2)
---------------------------

Release 1.2 adds the dropout rule of section Score. Result count, weight stream, cycle counts and every port stay as they are. The change is a functional ECO on the routed top of release 1.1. The partition is not changed, and its layout, views and sign-off are those of release 1.1.

Where it goes. The scorer's stage 1 (index and weight read) holds the measured range of each result. The flag that it is 0 is registered beside the table index (``table_dropout``) and clears the 16-bit entry where stage 3 captures it, so the addition, the forwarding of the younger sums and the first-hit flags are untouched. One flag register is enough, since stage 1 takes the flag straight from ``index_measured``.

The patch. The top's flow builds release 1.1's routed top again from release 1.1's scorer and patches it. The new RTL is synthesized, and the patch stage first checks that the new netlist adds the register ``table_dropout`` and no other, and drops none. It then adds, in the sites of fill cells and without moving a placed cell:

- a zero detect of ``index_measured`` (two NOR4, a NOR2 and an AND3) beside the stage 1 registers,
- the flag register, a scan flop on ``clknet_leaf_111_clk``, the one register leaf near the scorer with free fanout (5 of 8 sinks), whose arrival (3.013 ns slow, 1.278 ns fast) matches the stage registers', with a tie cell at its reset,
- two buffers, each driving eight of the sixteen gates, within the fanout limit of 8,
- one NOR2B gate in front of each ``add_entry`` register, which passes the old data unless the flag is set.

The flag is stitched into the scan chain between two registers of its own leaf and takes the nearest scan enable net with free fanout. Only the nets whose pins changed lose their wires before the incremental route. Equivalence with the resynthesized netlist and with the RTL is sign-off's.

Bound on the change, stated before the work, against sign-off's frozen figures of the top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - at most
     - reason
   * - cells added
     - 40
     - a 10-bit zero detect (about 4 cells), two flag registers, 16 gates at the entry's register inputs, and a few repair buffers
   * - cells removed, resized or moved among the signed-off ones
     - 0
     - the patch is placed in free sites beside the scorer; a signed-off cell that must change is named with its reason
   * - nets rerouted
     - 45
     - the 16 entry inputs, the measured range bits that feed the detect, the flag chain and its clock and reset
   * - flops added to the clock tree
     - 2
     - the flag registers, on existing leaf nets of the tree, which is not rebuilt

Result, from sign-off's frozen check of the top in the release run (run record "Release 1.2"):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - result
     - against the bound
   * - cells added
     - 24
     - within: 4 in the detect, the flag register and its tie cell, 2 buffers and 16 gates; no repair cell was needed
   * - cells removed, resized or moved
     - 0
     - within
   * - nets rerouted
     - 67
     - over by 22. The bound counted each entry input once, but each gate splits one into two nets. The patch itself touches 53 nets (24 new, 29 whose pins changed), and the router moved 14 neighbouring nets, one of them a leaf of a gated clock, to clear Metal2 shorts with the new wires.
   * - flops added to the clock tree
     - 1
     - within; listed under ``except`` of the clock tree item, with its reason

Dropout flag (release 1.5)
--------------------------

Release 1.5 adds ``dropout_seen``, bit 7 of ``STATUS``, so that the SoC's firmware can flag a blinded scanner without counting ranges itself. The bit is set in the cycle after the scorer takes the result of a dropout beam into its stage 3 (``table_valid`` with ``table_dropout``), is cleared by ``scan_start`` and by a core reset, and is otherwise held. It therefore reads 1 from the first scored dropout of a scan on, and stays valid after the last weight word until the next scan begins. A read in the same cycle as the set or the clear can see either value, since the register ring answers several core cycles after the request. Nothing else changes: result count, weight stream, cycle counts and every port are release 1.4's.

The RTL changes at the top only. The scorer brings out ``dropout_scored`` and the control registers hold the flag beside the sequencer. The partition is not touched, and its layout, views and sign-off are release 1.4's.

The patch. The change is made in the metal and via layers of release 1.4's routed top, with the top's own spare cells. The top's flow builds release 1.4's top again from release 1.4's RTL (kept for that purpose), and the patch stage first checks that the resynthesized netlist adds the register ``u_registers.dropout_seen`` and no other, and drops none. The new logic is five gates and a flop, taken from one spare group:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - spare
     - function
   * - SDFRBPQ_1
     - the flag, on the clock leaf that its group's flop already hangs on, with its reset on a core reset net of the control registers
   * - A21OI_1, NOR2_1
     - next state, ``~scan_start & (flag | table_valid & table_dropout)``
   * - NAND2_1, NAND2_1, INV_1
     - read path. Bit 7 of the read data is ``a21oi(A1, A2, write)``, and A2 becomes ``A2 & ~(select & flag)``, where ``select`` is the existing decode of address 0x02.

The group is the one whose gates lie nearest, in sum, to the scorer's two stage 2 registers, ``scan_start``, the read gate and the select's driver. The decode of address 0x02 is found in the start's read multiplexer by simulating its cone. The flag joins the chain between two registers that follow each other, nearest the flag and on its own clock leaf, and takes that chain's scan enable net. Each net whose pins changed loses its wires, and the router routes those and the new nets. Equivalence of the patched layout with the resynthesized netlist and with the RTL is sign-off's.

Bound on the change, against sign-off's frozen figures of the top. It was set after a trial route of the patch stage, which changed the pins of 19 nets (6 of them new), and before sign-off's first frozen count:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - at most
     - reason
   * - cells added, removed, resized or moved
     - 0
     - a metal-only change uses spares in place
   * - nets rerouted
     - 30
     - the 19 nets of the patch (6 new; the select, the read term, three stage and sequencer outputs, a reset, a scan enable and a scan data net with new pins; the five tie nets of the group) and up to 11 neighbours that the router moves to clear its own first-pass violations

If the spares cannot carry the change, no cell is added. The miss is listed with the kind that was missing and where, and the spare mix of section Spare cells is corrected for the next base.

Result, from sign-off's frozen check of the top (run record "Release 1.5"):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - result
     - against the bound
   * - cells added, removed, resized or moved
     - 0, 0, 0, 0
     - within
   * - nets rerouted
     - 19
     - within. These are the patch's own nets; the router moved no neighbour, and its first pass left no violation.

The spares used are group 15's flop, A21OI_1, NOR2_1, both NAND2_1 and one INV_1, east of the scorer's stage 2 registers. The farthest cell that one of them is wired to lies 221 um away (Manhattan, centre to centre), the read gate ``_07668_``. The flag's data path has 6.263 ns of setup slack at slow and its own hold loop 0.252 ns at fast, its reset 6.651 and 0.484 ns, bit 7 of the read data 4.779 and 0.292 ns, and the new scan segment 0.214 ns of hold into the flag and 0.190 ns out of it (``make top-patch-paths``). No repair was needed, so the delay cell and buffer of the group stay free. Group 15 keeps seven free gates but no free flop, so the farthest standard cell now lies 219.4 um from a free spare flop, against 142.0 um before the patch and the 250 um of section Spare cells (``make spare-maps``).

On the layouts after release 1.5 (commit dac5b6c) the patch stage made the same change on the new start, on spare group 14. The STATUS select net of that start already drove 8 pins, so the group's buffer takes the new pin and the select's nearest load, and the net keeps the fanout limit of 8. Sign-off's frozen check counted 0 cells added, removed, resized or moved and 20 nets rerouted, within the bound above. The AOI21 lies 873 um from ``u_scorer.table_valid``, and that path keeps 6.08 ns of setup slack (run record "Layouts after release 1.5").
