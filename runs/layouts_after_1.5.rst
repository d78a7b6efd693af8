Layouts after release 1.5
=========================

Both levels were laid out again after release 1.5 with three changes to the flow, and the top's start
(release 1.4's RTL laid out by the current flow) carries release 1.5's patch again. These are the
layouts of the current checkout. They are not a release and carry no tag.

- Commit 48885e5: every extraction of routed wires at both levels takes the technology LEF's cut
  resistances, and the partition's clock tree is routed globally and evened out on that estimate
  before its repairs (run record "The partition's clock tree after routing").
- Commit 72015f9: the partition's route stage repairs antennas again after its hold repair, within
  15 % of the limit. Sign-off's antenna check had failed one bank address net at a ratio of 203.97
  against 200 on the layout of commit 48885e5.
- Commit dac5b6c: on the new start the STATUS select net already drove 8 pins, so the patch's new
  pin broke the fanout limit of 8 in sign-off's electrical check (``_07122_/Y`` at 9). A net that
  the patch taps now keeps 8 pins, with the spare group's buffer taking the new pin and the net's
  nearest load. The patch paths check finds the used spare flop and the buffer's loads in the
  database instead of naming group 15.

The run
-------

``make signoff RECORD=1`` on the working build of commit dac5b6c, whose uncommitted changes were this
record, the specification, the design review and the integration notes, so the generated records name
"commit dac5b6c with uncommitted changes". The layouts were built from the committed files: final DEF
SHA-256 d3565159a6c9 for the partition, b4e6cd643950 for the top's start and, after the patch, the top
in ``build/raycast_top``. All 18 steps passed in 60 minutes (``runs/signoff/after_1.5/``):

::

   SIGNOFF PASS raycast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS raycast_top: 31 passed; not applicable: rebuilt, faults, record
   18 passed, 0 failed

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), so their record check did not
compare them. The top's frozen check passed 5 of 5 items against the new start: 0 cells added,
removed, resized or moved, and 20 nets rerouted, within the specification's bound of 30.

The patch on the new start
--------------------------

The patch stage chose spare group 14 and used seven of its cells, the group's buffer included. The
flag joins chain 4 between ``u_load.armed`` and ``u_load.queue_count[0]``, with the scan enable net
``net3704`` and the core reset net ``net2866``. From ``make spare-maps`` and ``make top-patch-paths``:

::

   used spare_14_aoi0 sg13g2_a21oi_1: farthest cell wired 872.9 um (u_scorer.table_valid$_DFF_PP0_ on A1)
   used spare_14_buf0 sg13g2_buf_2: farthest cell wired 111.1 um (_07122_ on A)
   spare_14_flop/D                              setup func_slow      6.079 ns from u_scorer.table_valid$_DFF_PP0_/Q
   spare_14_flop/D                              hold  func_fast      0.175 ns from u_registers.scan_start$_DFF_PP0_/Q
   u_ring_node.response_data\[7\]$_DFF_P_/D     setup func_slow      4.632 ns from u_ring_node.request_address[4]$_DFF_P_/Q
   _08175_/A1                                   setup func_slow      4.699 ns from u_ring_node.request_address[4]$_DFF_P_/Q

Group 14 lies nearest in sum to the cells that the patch joins, but 873 um from ``table_valid``, where
release 1.5's group 15 had at most 221 um. The path has 6.08 ns of setup slack. The farthest standard
cell now lies 212.8 um from a free spare flop.

Figures
-------

Sign-off figures from the two whole runs, the others from the project's own checks of the same
``make signoff`` (run records "Targets", "Clock latency by sink group" and "Cell counts", and the power
breakdown step):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3
     - release 1.5
     - these layouts
   * - partition setup, hold at sign-off
     - +1.022, +0.068 ns
     - +0.924, +0.031 ns
     - +0.959, +0.125 ns
   * - top setup, hold at sign-off
     - +1.013, +0.088 ns
     - +1.716, +0.127 ns
     - +1.543, +0.127 ns
   * - flat setup, hold across both levels
     - +1.013, +0.068 ns
     - +0.925, +0.032 ns
     - +0.954, +0.098 ns
   * - insertion, skew over every ``clk`` sink (slow)
     - 2.069, 0.327 ns
     - 2.268, 0.532 ns
     - 2.467, 0.549 ns
   * - power at the workload, partition and top
     - 21.00, 102.40 mW
     - 21.29, 103.88 mW
     - 21.30, 103.94 mW
   * - hold cells, partition and top
     - 627, 464
     - 677, 249
     - 863, 102
   * - top hold cells on SRAM pins, on other pins
     - 131, 333
     - 195, 54
     - 92, 10
   * - standard cells in the final layout
     -
     - 89,947
     - 90,533

The partition gains 0.094 ns of hold and 0.035 ns of setup at sign-off, flat hold gains 0.066 ns, and
the top's hold cells fall from 249 to 102, 92 of them on its SRAM pins. Release 1.2 had 71, all on
SRAM pins. The partition's hold cells rise by 186, since its route stage now repairs what sign-off
reads.

The top's tree, laid out on the new partition views, delays its own registers to 2.28 to 2.47 ns at
slow, against 1.95 to 2.15 ns for the partitions' registers, so insertion and skew over both levels are
worse than release 1.5's. The top's tree balances its own sinks to the latest register of the
partitions' views rather than to their mean, and answers small changes of the views with large
changes of its own (README, open items): on the views of commit 48885e5, before the antenna repair, the
same top flow had given 2.140 and 0.478 ns, with 170 hold cells.

Not run
-------

- ``make handoff``, ``make handoff-sdc-check``, ``signoff run --release`` and ``make density-rules``
  were not run on these layouts. No release was made of them.
- The strict antenna reading of the top's GDS was not run.
- ``make mutant-proofs`` and the benches do not depend on the layouts; the benches ran in both
  sign-off runs (bench, coverage, mutants and gatesim checks).
