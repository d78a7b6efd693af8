Spare cells and the top's scan order
====================================

Release 1.4 lays both levels out again from their RTL with spare cells, and stitches the top's scan
chains again once its clock tree stands. The figures below come from the layouts of commit 5e67acf,
which a clean checkout rebuilt with the same final DEFs and databases, and from the probe runs of
sign-off on them (``--only`` with the logic, timing, power and drop checks). Commit 0f0710a then
changed the partition's result-output min budget, which added 35 hold cells to the partition and
moved the slacks; the whole sign-off of the release, on those layouts, is in the run record "Release
1.4".

Spare cells
-----------

``flow/spare_cells.tcl`` runs in each level's placement stage after global placement and the first
scan stitch. It lays an even grid of group centres over each standard-cell region, with neighbouring
centres at most 215 um apart, and puts each group of 18 cells in the free span of two rows nearest its
centre, fixed before detailed placement. The mix and its derivation are in the specification (section
Spare cells).

::

   spares: spare_00 in strip at 96.00 98.28, 0.3 um from its centre
   spares: spare_12 in band_south at 516.00 253.26, 1.2 um from its centre
   spares: 24 groups, 432 cells
   spares: spare_00 in spine at 1482.24 105.84, 115.1 um from its centre
   spares: 30 groups, 540 cells

``make spare-maps`` writes the maps (``runs/spare_map_raycast_partition.csv`` and
``runs/spare_map_raycast_top.csv``) and measures the distances on the final layouts:

::

   raycast_partition: 24 groups, 432 spare cells (0 used), 24 flops, 5182 um2 against 384720 um2 of other standard cells (1.33 % of cell area)
   raycast_partition: over 19331 standard cells, nearest group with gates at most 142.5 um (mean 68.6, farthest _14519_), nearest spare flop at most 151.1 um (mean 69.2, farthest rebuffer1509)
   raycast_top: 30 groups, 540 spare cells (0 used), 30 flops, 6477 um2 against 308512 um2 of other standard cells (2.06 % of cell area)
   raycast_top: over 12543 standard cells, nearest group with gates at most 136.1 um (mean 69.6, farthest rebuffer5226), nearest spare flop at most 142.7 um (mean 69.7, farthest rebuffer1198)

On the layouts of commit 0f0710a the top's figures are 135.0 um and 142.0 um, and the partition's
are unchanged.

Its self-test takes the partition's first ten groups out of the spares, and the check fails at 581.0
um.

The spares pass sign-off's logic checks with no entry: structure, equiv and rtl at both levels, with
the spare flops as extra registers that drive nothing. The project's own proof of the placed
partition netlist against the RTL passes. The scan check lists the spare flops apart:

::

   spare 126 scan flops held off the chains, tied and unloaded
   scan chains of raycast_top: 6 passed, 0 failed

A partition netlist with one spare flop's scan enable wired to ``scan_en`` fails it
(``loose fail 1 scan flops on no chain, such as spare_04_flop``), and ``make own-scan-self-test``
now breaks a netlist that way too.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - release 1.4
     - change
   * - partition power at the workload
     - 21.00 mW
     - 21.29 mW
     - +0.29 mW, of which the spares 0.12 mW
   * - top's own power at the workload
     - 18.42 mW
     - 18.71 mW
     - +0.29 mW, of which the spares 0.15 mW
   * - partition utilization: strip, south band, lane rows, north band
     - 57.9, 43.3, 47.6, 41.8 %
     - 58.5, 44.2, 48.9, 43.1 %
     - +0.6 to +1.3 points
   * - top utilization: spine, west channel
     - 54.5, 2.3 %
     - 54.8, 4.2 %
     -
   * - partition setup and hold slack (sign-off)
     - +1.022, +0.068 ns
     - +0.924, +0.031 ns
     - -0.098, -0.037 ns
   * - top setup and hold slack (sign-off)
     - +1.013, +0.088 ns
     - +1.717, +0.127 ns
     - +0.704, +0.039 ns

The spares' power is their flops' clock pins (0.0051 mW a flop) and the leakage of the rest, from
sign-off's instance table and the power breakdown's own group. The rest of each change comes from the
new clock trees. The partition's tree now spreads its registers over 0.267 ns at slow, against 0.174
ns, and the worst hold path at sign-off is a scan step between two crossbar registers on far branches
(``u_crossbar.stage2_grant[19]`` to ``stage2_grant[13]``), whose capture clock sign-off's extraction
reads 0.15 ns later than the flow's (0.747 against 0.595 ns at fast). Sign-off's extraction gives the
trunk inverters on that branch up to twice the flow's delay.

A trial with the spare flops' clock pins tied low, so that they would join a leaf only when used, gave
a partition tree of 1.516 to 1.953 ns at slow against 1.042 to 1.309 ns, and that layout was not
taken.

The top's scan order
--------------------

Release 1.3's top chain joined registers by place. A hold check gives back only the part of the clock
path that launch and capture share, and each path carries a 5 % derate either way, so steps between far
branches of the tree needed delay cells: 332 on the top's scan data pins. The chains are now stitched
again after the clock tree, depth first along the tree (``flow/scan_restitch.tcl``):

::

   scan: chain scan_in[4] restitched along the clock tree, 3339 flops, 2 steps over 0.030 ns of skew, 92389 um from flop to flop
   scan: chain scan_in[5] restitched along the clock tree, 230 flops, 0 steps over 0.030 ns of skew, 4702 um from flop to flop
   scan: 3171 scan inputs moved, 8 repeaters removed

The top's hold cells by the pins that they serve, from the power breakdown of each release's
``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - pins served
     - release 1.3
     - release 1.4
   * - SRAM pins
     - 131
     - 195
   * - others
     - 333, 332 of them on scan data pins
     - 54, none on scan data pins
   * - all
     - 464 (1.19 % of cell area)
     - 249 (0.77 %)

The other 54 are on the data pins of short register pipelines (the dispatcher's queue slots and
stage registers), which the new tree puts on different branches. A first order by nearest neighbour
under a limit on arrival skew, without regard to the tree, left 478 cells after routing, which is how
the shared clock path was found to matter. Release 1.2's top had 71, all on SRAM pins, so the aim of
about 71 plus what the SRAM pins need is met on the scan pins and missed by the 54 pipeline cells. The
SRAM pins need 195 cells against 131, since the new tree clocks the spine memories differently.

The same stitch at the partition cut its hold cells from 642 to 431. But the top's tree builder answered
the partition's new views, whose clock tree paths moved by under 5 ps, with a trunk that put the
partition clock pins at 0.891 ns instead of 0.581 ns at slow, and the top's setup slack fell from
+1.55 to +0.42 ns. With no way found yet to hold the top's tree steady, the partition keeps its stitch
by place, and its worst hold slack was +0.012 ns on the layout of commit 5e67acf and is +0.031 ns on the
release layout.

Not checked
-----------

- The spares were not used in a change. Release 1.5's metal-only change is the first that will.
- The distances are straight lines between cell centres, not routed lengths.
