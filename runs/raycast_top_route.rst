Top: first routed runs
======================

These runs took the top from its placement through the clock tree, routing and the GDS, on the
routed abstract of the partition at ``LANES`` = 5 (1,271.52 x 1,149.12 um). The die is 2,964.00 x
2,388.48 um. The last run has 12,389 standard cells besides the antenna diodes, and 311,785 um2 of
cell area with them, fill left out. At placement the spine's rows were 51.7 % full, and the west
channel's held 180 port buffers and repeaters at 1.9 %.

Clock tree
----------

The tree builder takes each partition clock pin as a sink whose latency is the partition's own
insertion delay, read from the max clock tree path of the partition's timing view. It drives the
trunk from the west pin through the channel in three buffers (the second about halfway along the
channel) to one buffer near the spine centre, which drives the four partition clock pins from 190 to
270 um away. The pins lie 381 um apart across the spine, so no point is much nearer to all four. It
then delays the top's registers and memories to the same total. The figures below are from the last run, at slow in functional mode, midway between
early and late arrival. The partition's registers are its pin's arrival plus the view's min and max
clock tree path at the pin's transition.

.. list-table::
   :header-rows: 1

   * - sink group
     - sinks
     - least (ns)
     - most (ns)
     - spread (ns)
   * - partition clock pins
     - 4
     - 1.180
     - 1.181
     - 0.001
   * - partition registers and banks (view)
     - 4 partitions
     - 3.295
     - 3.569
     - 0.274
   * - top registers
     - 3,343
     - 3.385
     - 3.640
     - 0.255
   * - top port registers
     - 212
     - 3.454
     - 3.640
     - 0.187
   * - spine memory clock pins
     - 5
     - 3.385
     - 3.458
     - 0.073
   * - every sink of both levels
     - 3,356
     - 3.295
     - 3.640
     - 0.346
   * - ``ring_clk`` registers (own tree)
     - 230
     - 1.078
     - 1.107
     - 0.029

At fast the same sinks lie between 1.398 and 1.525 ns. The memory clock pins lead their capture
flops by 0.05 to 0.22 ns, and their clock transition is at most 0.08 ns. With the 5 % derates, the
timer puts the latency between 3.22 ns (early) and 3.82 ns (late) over all sinks at slow. The tree
comes close to the plan (1.3 ns of trunk and 3.5 ns in all) only since the last abstract. Before it,
the partition's view gave 1.59 to 1.82 ns of insertion, the trunk reached its pins at 0.44 ns and
every sink lay between 2.03 and 2.35 ns.

Spine rows at the partition edges
---------------------------------

The first route left 648 violations, every one on Metal1 at the inner edges of the partitions:

::

   violation type: Short
       srcs: net:VSS inst:u_partition_sw
       bbox = (1291.6800, 733.1000) - (1291.6800, 733.5400) on Layer Metal1

The spine's rows began right at the partitions' edges, and the abstract blocks Metal1 up to its
outline, so every rail and the pins of the cells at the row ends touched it. The spine's rows now
stop two sites (0.96 um) short of the partitions. The next route was clean.

Global route
------------

With the adjustment of 0.5 on Metal3 that the partition uses, the first placement left 67 gcell
edges over their adjusted capacity, most of them in the west channel, all with free tracks. Metal3
now keeps more of its tracks (0.3), and the channel has had none over since. The last full global
route has 8 edges over their adjusted capacity, all with free tracks, most of them in the last gcell
column before the eastern partitions' ports. No edge is over its real capacity. In the middle of the channel 92 nets
cross on 145 Metal3 tracks and 81 on 167 Metal5 tracks.

Antennas at the partition pins
------------------------------

The router's antenna check found nothing, but sign-off's failed one partition input:

::

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net1154 on Metal4 at u_partition_se/map_write_data[51]
     (ratio 217.40, at most 200.00)

The two checks read the abstract's pin areas differently. The route stage now places an
``sg13g2_antennanp`` beside every partition input and every gate that a partition drives (861
diodes, 4,687 um2) before global routing. Sign-off's antenna check then passed, and the kit's deck
with the diode credit taken out, run on the GDS, found no marker.

GDS of the mirrored partitions
------------------------------

The first whole sign-off failed ``lvs:gds/cells``. The GDS had the three mirrored partitions one
partition width away from their places in the DEF:

::

   u_partition_nw (raycast_partition) is not at (655.92, 1803.84) in the GDS,
   only the GDS has a raycast_partition at (-615.60, 1803.84)

The partition's LEF was named by a relative path, which the DEF reader takes from the DEF's folder.
It found no LEF for the partition and gave the cell no size, so each mirrored copy was placed about
a zero-sized outline. The GDS merge now makes every LEF path absolute.

Port buffers
------------

After the new abstract, ``electrical:port_buffers`` failed on ``load_type[1]`` and ``load_valid``,
whose buffers repair had taken out. The placement and every later stage now keep port buffers, and
the next run passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - diodes, old abstract
     - last run
   * - partition view, insertion at its pin's transition
     - 1.59 to 1.82 ns
     - 1.59 to 1.82 ns
     - 2.12 to 2.39 ns
   * - setup slack, flow / sign-off
     - +0.871 / not run
     - +1.060 / +0.987 ns
     - +0.776 / +0.721 ns
   * - hold slack, flow / sign-off
     - +0.105 / not run
     - +0.103 / +0.088 ns
     - +0.100 / +0.078 ns
   * - clock insertion at slow, every sink
     - 2.39 to 2.84 ns
     - 2.03 to 2.35 ns
     - 3.30 to 3.64 ns
   * - spread over every sink, slow
     - 0.46 ns
     - 0.32 ns
     - 0.35 ns
   * - hold cells
     - 67, 0.25 % of cell area
     - 109, 0.39 %
     - 63, 0.22 %
   * - router violations
     - 648
     - 0
     - 0
   * - antenna violations, router / sign-off
     - 0 / not run
     - 0 / 0
     - 0 / 0

The flow from the placed netlist to the GDS takes about a minute.

Sign-off
--------

The whole sign-off of the last run passed slack, clocks, electrical, antenna, routing, grid, power
and ir among others. Setup slack is +0.721 ns and hold +0.078 ns, both on the partition's timing
views. The workload draws 155.6 mW at typical, 135.8 mW of it in the partitions at the figure of
the partition's own sign-off, and the static drop is 0.14 % on VDD and 0.12 % on VSS against 1.5 %.
These failed:

::

   FAIL  crossings    fail unlisted/func: 2548 crossings with no [[crossing]] entry
   FAIL  equiv        fail registers: 3541 of 3568 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail macros: 55 of 1454 macro inputs differ from the RTL
   ERROR lvs          error inside/raycast_partition: nothing shows that this macro is clean

The configuration has no [[inserted]] entry for the scan that the layout adds. With one that holds
``scan_en`` at 0, in a scratch copy of the configuration, equiv and rtl both passed. The crossings
need the design's [[crossing]] entries. lvs needs a whole sign-off of the partition's current GDS in
which drc and lvs pass. These stand as pending rows. drc was still running when this was written.

What was not checked: timing across both levels flat (the top is timed on the partition's views),
the kit's density rules, and the drift of the partition: the top must be rebuilt whenever the
partition's abstract changes, as it did during these runs.
