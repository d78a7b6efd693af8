Integration notes
=================

The engine is delivered as one hard block, ``raycast_top``, which contains four placed instances of the hardened ``raycast_partition``. The block's outline is 2,964.00 x 2,388.48 um and the partition's 1,271.52 x 1,149.12 um. Every signal port and both clocks enter on the west edge, and the block has one supply (``VDD``, ``VSS``), fed on the west and east edges. The SoC places only ``raycast_top``. The partition's views are handed over so that the top's netlist can be read and both levels timed flat. Ports, registers and their rules are given in the interface note.

Coordinates below are in um, in each level's own frame (R0), with the origin at the outline's south-west corner. Figures of the layout come from the final databases and abstracts of the layouts signed off at commit 86cfe29.

Release 1.3 changes no function, port or outline. It recovers power: the lanes keep the fixed fields of each beam in place behind clock gates, the scorer's first-hit flags are clock-gated in groups, both clock trees are built again, and the partition's minimum port budgets are derived again from flat timing. Both levels are laid out again from their RTL, so every view of both levels must be taken again, the partition's chains are shorter (section Scan) and the clock arrivals below have moved. Release 1.2 changed only the scoring of dropout beams (interface note, section Scan). It is a patch of release 1.1's routed top: 24 cells in former fill sites of the spine, with no placed cell moved and the clock tree not rebuilt. The pins, the outline, the supply and every port budget are those of release 1.1, and so is the partition with its views. The top's GDS, netlist, SPEF and timing views must be taken again. The top's own scan chain (chain 4) is one flop longer.

Pins
----

Top
~~~

The 138 signal pins of ``raycast_top`` sit on the west edge, in the mouth of the west channel between the two western partitions. Each pin is a 0.72 x 0.20 um shape at x = 0. Metal3 pins lie on the 0.48 um tracks at y = 0.48 k, and Metal5 pins on the 0.42 um tracks at y = 0.21 + 0.42 k, one track apart on each layer. The SoC's tracks must line up with these where it meets the pins. The pin placer chose the order inside the mouth, so the groups below are interleaved. The LEF gives each pin's position.

.. list-table::
   :header-rows: 1
   :widths: 18 46 10 10 16

   * - group
     - ports
     - Metal3
     - Metal5
     - y (um)
   * - core clock and reset
     - ``clk``, ``rst_n``
     -
     - 2
     - 1,194.27 and 1,204.35
   * - ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - 2
     -
     - 1,164.96 and 1,169.28
   * - load stream
     - ``load_valid``, ``load_ready``, ``load_type[1:0]``, ``load_data[63:0]``
     - 31
     - 37
     - 1,161.51 to 1,227.03
   * - weight stream
     - ``weight_valid``, ``weight_ready``, ``weight_data[31:0]``
     - 14
     - 20
     - 1,170.33 to 1,178.73
   * - register ring
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - 8
     - 10
     - 1,165.29 to 1,169.07
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 6
     - 8
     - 1,169.49 to 1,221.60

Partition
~~~~~~~~~

The 192 signal pins of ``raycast_partition`` lie on its west edge, on Metal3, at one 0.48 um track apart and in this order from the south end. Buses run from bit 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ports
     - y (um)
   * - ``clk``, ``rst_n``
     - 12.48 and 12.96
   * - ``result_valid``, ``result_ready``, ``result_data[31:0]``
     - 13.44 to 29.28
   * - ``dispatch_valid``, ``dispatch_ready``, ``dispatch_data[69:0]``
     - 29.76 to 63.84
   * - ``map_write_valid``, ``map_write_ready``, ``map_write_data[75:0]``
     - 64.32 to 101.28
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 101.76 to 104.16

In the top, ``u_partition_ne`` is placed R0, ``u_partition_nw`` MY, ``u_partition_se`` MX and ``u_partition_sw`` R180, so that the pins of all four face the spine at the end nearest the die centre.

Power
-----

