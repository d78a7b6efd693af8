Partition: first routed runs
============================

These runs took the partition from placement through the clock tree, routing and the GDS, first at
``LANES`` = 4 and then at ``LANES`` = 5. The outline is sized from the netlist for 52 % utilization
(cell area over the rows left beside the banks' keep-outs), so it moved from the plan's 1,220 um
width to 1,161 um at ``LANES`` = 4 and to 1,271.52 x 1,149.12 um at ``LANES`` = 5.

Global route
------------

The first global route stopped with overflow on more than 13,000 gcell edges. The router warned that
673 nets had to cross the edge of the area from (0.0, 151.2) to (1114.1, 324.0) um, where it counted
146 tracks, and ended global routing with congestion as an error.

The cause was the power grid. Each Metal5 strap lay along a Metal1 rail of its own net, and the
connection between the two layers put a via stack under the whole strap, 1,095 um long on ten rows
and 300 um long on thirty more. These walls closed Metal2 and Metal4 over the full width every
60 um. The rails now join the grid only where the TopMetal1 straps cross them, and Metal5 straps run
only over the banks, where they still cross the banks' Metal4 supply pins.

With the walls gone, 7,117 tracks of congestion were left. Most of it was horizontal, at the west end
of the lane rows between the bank pairs: lane logic placed there sent every wire to the rest of its
lane through the 130 um gap. The rest was vertical, in the 10 um margin east of the banks, where wires
between cells in the lane rows and both bands went round the banks, which close Metal2 and Metal4.
We keep the lane rows free of cells with a placement blockage, so that they carry wires only, and
keep an east margin of 39.84 um as a plain channel for the wires between the two bands.

.. list-table::
   :header-rows: 1

   * - global route (adjustments 0.65, 0.5, 0.15)
     - congestion (tracks)
     - gcell edges short
   * - Metal5 straps on the rails
     - about 19,000
     - 12,600
   * - rails to TopMetal1 only
     - 7,117
     - 1,250
   * - lane rows at 10 % during placement
     - 921
     -
   * - lane rows empty, 28.8 um east margin
     - 340
     -
   * - lane rows empty, 39.84 um east margin
     - 0 (6 edges over their adjusted capacity, all with free tracks)
     - 0

The inner strip now holds the lanes at 69 % (``LANES`` = 5) while the bands hold 25 to 27 % and the
lane rows none. The partition as a whole is at 52.1 %.

Hold after routing
------------------

The clock tree stage repairs hold with 0.1 ns in hand, but extraction moved the banks' clock pins
about 0.1 ns later than the placement estimate, and the map write data missed hold at the banks'
data pins:

::

   Startpoint: u_map_write.word[60]$_DFF_P_   Endpoint: banks[0].u_bank.u_sram.u_macro
   func_slow   -0.192   slack (VIOLATED)
   shift_fast  -0.082   slack (VIOLATED)

Hold is now repaired again after detailed routing on extracted wires (``repair_routed_timing`` with
0.05 ns in hand), which added 325 delay cells and left +0.166 ns at slow and +0.055 ns at fast.

Port buffers
------------

The first whole sign-off failed ``electrical:port_buffers`` on ``dispatch_valid``,
``map_write_valid`` and ``result_ready``, which met logic with no buffer. Every port now gets a
buffer after the scan chains are stitched, and repairs keep it. The next ``slack,electrical`` run
passed both checks.

Capture regions
---------------

The partition's own floorplan check holds each region to 65 %, and with the lane rows empty the
inner strip came to 69.2 %. The capture regions of the banks' read data were 40 um high, four of
them in the two 120 um bands, and the placer keeps other cells out of a region, so the bands were
only a quarter full. Regions of six rows (22.68 um) leave the bands room for the lanes' bank side.
Narrower regions (15.12 um) spread the capture flops up to 204 um from their pins and put buffers in
front of them, and 30.24 um left the strip at 65.8 %.

.. list-table::
   :header-rows: 1

   * - capture region
     - strip
     - bands
     - farthest capture flop
     - read stage slack (routed, slow)
   * - 40 um
     - 69.2 %
     - 25 %, 27 %
     - 28 um
     - +1.19 ns
   * - 22.68 um
     - 63.7 %
     - 45 %, 41 %
     - 67 um
     - +0.88 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES`` = 4, first sign-off
     - ``LANES`` = 5, 40 um regions
     - ``LANES`` = 5, 22.68 um regions
   * - cells (synthesized)
     - 11,459
     - 14,168
     - 14,168
   * - die
     - 1,161.12 x 1,149.12 um
     - 1,271.52 x 1,149.12 um
     - 1,271.52 x 1,149.12 um
   * - utilization at placement, strip
     - 51.8 %, 74.3 %
     - 52.1 %, 69.2 %
     - 51.9 %, 63.7 %
   * - setup slack, flow / sign-off
     - +0.486 / +0.457 ns
     - +0.836 / +0.776 ns
     - +0.535 / +0.466 ns
   * - hold slack, flow / sign-off
     - +0.082 / +0.053 ns
     - +0.076 / +0.049 ns
     - +0.085 / +0.085 ns
   * - insertion delay at slow, registers and bank clock pins
     - 1.80 to 2.08 ns
     - 1.61 to 1.84 ns
     - 2.14 to 2.41 ns
   * - spread at slow, bank clock pins included
     - 0.28 ns
     - 0.24 ns
     - 0.27 ns
   * - bank clock pin ahead of its capture flops
     - 0.06 to 0.12 ns
     - 0.12 to 0.13 ns
     - -0.09 to 0.19 ns
   * - bank clock transition (slow)
     - 0.08 ns
     - 0.04 ns
     - 0.09 ns
   * - hold cells
     - 846, 3.6 % of cell area
     - 908, 2.8 % of cell area
     - 1,315, 3.6 % of cell area
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The tree builder gives 1.6 to 2.4 ns from run to run, near the 2.2 ns of the plan, with no delay
added at the root. In the last run the north pair's clock pins come 0.08 ns after their capture
flops, not ahead of them, which costs read margin and adds hold cells at the banks' inputs (711 in
the routed repair). The longest repeater runs are 20 deep on a reset net and 14 on ``scan_en``,
both buffer trees of high fanout, and no repair chain failed.

Sign-off
--------

The whole run on the ``LANES`` = 5 layout passed 24 checks, DRC, LVS, routing, antennas, slack,
clocks and the drop (0.05 % with the supplies at the TopMetal1 pins) among them, and failed four:

::

   FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]]: result_data[30], result_data[31]
   FAIL  crossings    fail unlisted/func: 163 crossings with no [[crossing]] entry: rst_n (asynchronous) ...
   FAIL  equiv        fail registers: 3663 of 3955 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 3908 of 3917 registers' next states differ from the RTL
   SIGNOFF FAIL raycast_partition (not signed off): 24 passed; failed: equiv, rtl, structure, crossings

None of them is in the layout. The two top bits of ``result_data`` are zero by the result format,
``rst_n`` is the top's synchronized reset, and the scan chains are stitched at layout, so each needs
its entry in the configuration (``[[allow]]``, ``[[crossing]]`` and ``[[inserted]]`` with
``scan_en`` held at 0). A trial configuration with these three entries passed structure, crossings,
equiv and rtl on the same layout. The sign-off figures are clock latency 1.76 ns (mean, slow), clock
skew 0.26 ns, port skew 0.18 ns, clock slew 51 ps, power 33.9 mW and 396,365 um2 of cells.

What was not checked: the density rules of the kit (sign-off ran without them), the abstract's
antenna figures at the top, and the stricter antenna deck of the closing notes.
