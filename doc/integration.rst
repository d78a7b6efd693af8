Integration notes
=================

The engine is delivered as one hard block, ``raycast_top``, which contains four placed instances of the hardened ``raycast_partition``. The outline is 2,964.00 x 2,388.48 um, with every port and both clocks on the west edge. The ports, registers and their rules are given in the interface note, and the budgets behind the figures below in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - frequency
     - what the SoC provides
   * - ``clk``
     - 118 MHz (8.47 ns), 25 MHz in shift
     - The core clock from the fabric's tree. The engine's insertion delay from the ``clk`` pin is at most 5.1 ns to every flop and SRAM clock pin, with a spread of at most 0.8 ns. The SoC matches its own tree to the mean arrival given in the clock latency report.
   * - ``ring_clk``
     - 25 MHz in both modes
     - The register ring's clock, asynchronous to ``clk``.

Both clocks must run while either reset is held, because each half of the ring handshake clears on the other domain's reset through a synchronizer.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low, may be asserted at any time without a clock edge, and are synchronized inside the engine before release. Each must be held low for at least 160 ns, and they may be released in either order. ``test_mode`` must be low in functional operation, because it holds both resets inactive.

A core reset alone leaves the ring forwarding and answers every access to the engine with error until the core is out of reset. It also leaves every SRAM's content undefined, clears the loaded flags in ``STATUS`` and clears the likelihood table, so the host must load the map, the directions, the likelihood table, the ranges and the poses again before the next scan. A ring reset alone loses the frames in the node and leaves the core running.

Load and weight streams
-----------------------

Both streams are valid/ready ports on ``clk``. Their budgets count from the mean arrival of ``clk`` at the engine's port registers, which the fabric's matched tree stands for, and not from the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - direction
     - delay outside, max
     - delay outside, min
   * - ``load_valid``, ``load_type``, ``load_data``, ``weight_ready``
     - in
     - 3.8 ns
     - 0 ns
   * - ``load_ready``, ``weight_valid``, ``weight_data``
     - out
     - 3.4 ns
     - 0 ns
   * - ``ring_in_data``, ``ring_in_frame``
     - in, on ``ring_clk``
     - 20 ns
     - 0 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - out, on ``ring_clk``
     - 20 ns
     - 0 ns

Inputs are timed as driven by ``sg13g2_buf_2``, and outputs with a load of 20 fF. The load stream can run at one word a cycle, but ``load_ready`` also falls while a partition's map-write port is full, so a map load may run slower. A word whose ``load_type`` differs from the armed type is dropped and sets ``ERROR.type_mismatch``.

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

Scan
----

The engine has full scan with six chains on ``scan_in[5:0]`` and ``scan_out[5:0]``. Chains 0 to 4 are clocked by ``clk`` and chain 5 by ``ring_clk``, so both clocks must pulse during shift, at 25 MHz. ``scan_en`` and ``test_mode`` are held high in shift. ``test_mode`` opens every clock gate and holds the internal resets inactive, so the SoC's test controller sets the state of every flop through the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - flops
   * - 0 to 3
     - ``clk``
     - 3,955 each, through ``u_partition_nw``, ``u_partition_sw``, ``u_partition_ne`` and ``u_partition_se`` in that order
   * - 4
     - ``clk``
     - 3,338
   * - 5
     - ``ring_clk``
     - 230

These are the lengths that the scan shift simulation traced and shifted through the routed netlists of both levels (``make top-scan-sim``, in ``make signoff``). They must be traced again on any netlist delivered later.

Power
-----

The engine is fed at the ends of its TopMetal2 straps on the west and east edges. The block's static IR drop is held to 3 % per rail from those points (1.5 % in the partitions and 1.5 % at the top), so the SoC's own drop up to the feed points comes on top of it. The top routes signals up to TopMetal1, and TopMetal2 carries power, so no SoC routing over the block is planned.

Neither level carries metal or active fill, and the kit's density rules were not run on the block. The SoC's fill must cover the block's area, with the standard cells, the SRAMs and the partitions' own outlines kept clear of added Activ and GatPoly.

Views
-----

The hand-off views of ``raycast_top`` are these:

- GDS, LEF, and Liberty at the slow, typical and fast corners
- the netlist, SPEF and SDC
- the abstract views of ``raycast_partition`` (LEF, Liberty at three corners, GDS), which are needed to read the top's netlist and for flat timing across both levels
- the port budgets of the partition and a clock latency report for each sink group.

The Makefile builds the top's GDS, netlist and SPEF, the partition's views and the clock latency report, and the port budgets stand in the partition's sign-off configuration. ``make top-abstract`` writes the top's LEF and its Liberty at the three corners from the routed layout, one session a corner, in the functional mode. Its timing model leaves out the path exceptions given with ``-through`` or ``-to`` (the crossings' maximum delays), so it can be tighter than the layout on those paths. The top's SDC is its constraint file, with both modes. Every Liberty figure that rests on an abstract or typical-only SRAM model is an estimate. The status of each sign-off check is given in the README.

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