The block has one supply, 1.20 V nominal and 1.08 to 1.32 V over the timing corners. Its supply pins are the TopMetal2 straps that run across the whole die from the west edge to the east edge. Each strap is 10 um wide, and the nets alternate every 30 um:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - net
     - straps
     - centre lines (um)
   * - ``VDD``
     - 40
     - y = 39.2 + 60 k, k = 0 to 39
   * - ``VSS``
     - 39
     - y = 69.2 + 60 k, k = 0 to 38

The SoC must feed every strap at both ends, on the west and east edges. The LEF pin of each strap is the whole strap and a 2 um piece at each end, but the block's drop was analysed with each net fed 1 um inside both ends of every strap (80 points for ``VDD`` and 78 for ``VSS``) and nowhere else.

Below TopMetal2, the top has TopMetal1 straps outside the partitions (2.2 um wide, ``VDD`` and ``VSS`` alternating every 15 um) and Metal1 rails in the spine and the west channel. The spine SRAMs are fed from the TopMetal1 straps through via stacks down to their Metal4 pins. The partition's supply pins are its TopMetal1 straps, 2.2 um wide and full height, 25 of ``VSS`` centred at x = 19.6 + 50.4 k and 24 of ``VDD`` at x = 23.8 + 50.4 k. The top's TopMetal2 straps drop onto them. Inside the partition, Metal5 straps cross the banks' Metal4 supply pins, and the cells' Metal1 rails join the TopMetal1 straps where they cross.

