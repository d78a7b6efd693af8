Fixed outlines
==============

Before this change the partition's floorplan derived its width from the netlist's cell area at run
time, and the top derived its die from the partition's view. After the RTL freeze that made the whole
top depend on the netlist: an ECO or a synthesis setting that moved the cell area by a few hundred
um2 would have moved the partition's width, and with it every instance, channel and pin of the top.

The floorplan scripts now hold the outlines as fixed values:

- partition: die 1,271.52 x 1,149.12 um, core from (9.60, 7.56) to (1,231.68, 1,141.56) um, banks at
  the same derived positions inside the fixed core
- top: die 2,964.00 x 2,388.48 um, the four partitions and the four spine SRAMs at fixed positions

The partition's stage still computes the rows that the netlist would fill at placement (every flop
at its scan twin's area, 7 % for placement's buffers) and stops above 52 %. The top's stage stops when
the partition's view has another size, or when the margins no longer add up to the fixed die.

::

   floorplan: cells 349247 um2 with scan, 373694 um2 at placement, rows 718740 um2 (bank column 234386 um2,
   strip 427.12 um), 51.99 % of the rows, die 1271.52 x 1149.12 um

The self-test ``make own-outline-self-test`` adds 2,000 four-input AND gates to a copy of the netlist
and must stop the stage. It did:

::

   Error: floorplan.tcl, 71 the netlist would fill the fixed rows past 52 % at placement: cells 381906 um2
   with scan, 408639 um2 at placement, rows 718740 um2 (...), 56.85 % of the rows, die 1271.52 x 1149.12 um

Rebuilt layouts
---------------

Both levels were rebuilt from synthesis to the final database in a scratch build folder with the new
scripts and compared with the final DEFs of the signed-off layout (the clean-checkout run of commit
86cfe29, rebuilt unchanged at 589a17a).

.. list-table::
   :header-rows: 1

   * - level
     - DIEAREA
     - COMPONENTS of blocks (SRAMs, partitions)
     - PINS
     - whole DEF
   * - partition
     - equal
     - equal (4 banks)
     - equal (194 pins)
     - byte for byte equal
   * - top
     - equal
     - equal (4 SRAMs, 4 partitions)
     - equal (140 pins)
     - byte for byte equal

A first version of the top's script wrote the die's height as a literal and took the eastern
partitions' positions from half of it. The sum of the margins and the literal differ in the last bits
of the floating-point value, so one rounding to the 0.48 um grid went the other way, and
``u_partition_ne`` and the poses SRAM moved 0.48 um north. The positions of the partitions and of
the spine SRAMs are therefore written out as fixed values too, and the rebuilt top then equalled the
signed-off one.
