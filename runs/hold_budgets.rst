Partition hold budgets and repair margins
=========================================

The partition's minimum port budgets were -0.5 ns for inputs and -0.6 ns for outputs. The plan set
them from the 0.6 ns spread that it allowed over the clock sinks of both levels. On release 1.2's
layouts the top's side of every group lies 0.54 to 0.65 ns above them (run record "Partition
budgets"), and 724 of the partition's 1,012 hold cells delay port paths. We derived the budgets again
from the clock arrivals measured flat, and compared the flow's hold figures with sign-off's to see what
margin the two hold repairs need.

The figures below come from two runs on release 1.2's routed layouts (final DEF SHA-256 8a603aa9ac4b
for the partition and 06889f2a850a for the top), with the netlists and extraction of the whole sign-off
runs in ``build/signoff_p/full`` and ``build/signoff_t/full``, at 2 threads. They ran in the working
tree at commits a4b39e6 to 6948bec, which differ in no file that they read, with
``flow/hold_budgets.mk`` and its scripts not yet committed:

- ``make hold-budgets`` (``scripts/hold_budgets.tcl``, then ``scripts/hold_budgets_check.tcl``),
  about one minute. Report ``build/own/hold_budgets/hold_budgets.rpt``, the cell list
  ``hold_cells.txt`` beside it, and the check ``build/own/hold_budgets/own/hold_budgets_check.rpt``.
- ``make hold-margins`` (``scripts/hold_endpoints.tcl``, ``scripts/hold_margins.py``), about half a
  minute. Report ``build/own/hold_margins/hold_margins.rpt``.

The rest are taken from the logs and reports of the flow stages that built these layouts, or from the
run records named.

Derivation
----------

A budget counts from the partition's mean clock arrival at its 189 port registers, as sign-off's port
budgets do. Timed flat, that mean is 1.208 to 1.211 ns at fast and 2.904 to 2.907 ns at slow in the four
instances. For each port, instance, mode and corner:

- the top side of an input is its earliest arrival at the first cells inside, less the mean. It holds
  the outside register's early clock arrival, its clock-to-output and the wire across the edge, with
  the early derate already applied.
- the top side of an output is the mean plus the 0.05 ns hold uncertainty, less the latest hold
  requirement at its driver. That is the output delay that would give the partition the same
  requirement as the top's capture register.
- the partition's own check cannot see the late derate of the top's trunk to its clock pin, and at an
  output it takes reconvergence credit against the reference register that its constraints count from.
  Both together stay under 5 % of the mean arrival, so 0.05 x mean is kept back: 0.060 ns at fast and
  0.145 ns at slow.
- a margin of 0.1 ns is kept as well.

The budget of a group and direction is the least of (top side - OCV - margin) over its ports, the four
instances, both modes and both corners, rounded down to 0.05 ns. Every budget but one is set at fast,
where the delay cells are quickest. Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - group, side
     - set by
     - path
     - outside clock less mean
     - top side
     - OCV
     - derived
     - budget
   * - dispatch, in
     - ``u_partition_ne`` ``dispatch_data[61]``, fast
     - ``u_dispatcher.port_register[2].stored[61]`` to ``u_allocator.held_job[61]``
     - -0.015
     - 0.144
     - 0.061
     - -0.017
     - -0.05
   * - dispatch, out
     - ``u_partition_ne`` ``dispatch_ready``, fast
     - ``u_allocator.dispatch_ready`` to ``u_dispatcher.dispatch_valid[2]``
     - +0.098
     - 0.126
     - 0.061
     - -0.034
     - -0.05
   * - result, in
     - ``u_partition_ne`` ``result_ready``, fast
     - ``u_scorer.result_ready[2]`` to ``u_results.queue_count[0]``
     - -0.020
     - 0.154
     - 0.061
     - -0.006
     - -0.05
   * - result, out
     - ``u_partition_sw`` ``result_data[16]``, slow
     - ``u_results.port_word[16]`` to ``u_scorer.result_buffer[1].stored_low[16]``
     - +0.394
     - -0.100
     - 0.145
     - -0.345
     - -0.35
   * - map write, in
     - ``u_partition_se`` ``map_write_valid``, fast
     - ``u_load.map_write_valid[3]`` to ``u_map_write.word_valid``
     - -0.028
     - 0.171
     - 0.060
     - +0.011
     - 0.00
   * - map write, out
     - ``u_partition_sw`` ``map_write_ready``, fast
     - ``u_map_write.map_write_ready`` to ``u_load.map_write_valid[1]``
     - +0.096
     - 0.129
     - 0.060
     - -0.031
     - -0.05
   * - scan, in
     - ``u_partition_nw`` ``scan_in[0]``, fast
     - the top's port ``scan_in[0]`` to ``u_results.port_word[21]``
     - -0.068
     - 0.096
     - 0.060
     - -0.065
     - -0.10
   * - scan, out
     - ``u_partition_sw`` ``scan_out[1]``, fast
     - ``lanes[0].u_lane.s3_context[25]`` to the top's port ``scan_out[1]``
     - +0.052
     - 0.151
     - 0.060
     - -0.010
     - -0.05