The static drop limit of 3 % per rail counts from the feed points and is shared as 1.5 % in the partitions and 1.5 % at the top. Sign-off measured 0.05 % in the partition and 0.11 % at the top (release 1.3, whole sign-off of each level, check ir). The SoC's own drop up to the feed points comes on top of the block's. The block draws 102.4 mW at the typical corner in the functional mode with the workload's activity, of which each partition takes 21.0 mW (release 1.3, whole sign-off of the top, check power; release 1.2 drew 155.4 mW). Glitch power is left out, because the activity comes from a simulation without cell delays.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - layer
     - partition
     - top, outside the partitions
   * - Metal1
     - cell pins and rails
     - cell pins and rails in the spine and the west channel
   * - Metal2 to Metal4
     - signals, pins on Metal3
     - signals, pins on Metal3
   * - Metal5
     - signals, supply straps over the banks
     - signals, pins including ``clk``
   * - TopMetal1
     - supply straps, which are the supply pins
     - signals, supply straps
   * - TopMetal2
     - nothing (the top's supply straps pass over it)
     - supply straps over the whole die, which are the supply pins

The top routes signals up to TopMetal1 and its supply on TopMetal2, as its locked limits state, and the partition routes signals up to Metal5 and its supply on TopMetal1. The SoC may route nothing over the block. The top's LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline, and the kit has no routing layer above TopMetal2.

The block keeps no band free of metal inside its outline. Its signal pins and TopMetal2 straps end on the outline, and TopMetal1 comes within 1.9 um of the east edge and 4.28 um of the north edge. The SoC must therefore keep its own shapes on every layer from Metal1 to TopMetal2 at least the kit's spacing of that layer outside the outline, except where it joins a pin. Cells, and with them every Activ, GatPoly and NWell shape, keep at least 10.86 um from the north and south edges, 20.16 um from the west edge and 60 um from the east edge, so the SoC's own cells can be placed right at the outline.

Fill
----

Neither level has metal, Activ or GatPoly fill. The rows are completed with the kit's filler cells, which are not density fill. The kit's density rules were run once on the unfilled GDS of each level. Only minimum densities fail, no maximum is reached, and every failing window has room for fill, so the block carries no fill of its own. Over the top's outline, with the four partitions and all SRAMs counted, the rules measure on the layouts of release 1.0 (those of release 1.1 fail the same rules in the same windows and differ by under one point, the worst Metal2 window falling to 8.55 %; run record "Density rules on the unfilled layouts", section Release 1.1 layouts):

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - layer
     - whole outline (rule)
     - worst 800 um window (rule)
     - 800 um windows below the minimum
   * - Activ
     - 31.16 % (35 % min)
     - passes (25 % min)
     - none
   * - GatPoly
     - 19.81 %, passes (15 % min)
     -
     -
   * - Metal1
     - 28.41 % (35 % min)
     - passes (25 % min)
     - none
   * - Metal2
     - 18.93 % (35 % min)
     - 9.33 % (25 % min)
     - 26 of 35
   * - Metal3
     - 22.16 % (35 % min)
     - 12.41 % (25 % min)
     - 20 of 35
   * - Metal4
     - 22.73 % (35 % min)
     - 12.35 % (25 % min)
     - 20 of 35
   * - Metal5
     - 11.26 % (35 % min)
     - 2.11 % (25 % min)
     - 35 of 35
   * - TopMetal1
     - 9.35 % (25 % min)
     -
     -
   * - TopMetal2
     - 33.08 %, passes (25 % min)
     -
     -

The windows are those of the block's own grid, from its south-west corner. The lowest lie over the spine (x = 1,291.68 to 1,672.32 um) and the partitions' inner strips beside it, where the spine SRAMs take most of the area and Metal5 is nearly empty. The figures and the room for fill in each window are in the run record "Density rules on the unfilled layouts". The SoC's fill must:

- fill Metal2 to Metal5 over the whole block, to at least 25 % in every 800 um window. Metal3 over the spine has the least room: the windows between x = 800 and 2,000 um and y = 800 and 1,600 um reach about 26 % with the kit's fill pattern over all of their free area.
- fill TopMetal1 from 9.35 % to at least 25 %, and Metal1 to Metal5 and Activ toward the global minimum of 35 %. With the kit's pattern the block's outline reaches 41 to 44 % on Metal1, Metal4 and Metal5 but only about 35 % on Metal2 and Metal3 and 36 % on Activ, which fits only where no cells are placed. Those three global minima therefore rest partly on the SoC's fill outside the block.
- keep out of the 20 SRAM outlines on Activ, GatPoly and Metal1 to Metal4, which the SRAMs' abstracts obstruct and whose layout is the kit's. Metal5 and the TopMetal layers may be filled over them, as the partitions' Metal5 straps already are.
- keep the kit's fill spacing to every shape of the block, so that nothing touches a wire or a pin, and be checked with the SoC's own density run on the merged layout, whose windows straddle the block differently.

The views carry no fill. Floating metal fill adds coupling capacitance that neither the SPEF nor the Liberty views include, so the SoC's timing after fill must be extracted from the filled layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - clock
     - period
     - what the SoC provides
   * - ``clk``
     - 8.47 ns (118 MHz) in ``func``, 40 ns in ``shift``
     - The core clock from the fabric's tree, matched to the mean arrival of ``clk`` at the block's port registers that the run record "Clock latency by sink group" gives. Inside the block the insertion delay from the ``clk`` pin is at most 5.1 ns to every flop and SRAM clock pin of both levels, with a spread of at most 0.8 ns.
   * - ``ring_clk``
     - 40 ns (25 MHz) in both modes
     - The register ring's clock, asynchronous to ``clk``. Its flops count from their own port and are held to the same limits.

Both clocks must run while either reset is held, because each half of the ring handshake clears on the other domain's reset through a synchronizer. A register access over the ring needs ``clk`` at 38 MHz or faster (a period of 26 ns or less), because the core answers on the third ``clk`` edge after the request and the answer must be back within two ``ring_clk`` cycles (80 ns). With a slower ``clk`` an access is answered with error, and a write answered so may still take effect.

Every input, the clocks included, is timed as driven by ``sg13g2_buf_2``, and every output with a load of 20 fF. Setup is timed with 0.25 ns uncertainty and hold with 0.05 ns, both with 5 % OCV.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - domain
     - rules
   * - ``rst_n``
     - ``clk``
     - Active low. Asserted asynchronously and released through a two-flop ``reset_sync`` on ``clk``. The partitions get the synchronized reset.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Active low. Asserted asynchronously and released through a two-flop ``reset_sync`` on ``ring_clk``.

Each reset must be held low for at least 160 ns, four ``ring_clk`` periods, with both clocks running. A core reset reaches the ring half through two synchronizer flops in up to three ``ring_clk`` edges, and the clear takes one more. The resets may be asserted at any time without a clock edge and released in either order. At the port each reset is timed as a wire and buffer delay of at most 8.0 ns to the flops that it reaches, without a removal or hold check, since the synchronizer takes the release. ``test_mode`` must be low in functional operation, because it holds both internal resets inactive.

A core reset alone leaves the ring forwarding and answers every access to the engine with error until the core is out of reset, and for up to three ``ring_clk`` cycles after ``rst_n`` rises. It leaves every SRAM's content undefined, clears the loaded flags in ``STATUS`` and clears the likelihood table, so the host must load the map, the directions, the likelihood table, the ranges and the poses again before the next scan. ``load_ready`` and ``weight_valid`` stay low until two ``clk`` cycles after release. A ring reset alone loses the frames in the node and leaves the core running.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the port registers of its level, and not from the clock pin. At the top this arrival stands for the fabric's matched tree. In the hand-off SDC of each corner every budget is written against the clock pin of the port register whose arrival is nearest that mean at that corner.

Top
~~~

The budgets below are those of the top's SDC. They meet the top's locked limits, which ask for at least the stream budgets (3.8 ns in, 3.4 ns out) on the stream ports in both modes and on the scan ports in ``func``, 20 ns on the ring ports, and 20 ns on the scan ports in ``shift``, each with a minimum of at most 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ports
     - clock
     - ``func`` in, max / min
     - ``func`` out, max / min
     - ``shift`` in, max / min
     - ``shift`` out, max / min
   * - ``load_valid``, ``load_type``, ``load_data``, ``weight_ready`` in, ``load_ready``, ``weight_valid``, ``weight_data`` out
     - ``clk``
     - 3.8 / 0 ns
     - 3.4 / 0 ns
     - 3.8 / 0 ns
     - 3.4 / 0 ns
   * - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``, ``ring_out_frame`` out
     - ``ring_clk``
     - 20 / 0 ns
     - 20 / 0 ns
     - 20 / 0 ns
     - 20 / 0 ns
   * - ``scan_in[4:0]`` in, ``scan_out[4:0]`` out
     - ``clk``
     - 3.8 / 0 ns
     - 3.4 / 0 ns
     - 20 / 0 ns
     - 20 / 0 ns
   * - ``scan_in[5]`` in, ``scan_out[5]`` out
     - ``ring_clk``
     - 20 / 0 ns
     - 20 / 0 ns
     - 20 / 0 ns
     - 20 / 0 ns

In ``func`` a stream input leaves 8.47 - 0.25 - 3.8 = 4.42 ns inside for the input buffer, the west channel and setup, and a stream output leaves 8.47 - 0.25 - 3.4 = 4.82 ns for clock-to-output, the channel and the output buffer. The ring ports leave 40 - 0.25 - 20 = 19.75 ns. The output registers of both streams sit at the spine end of the west channel. Counted from the ``clk`` pin instead, the outputs would keep only 4.82 - 3.5 = 1.32 ns after the planned insertion, about 0.12 ns short of clock-to-output and the wire to the west edge. The minimum of 0 ns means that the SoC's registers on these ports are taken as clocked at the mean arrival, so the SoC's clock skew against that arrival eats into hold on both sides. ``scan_en`` and ``test_mode`` are constants in each mode and have no budget. ``rst_n`` and ``ring_rst_n`` are bounded as section Resets gives.

Partition
~~~~~~~~~

Every partition port is registered on both sides. One constraint set serves all four placements, because the partition is one design with one pin placement. The same figures apply to each group.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 10 10 10 8

   * - group
     - inputs
     - outputs
     - in, max
     - in, min
     - out, max
     - out, min
   * - dispatch
     - ``dispatch_valid``, ``dispatch_data``
     - ``dispatch_ready``
     - 4.235 ns
     - -0.1 ns
     - 4.235 ns
     - -0.15 ns
   * - result
     - ``result_ready``
     - ``result_valid``, ``result_data``
     - 4.235 ns
     - -0.1 ns
     - 4.235 ns
     - -0.55 ns
   * - map write
     - ``map_write_valid``, ``map_write_data``
     - ``map_write_ready``
     - 4.235 ns
     - -0.1 ns
     - 4.235 ns
     - -0.15 ns
   * - scan
     - ``scan_in[1:0]``
     - ``scan_out[1:0]``
     - 5.4 ns
     - -0.1 ns
     - 5.0 ns
     - -0.15 ns
   * - ``rst_n``
     - ``rst_n``
     -
     - 8.0 ns bound
     - no check
     -
     -

The maxima are for ``func``. In ``shift`` they are 20 ns, 21.6 ns for scan, and the minima are unchanged. The reasons, as section Timing budgets of the specification derives them:

- Maximum, half the period, for every group but scan. Both sides are registered, so the partition keeps 8.47 - 0.25 - 4.235 = 3.985 ns from the pin to its register, and as much from its clock to an output pin.
- Scan maximum, the top's own port budget (3.8 ns in and 3.4 ns out in ``func``, 20 ns in ``shift``) plus 1.6 ns for the channel between the top's port and the partition's pin, which took up to 1.47 ns in release 1.3.
- Minimum, derived from flat timing of both levels (``make hold-budgets``): the earliest outside arrival at an input, or the hold that the outside needs past an output, counted from the partition's mean clock arrival at its port registers, less 5 % of that arrival for OCV and 0.1 ns of margin, and set 0.1 ns under the least such figure of each group over the four placements, both modes and both corners. The result outputs need the most, because the scorer's result buffers at the top are clocked up to about 0.4 ns after the partition's port registers.
- The minima take no credit for the wire between the levels, so each level meets hold alone. Flat timing of both levels shows the real margin.
- ``rst_n`` comes from the top's reset synchronizer and is timed as an asynchronous input. Its wire and buffer delay is bounded to 8.0 ns from the pin to every flop, so that every flop leaves reset in the same cycle. Removal is not checked at the pin, because the release comes two cycles after the synchronizer's input rises and the first cycle after it carries no transfer.

Partition inputs are timed as driven by ``sg13g2_buf_4`` and outputs with 20 fF. The measured slack of each group in each of the four placements, in both modes, and the share of each budget that the top uses, are in the generated run record "Partition budgets".

The scan group has budgets of its own, by mode, since the top's scan ports are not registered: a chain runs from the top's ``scan_in`` port through the west channel into a partition. Its outside is the top's own port budget plus 1.2 ns for the channel: ``scan_in`` 5.0 ns and ``scan_out`` 4.6 ns in ``func``, both 21.2 ns in ``shift``, with the same minima as every port. The channel measured up to 0.86 ns in the four placements. ``make partition-budgets`` holds every group of every placement to these budgets, in both modes, and is a step of ``make signoff`` (figures in the run record "Partition budgets").

Load and weight streams
-----------------------

Both streams are valid/ready ports on ``clk``. The load stream takes one word a cycle, with one idle cycle after the first word of a load whose type differs from the previous load's. A word whose ``load_type`` differs from the armed type is dropped and sets ``ERROR.type_mismatch``.

Register ring
-------------

The engine is one node of the SoC's register ring, at address 0x21. A request is a frame of seven bytes (node, command, four data bytes, status) with ``ring_in_frame`` high on each byte, and frames are separated by at least one idle cycle. The node passes every frame on after exactly 10 ``ring_clk`` cycles, and adds these cycles to the ring's latency. A frame for 0x21 is answered in place, so the host finds the read data and the status in the same frame once it has gone round the ring. An access that meets an unfinished earlier access to the node is answered with error, which a host that waits for each answer never sees.

The command byte is 0x80 plus the register address for a write, and the register address for a read. Data bytes are little-endian. Two examples:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - request bytes 0 to 6
   * - arm a map load (``LOAD`` = count 2,048, base 0, type 0)
     - 21 83 00 08 00 00 00
   * - start a scan (``CONTROL`` = 1)
     - 21 81 01 00 00 00 00

Host sequence
-------------

Loads cannot be queued, because ``LOAD`` is refused while a load is armed. The host therefore waits for ``STATUS`` bit 0 (load armed) to fall before it arms the next load, and it streams each load's words after arming it. Every refused write is answered with error and sets ``ERROR.refused``.

After power-up and after every core reset:

#. Read ``ID`` and check for 0x52434531.
#. Arm a map load (type 0, base 0, count 2,048) and stream the 2,048 map words.
#. Arm a table load (type 3, base 0, count 256) and stream the 256 direction entries.
#. Arm a table load (type 3, base 256, count 16) and stream the 16 words of likelihood entries.
#. Write ``MAX_RANGE`` if it differs from 1,023.

For each scan:

#. Arm a range load (type 1, base 0, count B / 2 rounded up) and stream the ranges.
#. Arm a pose load (type 2, base 0, count P) and stream the poses.
#. Write ``PARTICLES``, ``BEAMS`` and ``BEAM_ANGLE`` where they change.
#. Write ``CONTROL`` = 1. The start may be written while the pose load is still armed, and it waits, pending, until that load ends.
#. Take the P words of the weight stream. ``STATUS`` bit 2 (scan running) falls after the last word, and only then can the next scan's loads be armed.
#. Read ``ERROR`` and clear any bit that is set. A set ``start_dropped`` means that one of the four loaded flags was clear.

The directions flag is set by a type 3 load that writes any address below 256, so one load of all 272 table words also sets it. A load of the likelihood entries alone (base 256) leaves the flag as it was.

Table contents
--------------

- Direction entry e holds round(2,048 x cos(e x 90/256 degrees)) and round(2,048 x sin(e x 90/256 degrees)), unsigned, for e = 0 to 255.
- The likelihood entry for index i = 0 to 62 covers a difference of measured minus expected range of i - 31 whole cells, rounded down (one cell is four quarter cells). Entries 0 and 62 also take every larger difference, and entry 63 covers readings at or beyond ``MAX_RANGE``. Entries are signed 16-bit values in the host's own fixed-point scale. With at most 512 beams the sum stays within 2 to the power 24 and never wraps at 32 bits.
- For 360 beams over a full turn, the increment of ``BEAM_ANGLE`` is 182 (65,536 / 360 rounded down), so the scan covers 359.9 degrees.
- The beam angle is cut to 1/1,024 of a turn by dropping its low 6 bits. Adding 32 to the start angle of ``BEAM_ANGLE`` rounds it instead.

Scan
----

The engine has full scan with six chains. In ``shift`` both clocks run at 25 MHz (40 ns), and ``scan_en`` and ``test_mode`` are held high. ``test_mode`` opens every clock gate and holds the internal resets inactive. No path from ``scan_en`` or ``test_mode`` is timed, since both are constants in each mode, so the test controller must change them only while both clocks are stopped. No chain inverts, and each stays within one clock domain, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - chain
     - clock
     - flops
     - order from ``scan_in[j]`` to ``scan_out[j]``
   * - 0
     - ``clk``
     - 3,800
     - ``u_partition_nw`` chain 0 (1,900 flops), then its chain 1 (1,900)
   * - 1
     - ``clk``
     - 3,800
     - ``u_partition_sw`` chain 0, then chain 1
   * - 2
     - ``clk``
     - 3,800
     - ``u_partition_ne`` chain 0, then chain 1
   * - 3
     - ``clk``
     - 3,800
     - ``u_partition_se`` chain 0, then chain 1
   * - 4
     - ``clk``
     - 3,340
     - the top's own ``clk`` flops
   * - 5
     - ``ring_clk``
     - 230
     - the ring node's ``ring_clk`` flops

The partition's chains are stitched by location after placement. From release 1.4 the top's chains 4 and 5 are stitched again once its clock tree is built, depth first along the tree, so that neighbours in a chain share their clock leaf or nearest branch point. The order is that of the final netlist. From release 1.5 chain 4 holds the dropout flag, a used spare flop. In release 1.5 it is ``spare_15_flop``, between ``u_scorer.outstanding[7]`` and ``u_scorer.outstanding[8]``. On the layouts after release 1.5 (commit 72015f9 and later) the patch takes ``spare_14_flop``, between ``u_load.armed`` and ``u_load.queue_count[0]``. The lengths above are those that the scan check traces on the final netlists of both levels of the current layouts, which release 1.5's share, and the scan shift simulation shifted a pattern through all six chains in the release 1.5 run of ``make signoff`` and in the run on the current layouts (``make partition-scan-sim``, ``make top-scan-sim``; run record "Layouts after release 1.5, signed off again"). They must be traced again on any netlist delivered later.

Spare cells
-----------

From release 1.4 both levels hold spare cells for metal-only changes: 24 groups in each partition and 30 at the top, named ``spare_NN_KIND``, each with twelve gates, one scan flop with reset (``sg13g2_sdfrbpq_1``) and its tie cells. Their inputs are tied and their outputs open. The gates and ties are dont_touch, and the flops are clock sinks on the tree and stay off the scan chains until used. ``runs/spare_map_raycast_partition.csv`` and ``runs/spare_map_raycast_top.csv`` give every spare's cell, group and place. Equivalence and the scan check treat unused spares as extra cells with no load, so a netlist that uses one must be checked again. Release 1.5 uses six spares of the top's group 15 for ``STATUS.dropout_seen`` (the maps mark them ``used``), and none in the partition.

Views
-----

``make handoff`` writes the views of both levels from the final databases that the whole sign-off judged, under ``build/handoff/raycast_top/`` and ``build/handoff/raycast_partition/``. The views are built, not committed. ``build/handoff/MANIFEST.txt`` is generated with them. It names the commit and the sign-off run of each level, gives each file's size and SHA-256, and the target fails on a missing or empty view.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files of each level
     - contents
   * - GDS
     - ``LEVEL.gds``
     - The top's has the partition's cells merged in, as sign-off reads it.
   * - LEF abstract
     - ``LEVEL.lef``
     - Outline, signal pins with their antenna areas, supply pins, and one obstruction over the whole outline on each layer that the level uses.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models of the routed layout at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each written in a session of its own from sign-off's SPEF of that corner, in ``func``. The partition's are the same files that the top's flow and the top's sign-off read. The kit's SRAM views at fast are for -55 C.
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - The final netlist without and with supply pins. Both leave out the filler cells, which have no signal pins.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Sign-off's own extraction of the same layout, at maximum, nominal and minimum RC.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, for ``func`` and ``shift`` at ``slow``, ``typ`` and ``fast``
     - The level's constraints for one mode and one corner, written out resolved. The partition's are the one budget set for all four placements.
   * - reports
     - ``clock_latency.rst``, ``partition_budgets.rst``
     - Copies of the generated run records "Clock latency by sink group" and "Partition budgets".

Each SDC file serves its own corner and must be read with the Liberty and SPEF of that corner. Sign-off reads a level's SDC in one session for each mode and corner, and the register whose clock arrival is nearest the mean differs from corner to corner. The hand-off writes every file in the same way, from a session of that mode with that corner alone, so each port budget names the reference register of its own corner. The drivers name a cell without a library (``sg13g2_buf_4`` in the partition, ``sg13g2_buf_2`` at the top), so each resolves in the standard-cell library of whichever corner is loaded. ``make handoff-sdc-check`` reads every file back in a session of its corner, on the hand-off netlist with the hand-off SPEF of that corner, and compares it, port by port, with the level's own SDC read there: input and output delays with their clocks and reference pins, drivers with the slew that they give, and loads. It fails when a loaded driver of the netlist finds no parasitics in the SPEF.

The Liberty views are written in ``func`` only. To time ``shift``, an integrator reads the hand-off netlist and SPEF with the ``shift`` SDC of each corner, or writes views of its own from them in ``shift``.

To time both levels flat, link ``raycast_top.v`` with ``raycast_partition.v``, read the top's SPEF, read the partition's SPEF once for each instance under its instance path, and read the top's SDC of the same mode and corner.

Checks skipped and open
-----------------------

- Density and fill. Neither level has fill, and the whole sign-off of each level leaves the kit's density rules out. They were run once on the unfilled GDS of each level, where minimum densities alone fail, and section Fill says what the SoC's fill must add. The density of the filled layout is checked only by the SoC.
- Timing views. The timing models leave out path exceptions given with ``-through`` or ``-to``. The top's constraints use ``-to`` only in the bounds between ``clk`` and ``ring_clk``, which cover paths between registers inside the block, so an exception that the SoC sets through or to the engine's ports must stand in the SoC's own constraints. The views are written for ``func``, so ``shift`` must be timed on the netlist with the SPEF and the ``shift`` SDC where the views do not suffice. The reset bound reads about 0.9 ns looser in the view than in flat timing and must be checked on the netlist too. ``make handoff`` compares the views of both levels with flat timing in ``func`` and in ``shift`` (setup at slow, hold at fast, and both at typical for the typical views), holds every clock-to-output table of a fast view below the slow view's and of a typical view between the two, and fails when a comparison leaves its bound (run record "Timing views against flat timing").
- Joint inputs across instances. A timer that counts the inputs of a gate that carry one signal as switching together sees, in flat timing, that outputs of several partition instances are one signal (each instance's ``map_write_ready`` holds 1 after reset), and slows the gate where they meet. Through the views it cannot. A top timed on the partition's views may therefore read up to 0.10 ns more slack than flat timing on paths through such a gate; ``make handoff`` fails above that (the joint-input share in the run record "Timing views against flat timing"), and on release 1.3's layouts the share is at most 0.057 ns, on the map-write outputs in ``func``. The engine's own flat timing keeps joint inputs. An SoC that gathers outputs of several engines, or of one engine's ports that carry one signal, in one gate should time those paths flat.
- DRC and LVS of the top. The top's sign-off reads each partition and each SRAM as a black box. Its pins, and the spacing and shorts to its metal, are checked at the top. The partition's inside is checked by its own DRC and LVS, which passed on the same GDS file, and the SRAMs' layout is the kit's.
- Scan. Only ``func`` and ``shift`` are timed, so capture with ``test_mode`` high and ``scan_en`` low is not timed in a mode of its own. No test patterns and no fault coverage are delivered.
- Current density. Sign-off does not judge current density. The project's own check (``make current-density``) holds the currents of sign-off's drop analysis in every supply segment and via of both levels, the feed points and the vias onto the partition pins included, to the technology LEF's DC limits, at the workload and at a toggle rate of 0.5 on every net (run record "Current density of the power grid"). The cut layers' limits are read per cut, as the kit's process specification rates its vias (section Maximum Current Densities), and each cut layer has one cut size. The ratings hold for 105 °C. Signal and clock nets are not held to a current limit.

Antennas
~~~~~~~~

Both levels are clean under the router's own per-layer antenna check on the final database (0 net and 0 pin violations) and under sign-off's antenna check, which applies the technology LEF's rules. The top has 867 ``sg13g2_antennanp`` diodes, 861 of them beside the partition pins, and the partition none. The LEF abstracts state each signal pin's gate and diffusion area, so the SoC's router can repair the nets that it adds at the block's pins.

The kit's KLayout antenna deck sets its diode flag once for a whole net, after all metals up to TopMetal2 are joined, and then applies the with-diode ratios to the lower metals too. A diode that only a higher metal joins to a gate therefore counts for Metal1 to Metal4 although it protects nothing while they are etched. The SoC should take this into account where its wires reach the block's input pins: a diode belongs on the same or a lower metal as the long wire. The deck itself, run unmodified on the top's GDS, found no marker (run record "Antennas").
