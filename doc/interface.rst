Interface
=========

The engine is seen from outside through four groups of ports on ``raycast_top``: the load stream, the weight stream, the register ring and the test ports. Each hardened ``raycast_partition`` is seen by the top through its dispatch, result and map-write ports. This note gives what a testbench needs to check the design at those ports. The numerical rules of the trace and the score are in the specification (section "Function") and are repeated here only where a port carries them.

Conventions
-----------

- A valid/ready port transfers one word on every rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. A sender never drops ``valid`` or changes the data while ``valid`` is high and ``ready`` is low.
- A sender raises ``valid`` as soon as it has a word, without waiting for ``ready``. A receiver may wait for ``valid`` before it raises ``ready``. The partition's dispatch port is the one exception (section Partition ports).
- Cells are 10 cm. Distances are in quarter cells unless a field says otherwise.
- Angles are binary angles of 16 bits: 65,536 units make a full turn, and the angle counts anticlockwise from the +x axis.
- All multi-byte values are little-endian. Bit 0 is the least significant bit.
- No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` is low (and for the synchronizer's two cycles after it rises), ``load_ready``, ``weight_valid`` and the partitions' ready and valid outputs are low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - ``clk``
     - load stream handshake
   * - ``load_type[1:0]``
     - in
     - ``clk``
     - kind of the load word (table below)
   * - ``load_data[63:0]``
     - in
     - ``clk``
     - load word
   * - ``weight_valid``, ``weight_ready``
     - out, in
     - ``clk``
     - weight stream handshake
   * - ``weight_data[31:0]``
     - out
     - ``clk``
     - log-weight of one particle, two's complement
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - ring byte and frame flag from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - ring byte and frame flag to the next node
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - holds internal resets inactive and opens every clock gate
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - per chain
     - scan chains (section "Scan chains")

In functional operation ``scan_en`` and ``test_mode`` are low.

Load stream
-----------

The host sends tables and the map over the load stream after arming a load over the ring (register ``LOAD``). ``load_ready`` is low unless a load is armed. An armed load takes exactly ``count`` words of its type, written to consecutive addresses from ``base``, and then disarms itself, so ``load_ready`` falls after the last word.

An armed load takes one word in every ``clk`` cycle in which ``load_valid`` is high, so ``count`` words offered back to back are taken in ``count`` cycles. A load whose type differs from that of the last word counted before it takes one cycle more, because ``load_ready`` is low in the cycle after its first word. After a core reset the last word counted is taken to be a map word.

.. list-table:: Load types
   :header-rows: 1
   :widths: 10 18 16 56

   * - type
     - memory
     - addresses
     - word layout
   * - 0
     - map
     - 0 to 2,047
     - ``load_data[8i+7:8i]`` is the clearance of cell x = 8k + i of row y, for word address {y[6:0], k[3:0]}
   * - 1
     - ranges
     - 0 to 255
     - ``[15:0]`` range of beam 2a, ``[31:16]`` range of beam 2a + 1, in quarter cells, 0 for a beam without a return; ``[63:32]`` ignored
   * - 2
     - poses
     - 0 to 255
     - pose of particle a: ``[13:0]`` x and ``[29:16]`` y in cells with 7 fraction bits, ``[47:32]`` heading; other bits ignored
   * - 3
     - tables
     - 0 to 271
     - addresses 0 to 255: direction entry a, ``[11:0]`` cosine and ``[27:16]`` sine of a x 90/256 degrees, unsigned with 11 fraction bits (0 to 2,048); addresses 256 to 271: likelihood entries 4(a - 256) + j in ``[16j+15:16j]``, signed

A map cell holds the clearance to the nearest obstacle in quarter cells (0 to 255). A clearance under 4 is an obstacle.

Outcomes where words meet:

- A word whose ``load_type`` differs from the armed type is accepted, dropped, not counted, and sets ``ERROR.type_mismatch``.
- Words offered while no load is armed wait, because ``load_ready`` is low.
- A core reset disarms the load. Words after the reset wait until a new load is armed. The count of the interrupted load is lost, so the host arms the remainder again.
- Map words are written to all four partitions, and each partition takes a map-write word in every cycle (section Partition ports).
- A load of type 1, 2 or 3 writes the spine memory or the likelihood table one cycle after its transfer.

Weight stream
-------------

After the last result of a scan has been added to its particle's log-weight, the engine sends one word per particle, particles 0 to P - 1 in order. ``weight_data`` is the sum over the particle's beams of the likelihood entries that the beams selected, each sign-extended from 16 to 32 bits, with the sum wrapping at 32 bits. The stream waits as long as ``weight_ready`` is low, and the next scan cannot start before its last word is taken. A core reset ends the stream.

Register ring
-------------

The ring carries frames of bytes at one byte per ``ring_clk`` cycle. ``ring_in_frame`` is high for every byte of a frame, and frames are separated by at least one cycle with the flag low. A request frame has seven bytes:

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 10 20 70

   * - byte
     - name
     - content
   * - 0
     - node
     - destination node; this node answers to 0x21
   * - 1
     - command
     - bit 7 write, bits 6:0 register address
   * - 2 to 5
     - data
     - write data, or read data in the answer, little-endian
   * - 6
     - status
     - 0 in a request; in the answer bit 0 done, bit 1 error

The node passes every frame through with a delay of exactly 10 ``ring_clk`` cycles, byte for byte, including the frame flag. ``ring_out_data`` is 0 while ``ring_out_frame`` is low. A frame of seven or more bytes whose byte 0 is 0x21 is answered in place: the node starts the register access once byte 6 has arrived, puts the read data into bytes 2 to 5 of a read, and sets byte 6 to the status. Bytes after the seventh pass unchanged. A shorter frame, or one for another node, passes unchanged.

Every frame addressed to the node gets exactly one answer, ten cycles after it arrived:

.. list-table:: Ring answer status
   :header-rows: 1
   :widths: 20 80

   * - status
     - when
   * - 0x01 done
     - the access was made (read data valid, or the write took effect)
   * - 0x02 error
     - the access was not made: the core is in reset or was reset during the access, the previous access to this node has not finished, the core did not answer within three ``ring_clk`` cycles of the edge that took byte 6 (specification, section Ring node), the address is not a register, the register is read-only, or the write was refused (table of registers). A write that the core answered too late may still take effect, which can happen only with ``clk`` far below its frequency

Bytes 2 to 5 of a read answered with error are passed unchanged. A ring reset clears the node: frames in flight are lost, ``ring_out_frame`` stays low, and after the reset the node ignores ``ring_in`` until it has seen ``ring_in_frame`` low for one cycle, so a frame cut by the reset is never parsed. A frame that begins within three ``ring_clk`` cycles after ``ring_rst_n`` rises is lost whole, as is one cut by the reset. A core reset alone leaves the ring forwarding. An access that meets a core reset is answered with error, unless the core acknowledged it before the reset reached the ring half; that access is answered done. An access is never made twice.

Registers
---------

Registers are in the core clock domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x52434531
   * - 0x01
     - ``CONTROL``
     - W
     - bit 0 ``start``: start a scan (writing 0 does nothing); reads as error
   * - 0x02
     - ``STATUS``
     - R
     - bit 0 ``armed``, 1 ``pending``, 2 ``running`` (scan start to the last weight word), 3 ``map_loaded``, 4 ``ranges_loaded``, 5 ``poses_loaded``, 6 ``directions_loaded``, 7 ``dropout_seen`` (from release 1.5); ``[27:16]`` ``remaining``, words left in the armed load. ``remaining`` reads 0 while no load is armed; ``pending`` and ``running`` are never 1 together
   * - 0x03
     - ``LOAD``
     - RW
     - ``[11:0]`` ``count`` (1 to 2,048), ``[23:12]`` ``base``, ``[25:24]`` ``type``; a write arms the load; reads back the last accepted write (reset 0)
   * - 0x04
     - ``PARTICLES``
     - RW
     - ``[8:0]`` ``count``, particles P, 1 to 256 (reset 1)
   * - 0x05
     - ``BEAMS``
     - RW
     - ``[9:0]`` ``count``, beams B, 1 to 512 (reset 1)
   * - 0x06
     - ``BEAM_ANGLE``
     - RW
     - ``[15:0]`` ``start``, angle of beam 0; ``[31:16]`` ``increment``, angle between beams (reset 0)
   * - 0x07
     - ``MAX_RANGE``
     - RW
     - ``[9:0]`` ``range``, maximum range in quarter cells (reset 1,023)
   * - 0x08
     - ``ERROR``
     - R, W1C
     - bit 0 ``refused``, 1 ``type_mismatch``, 2 ``start_dropped``; writing 1 clears a bit

Unused bits read as 0 and are ignored on write. A refused write changes nothing, sets ``ERROR.refused`` and is answered with error. Refused are:

- ``LOAD`` while a load is armed, a start is pending or a scan is running, or with a count of 0 or a base plus count beyond the type's addresses;
- ``CONTROL`` start while a start is pending or a scan is running;
- ``PARTICLES`` and ``BEAMS`` outside their ranges, and writes of ``PARTICLES``, ``BEAMS``, ``BEAM_ANGLE`` and ``MAX_RANGE`` while a start is pending or a scan is running.

The loaded flags of ``STATUS`` are cleared by a core reset, since a core reset leaves every SRAM's content undefined. A flag is set when a load of its type ends (for type 3, a load that writes an address below 256 sets the directions flag). A flag says that a load ended, not that every address was written. The likelihood table is cleared to 0 by a core reset. A start waits, pending, until no load is armed and every map write has reached the partitions. On the first ``clk`` edge at which both hold, ``pending`` falls and, if all four flags are set, ``running`` rises. Otherwise the start is dropped and ``ERROR.start_dropped`` is set.

Scan
----

A scan scores P particles against B beams. It sends the maximum range to the partitions, clears every particle's first-hit flag, dispatches the P x B beam jobs in the order particle 0 beam 0, particle 0 beam 1, and so on, adds each result's likelihood entry to its particle's log-weight, and streams the P log-weights out. Results come back in any order. The first result of each particle in a scan starts from 0, so no weight is carried over between scans.

A beam whose range is loaded as 0 is a dropout. From release 1.2 it adds 0 to the log-weight, and its job, result and steps are as for any other beam. A range above 1,023 reads as 1,023, beyond any maximum range, and is not a dropout.

From release 1.5, ``STATUS.dropout_seen`` tells whether the current or last scan had a dropout. It is set once the scorer has scored the first dropout result of a scan, so a read during the scan sees 1 from then on. It is cleared when the next scan begins and by a core reset, and ``ring_rst_n`` leaves it unchanged. After the last weight word of a scan it reads 1 if any of the scan's P x B beams was a dropout, and 0 otherwise.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the top's synchronized core reset (asynchronous assertion)
   * - ``dispatch_valid``, ``dispatch_ready``, ``dispatch_data[69:0]``
     - in, out, in
     - beam job
   * - ``result_valid``, ``result_ready``, ``result_data[31:0]``
     - out, in, out
     - beam result
   * - ``map_write_valid``, ``map_write_ready``, ``map_write_data[75:0]``
     - in, out, in
     - map word or setting word
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan chains

Every partition port is registered on both sides: each output comes from a flip-flop, and each input goes to flip-flops through no more than a few gates.

The top hands a job only to a partition whose ``dispatch_ready`` is high (specification, section Beam dispatcher), so a partition raises ``dispatch_ready`` whenever it can take a job, without waiting for ``dispatch_valid``. Beyond its contexts it holds up to three accepted jobs, and ``dispatch_ready`` is low only while those three wait. ``map_write_ready`` rises on the first ``clk`` edge after ``rst_n`` rises and stays high until the next reset, because a map word always drains in the next cycle.

.. list-table:: Partition word formats (most significant field first)
   :header-rows: 1
   :widths: 22 78

   * - word
     - fields
   * - ``dispatch_data[69:0]``
     - particle ``[69:62]``, measured range ``[61:52]`` (quarter cells), dy ``[51:40]`` and dx ``[39:28]`` (signed, 11 fraction bits), y ``[27:14]`` and x ``[13:0]`` (cells, 7 fraction bits)
   * - ``result_data[31:0]``
     - 0 ``[31:30]``, stop reason ``[29:28]`` (0 hit, 1 maximum range, 2 off map), measured range ``[27:18]``, expected range ``[17:8]``, particle ``[7:0]``
   * - ``map_write_data[75:0]``
     - setting flag ``[75]``, word address ``[74:64]``, data ``[63:0]``; with the flag set and address 0, ``data[9:0]`` is the maximum range

Each accepted job gives exactly one result, with its particle and measured range unchanged. Results of different jobs may leave in any order. A setting word with an address other than 0 is accepted and ignored.

Outcomes where requests meet inside a partition:

- Two lanes that read one bank in one cycle at different words: one is granted by rotating priority and the other retries six cycles later. Its result does not change.
- Two lanes that read the same word of one bank in one cycle, at any offsets: both are granted, and each gets its own byte.
- A map write against lane reads: the map write wins the bank, and the lanes retry. A job accepted four or more cycles after a map or setting write was accepted sees the new word and setting. A job in flight at that time may see either at each of its steps. The top never writes the map during a scan.
- A full result queue: a finished job keeps its result and holds its lane context until the queue takes it. Nothing is lost, and throughput falls.
- ``result_ready`` low holds ``result_valid`` and ``result_data``.

Scan chains
-----------

Full scan, with chains kept within one clock domain. In the shift mode ``scan_en`` and ``test_mode`` are high. A partition has two chains, ``scan_in[c]`` to ``scan_out[c]``. At the top, chain j for j = 0 to 3 runs through partition j (``u_partition_nw``, ``u_partition_sw``, ``u_partition_ne``, ``u_partition_se``), its chain 0 and then its chain 1. Chain 4 holds the top's own ``clk`` flip-flops and chain 5 its ``ring_clk`` flip-flops. Chain lengths are given by the netlist and reported by the scan check; the integration notes (section Scan) give them for the current layouts.
