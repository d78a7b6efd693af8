Partition: lanes in the lane rows
=================================

These runs decided how the partition's placement stage treats the rows between the two bank pairs,
at ``LANES`` = 5, on the frozen outline (1,271.52 x 1,149.12 um) and the same netlist. Each variant
ran from the power grid through the GDS; the figures are the flow's own reports and the project's
floorplan check on the routed DEF.

The failing runs
----------------

Two results of the previous flow stood open:

- At placement, before the clock tree, the worst setup slack read -1.603 ns. The paths started at the
  crossbar's grant registers and ran through select nets of the return multiplexers. One of them, a
  ``sg13g2_nor2_1`` in the north band, drove eight ``sg13g2_a22oi_1`` loads in the south band, 586 um
  away across the lane rows, at 0.255 pF and a 3.26 ns slew:

  ::

     _19058_/Y (sg13g2_nand2_1)    0.019 pF  0.305 ns   0.511   1.289 v
     _19063_/Y (sg13g2_nor2_1)     0.255 pF  3.256 ns   2.399   3.688 ^
     _19238_/Y (sg13g2_a22oi_1)    0.129 pF  1.847 ns   2.905   6.594 v
     ...
     lanes[0].u_lane.s4_clearance[7]$_DFF_P_/D                  9.293
     -1.603   slack (VIOLATED)

  The placement stage ran ``repair_design`` only; setup was first repaired behind the clock tree.
  The lane rows, where a repeater on this net would stand, were under a hard placement blockage.

- Once routed, the inner strip was at 68.1 % against the 65 % region bound of the floorplan check,
  since the strip held all five lanes and the clock tree and hold repair added 4.4 points.

Both come from the same choice: the lane rows were kept for wires (run record "Partition: first
routed runs", section "Global route"), where the plan gives them to the lanes.

Variants
--------

Every variant also repairs setup at placement (``repair_timing -setup`` with 0.1 ns in hand, after
``repair_design`` and legalisation). Run B alone kept the old blockage and stopped at placement.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 18 8 8

   * - lane rows
     - placed worst setup (ns)
     - strip placed
     - lane rows placed
     - strip routed
     - global route: gcell edges over their adjusted capacity (all with free tracks)
     - routed setup / fast hold (ns)
     - route violations
   * - hard blockage, no repair at placement (previous flow)
     - -1.603
     - 63.7 %
     - 0 %
     - 68.1 %
     - 532 edges, 667 tracks
     - +0.535 / +0.085
     - 0
   * - B: hard blockage
     - +1.069
     - 63.7 %
     - 0 %
     - not routed
     -
     -
     -
   * - A: soft blockage
     - +1.122
     - 63.5 %
     - 0.2 %
     - 67.6 %
     - 301 edges, 1,303 tracks
     - +0.597 / +0.054
     - 0
   * - C: blockage at 40 % density
     - +1.121
     - 62.5 %
     - 0 %
     - 65.8 %
     - 821 edges, 3,999 tracks
     - +0.694 / +0.050
     - 0
   * - D: no blockage (chosen)
     - +1.121
     - 57.9 %
     - 46.9 %
     - 61.9 %
     - 561 edges, 1,474 tracks
     - +1.059 / +0.063
     - 0

Repair at placement alone (B) mends the placed slack: the clock tree stage's repair had been mending
the same paths later. The soft blockage keeps global placement out of the rows and lets only a few
repair buffers in, so the strip stays over its bound. The placer treated the blockage with a 40 %
density limit as a full one. With no blockage the lanes take the rows at 46.9 %, the bands fall to
33.6 % and 35.4 %, and the strip to 57.9 %.

Run D routed without a violation and no gcell edge over its full capacity. In the run that overflowed
by 7,117 tracks with lanes in these rows (run record "Partition: first routed runs"), the east margin
was 10 um and the capture regions 40 um; the margin of 39.84 um and the regions of 22.68 um came
later. No run separates which of the two lets the rows route now.

Result
------

The flow keeps variant D: the lane rows are open to the lanes, and setup is repaired at placement.
From the flow's reports of the committed flow (``make partition-final``):

- placed worst setup +1.121 ns at slow with ideal clocks, no failing endpoint;
- regions routed: strip 61.9 %, bands 39.6 % and 36.5 %, lane rows 47.8 %, partition 55.3 % of the
  rows (``make region-utilization``, floorplan check passed);
- farthest read capture flop 30.3 um from its read-data pin (67 um before);
- routed setup +1.059 ns at slow, hold +0.063 ns at fast, 0 route violations.

The top placed on the new abstract at +0.411 ns worst setup and routed at +1.064 ns setup and
+0.100 ns hold (flow reports, ``make top-final``).
