Partition: clock tree for power
===============================

Release 1.2's partition tree was the tree builder's stock run with a buffer every 151.2 um, and its
cells, wires and input pins took 4.76 mW of the partition's 33.9 mW (run record "Power breakdown of
release 1.2", rows P8 to P11). We tried five trees on one placement of the release 1.3 netlist (the
held context slots already in), each built in a session of its own from the placed database with the
same skew limit of 0.15 ns. The tree's power was read in the same session with ``report_power`` at
slow, every data pin and input quiet and every clock at full rate, so the figures compare trees and
not gating. The stage's own tree report gave the cell counts, depths and latencies.

.. list-table::
   :header-rows: 1

   * - tree
     - cells
     - fanout of the leaves
     - cells from pin to sink
     - insertion, ns
     - skew, ps
     - clock group, mW
   * - stock, a buffer every 151.2 um
     - 1,077
     - mostly 6 to 8
     - 20 to 25
     - 2.05 to 2.22
     - 172
     - 6.80
   * - no buffer distance, stock cells
     - 781
     - mostly 6 to 8
     - 8 to 11
     - 1.18 to 1.36
     - 183
     - 6.38
   * - inverters from 2 and buffers from 4 up, clusters within 40 um
     - 1,718
     - mostly 2 to 4
     - 7 to 9
     - 1.19 to 1.40
     - 214
     - 7.81
   * - the same within 80 um
     - 1,107
     - mostly 3 to 7
     - 6 to 9
     - 1.17 to 1.41
     - 239
     - 7.22
   * - inverters from 4 up, within 60 um
     - 1,371
     - mostly 3 to 5
     - 9 to 12
     - 1.05 to 1.19
     - 143
     - 7.85
   * - inverters from 2 up, within 150 um
     - 922
     - mostly 5 to 8
     - 9 to 12
     - 0.95 to 1.13
     - 177
     - 6.34
   * - stock cells, no distance, slew aim 140 ps
     - 722
     - mostly 6 to 8
     - 7 to 8
     - 1.38 to 1.57
     - 189
     - 7.11
   * - inverters from 2 up, within 150 um, slew aim 140 ps (chosen)
     - 847
     - mostly 5 to 8
     - 9 to 14
     - 1.15 to 1.24
     - 93
     - 5.81

The buffer distance made most of the depth: without it the trunk needs no repeaters, and the tree
falls from 20 to 25 cells deep to 8 to 11. Buffers cost internal power (the stock cells with a slew
aim of 140 ps chose buffers and reached 3.08 mW of internal power against 1.01 mW for inverters
alone). Small clusters cost more leaves than they save in wire. The chosen tree has 847 inverters,
and each of the 54 clock gates sits at the centre of its registers. Its nets that reach no clock pin
are routed on Metal4 and Metal5 at twice the width and spacing.

In the whole sign-off of the routed partition, the clock network of release 1.3 takes the share given
in the run record "Power breakdown of release 1.3". Not measured: the same trees at typical, and a
tree built on the release 1.2 netlist.