All figures are in ns. The outside clock is the early arrival at the launching register for an input
and the late arrival at the capturing register for an output. The four ``result_data[31:28]`` of each
instance are left open at the top and have no figure.

The old budgets assumed that a register outside could be clocked 0.6 ns away from the partition's. The
measured offsets are far smaller, and on the data inputs the outside register's clock-to-output alone
puts the data after the mean. The result outputs are the exception. The scorer's result buffers are
among the latest sinks of the top's tree (up to 3.143 ns at slow, run record "Clock latency by sink
group"), so at slow they capture 0.394 ns after the partition's mean. The same ports give -0.17 ns at
fast, but one value serves both corners. The scan input is set by the top's own ``scan_in`` port,
whose budget counts from the top's mean arrival, 0.068 ns before the partition's.

Check against flat timing
-------------------------

The partition alone was then timed with its constraints and each group's minimum delays set again at
the derived budgets, against the same reference register. Every port must keep a flat hold slack, the
least of the four instances, at least the margin above the partition's own. All 32 checks passed
(both modes give the same figures):

.. list-table::
   :header-rows: 1

   * - group, side
     - least kept at fast
     - least kept at slow
   * - dispatch, in
     - 0.276 (``dispatch_data[61]``)
     - 0.660
   * - dispatch, out
     - 0.121 (``dispatch_ready``)
     - 0.198
   * - result, in
     - 0.287 (``result_ready``)
     - 0.700
   * - result, out
     - 0.289 (``result_data[16]``)
     - 0.175
   * - map write, in
     - 0.267 (``map_write_valid``)
     - 0.763
   * - map write, out
     - 0.126 (``map_write_ready``)
     - 0.184
   * - scan, in
     - 0.240 (``scan_in[0]``)
     - 0.464
   * - scan, out
     - 0.199 (``scan_out[1]``)
     - 0.419

At ``dispatch_ready`` the budget leaves 0.177 ns on paper (0.1 margin, 0.061 OCV and 0.016 of
rounding), and 0.121 ns is kept, so the partition's own check used 0.056 ns of the OCV allowance
there. The allowance is needed at the outputs and stays.

Proposed values
---------------

The derived map-write input budget is 0.00 ns. We propose -0.05 ns for it, the same as the other two
registered input groups, so that one sign-off entry covers all three.

.. list-table::
   :header-rows: 1

   * - ports
     - min input delay
     - min output delay
   * - ``dispatch_*``, ``map_write_*``
     - -0.05 (was -0.5)
     - -0.05 (was -0.6)
   * - ``result_*``
     - -0.05 (was -0.5)
     - -0.35 (was -0.6)
   * - ``scan_*``, both modes
     - -0.10 (was -0.5)
     - -0.05 (was -0.6)

In ``signoff/raycast_partition.toml`` the ``"*"`` entry would take ``input_ns = [-0.05, 4.2]`` and
``output_ns = [-0.05, 4.2]``, a new ``result_*`` entry ``input_ns = [-0.05, 4.2]`` and
``output_ns = [-0.35, 4.2]``, and the two ``scan_*`` entries a first value of -0.1 for inputs and
-0.05 for outputs, with their max values as they are. The named entries only tighten ``"*"``.

Hold cells by what they serve
-----------------------------

Each cell named ``hold*`` was traced forward to the endpoints that it delays and back through its
fanin. It counts once, by the first of: an SRAM pin among its endpoints, a partition port's first or
last cell in its cones, a port of the top, and others. The partition's cells were traced in
``u_partition_nw``. The partition's split between the clock tree stage and the repair after routing
was counted from the cell names in the clock tree stage's DEF (589 cells).

.. list-table::
   :header-rows: 1

   * - level
     - SRAM pins
     - partition ports
     - others
     - total
   * - partition
     - 142 (60 after routing)
     - 724 (217 after routing)
     - 146 (146 after routing)
     - 1,012
   * - top
     - 71
     - 0
     - 0
     - 71

The partition's port cells are 258 on dispatch, 132 on result, 317 on map write and 17 on scan. Of
the others, 135 end on scan data pins of the chains, most of them in the lanes and the result slots,
and all 146 came in the repair after routing. The top has no hold cell on the boundary.

With the proposed budgets the partition's own check gains 0.45 ns at every input but scan (0.40 ns
there), 0.25 ns at the result outputs and 0.55 ns at the other outputs. At fast the least own slack
with the new budgets is then 0.42 ns on any port group, where a ``sg13g2_dlygate4sd3_1`` gives about
0.24 ns. We therefore expect a large part of the 724 port cells to go, but the figure will come from
the rebuild and not from this estimate.

Repair margins
--------------

The clock tree stages repair hold with 0.1 ns in hand on the placement estimate, and the routing stages
again with 0.05 ns on the flow's own extraction, after detailed routing.

.. list-table::
   :header-rows: 1

   * - hold slack, ns
     - partition, fast
     - partition, slow
     - top, fast
     - top, slow
   * - after the clock tree repair, estimate
     - +0.101
     - +0.251
     - +0.101
     - +0.230
   * - routed, before the repair after routing
     - -0.044
     - 
     - +0.078
     - 
   * - flow's last report (final stage)
     - +0.109
     - +0.281
     - +0.104
     - +0.223
   * - sign-off (the whole runs of these layouts, SIGNOFF PASS)
     - +0.091
     - +0.305
     - +0.089
     - +0.225

The top's rows before the final stage are of release 1.1's top, which the release 1.2 patch started
from without a hold repair of its own. In the partition, routing and extraction lowered the worst hold
slack by 0.145 ns. The repair after routing found 33 endpoints under its margin, inserted 423 hold
cells (42 % of the partition's) and resized 82. At the top the worst slack fell by 0.023 ns, and 9
cells were added.

By endpoint, sign-off's extraction (minimum RC at fast) against the flow's, both in the same timer on
the routed partition:

- at fast the change runs from -0.099 to +0.036 ns, with a median of -0.003 ns and a 1st percentile
  of -0.038 ns. 30 endpoints lose more than 0.05 ns and 5 more than 0.08 ns.
- among the 5,141 endpoints under 0.2 ns in the flow the largest loss is 0.061 ns
  (``banks[0].u_bank.u_sram.u_macro/A_DIN[20]``).
- sign-off's worst endpoint, ``banks[1].u_bank.u_sram.u_macro/A_DIN[10]``, is at 0.116 ns in the flow
  and 0.091 ns at sign-off.
- at slow no endpoint loses more than 0.042 ns, and hold at slow keeps at least 0.28 ns.

The same timer with sign-off's extraction gives 0.091 ns at the worst endpoint, as sign-off does, so
the difference is the extraction and not the timer.

What the layout needs:

- after routing, at least the largest loss that sign-off's extraction can take at one endpoint, 0.1 ns
  rather than 0.05. Release 1.2 met hold at sign-off because the repair overshoots in steps of a delay
  cell, and its worst endpoint ended at 0.109 ns in the flow. An endpoint repaired to just over 0.05 ns
  would fail at sign-off with any of the 30 losses above 0.05 ns. Since no endpoint of the routed
  partition lies under 0.109 ns in the flow, 0.1 ns would have added nothing in release 1.2.
- at the clock tree stage, 0.1 ns stays. It is not meant to cover routing alone, which took up to
  0.145 ns of the partition's worst slack, and a larger value would delay endpoints that routing never brings near
  the margin. The repair after routing mends the rest on extracted wires. In release 1.2 that was 217
  cells on port paths, 146 on scan data pins and 60 on SRAM pins. The port share should fall with the
  new budgets, so the split is to be measured again on the rebuilt layout with ``make hold-margins``.

Not run, and open
-----------------

- The budgets are derived from release 1.2's clock trees. The clock tree change after release 1.2
  moves the arrivals, so ``make hold-budgets`` must run again on the new layouts before the values are
  taken. Where the rebuilt trees move an outside register by more than the margin, the check fails.
- No layout was built with the proposed budgets. The hold cell counts after the change, and flat
  timing, are open.
- The top's flow repairs hold against the partition's timing views, which may be up to 0.13 ns
  pessimistic at fast (the specification, section Timing views). With 0.1 ns of repair margin on top,
  the top may put delay cells on the boundary buses where the partition keeps only what its budget
  needs. The rebuild will show this.
- The comparison by endpoint covers the partition only. The top's flow times the partitions through
  their views, so only its worst figures are compared.
- The typical corner enters no derivation. Sign-off's hold slack there (0.182 ns in the partition,
  0.173 ns at the top) lies between slow and fast.
- ``make own-hold-budgets-self-test`` passed: with ``dispatch_valid`` of ``u_partition_nw`` left
  unconnected in a copy of the top's netlist the derivation stops at that port, and with the flat
  slack of ``map_write_valid`` lowered by 0.5 ns the check fails its group at fast (-0.233 ns kept).
  ``make own-hold-margins-self-test`` passed: a flow summary without its fast hold line stops the
  comparison.
