Top: the slow Liberty view against flat timing
==============================================

This run checks the view, not the design. ``make handoff-view-check`` timed the hand-off's
``raycast_top_slow.lib`` as the one instance of a wrapper, under ``constraints/raycast_top.sdc`` in
``func`` at slow, and compared it with flat timing of the same port groups. The flat side linked both
levels' routed netlists with sign-off's slow SPEF of each level (``build/signoff_t/full`` and
``build/signoff_p/full``, both SIGNOFF PASS). It read the final databases that those runs judged, which
are the layouts signed off at commit 86cfe29, rebuilt byte for byte with the fixed outlines.

Reading the difference
----------------------

The view is timed from the ``clk`` pin, while the flat run counts the port budgets from the reference
pin that the constraints pick at the mean clock arrival of the port registers. The raw difference
therefore holds that pin's arrival at slow:

::

   reference clk u_scorer.table_group_register[13].stored[56]$_DFF_PP0_/CLK 2.7496 3.0391
   reference ring_clk u_ring_node.line_data[22]$_DFF_PP0_/CLK 0.9691 1.0711

The residual takes it out, with the late arrival for input setup and output hold and the early one for
input hold and output setup. A negative residual means that the view is pessimistic.

::

   group      side check       flat      view  difference  residual
   load       in   setup      1.341     4.373       3.032    -0.007
   load       in   hold       0.634    -2.119      -2.753    -0.003
   load       out  setup      2.771    -0.149      -2.920    -0.171
   load       out  hold       1.409     4.281       2.872    -0.167
   weight     in   setup      1.682     4.710       3.029    -0.010
   weight     in   hold       0.629    -2.112      -2.742     0.008
   weight     out  setup      1.619    -1.351      -2.970    -0.221
   weight     out  hold       1.267     4.089       2.822    -0.217
   ring       in   setup     17.394    18.445       1.051    -0.020
   ring       in   hold       1.081     0.116      -0.965     0.004
   ring       out  setup     17.499    16.438      -1.061    -0.092
   ring       out  hold       1.480     2.510       1.029    -0.042
   scan_core  in   setup      1.030     3.986       2.957    -0.082
   scan_core  in   hold       1.415    -1.337      -2.752    -0.003
   scan_core  out  setup      1.038    -1.619      -2.657     0.092
   scan_core  out  hold       1.558     4.430       2.871    -0.168
   scan_ring  in   setup     18.233    19.307       1.074     0.003
   scan_ring  in   hold       0.975     0.002      -0.973    -0.004
   scan_ring  out  setup     17.522    16.461      -1.061    -0.092
   scan_ring  out  hold       1.743     2.732       0.988    -0.083
   reset      in   setup      6.759     7.653       0.894         -
   reset      in   hold        none      none           -         -
   test       in   setup       none      none           -         -
   test       in   hold        none      none           -         -
   view check: 21 compared, 0 failed

``scan_core`` holds chains 0 to 4 on ``clk`` and ``scan_ring`` chain 5 on ``ring_clk``. The test inputs
are under case analysis and have no paths on either side. The check fails only where one side has
paths and the other has none, and ``make handoff-view-check-self-test`` shows it failing on a flat
report that gives the test inputs paths.

Findings
--------

- The hand-off's Liberty views are written from sign-off's SPEF of each corner. Inputs then agree
  within -0.08 and +0.01 ns once the reference arrival is taken out, and outputs within -0.22 and
  +0.09 ns.
- A first version of the hand-off copied the flow's abstracts, which time the top on the flow's own
  extraction at nominal rules. Sign-off's slow SPEF carries 1.12 times the capacitance of the same
  rules and its own via resistances, and with the flow's views the outputs were optimistic at setup by
  up to 0.19 ns (table below, first figures). The hand-off target now writes its Liberty views again,
  one session a corner, from the SPEF that it hands over.
- What remains at the ``clk`` outputs is the common clock path credit of the flat run. On the worst
  ``load_ready`` hold path and ``weight_data`` setup path the flat run takes 0.167 ns and 0.217 ns of
  clock reconvergence pessimism off, for the tree that the launching register shares with the reference
  pin. A view cannot carry that credit, so it stays pessimistic by about as much.
- The reset bound reads 0.9 ns looser in the view. In the flat run ``ring_rst_n`` reaches
  ``u_ring_reset.stage_second`` through 0.98 ns of buffers against a 0.232 ns recovery time, while the
  view gives the pin a single 0.300 ns setup arc. This fits a model that folds the synchronizer's
  ``ring_clk`` latency into the arc, which ``-ignore_clock_latency`` then cannot take out. The reset
  bound must be checked on the netlist with the hand-off SDC, not on the view.
- The views leave out path exceptions given with ``-through`` or ``-to``, and the router warns of it
  when it writes the top's views. The top's constraints use ``-to`` only in the bounds between ``clk`` and
  ``ring_clk``, which cover paths between registers inside the block. An exception that the SoC sets
  through or to the engine's ports must stand in the SoC's own constraints.

.. list-table:: Residual by port group at slow, ns (view written from the flow's extraction / from sign-off's slow SPEF, as handed off)
   :header-rows: 1

   * - group
     - in, setup
     - in, hold
     - out, setup
     - out, hold
   * - load
     - -0.007 / -0.007
     - 0.003 / -0.003
     - 0.038 / -0.171
     - -0.332 / -0.167
   * - weight
     - 0.070 / -0.010
     - 0.021 / 0.008
     - 0.111 / -0.221
     - -0.334 / -0.217
   * - ring
     - 0.152 / -0.020
     - -0.035 / 0.004
     - 0.128 / -0.092
     - -0.179 / -0.042
   * - scan_core
     - -0.065 / -0.082
     - -0.088 / -0.003
     - 0.194 / 0.092
     - -0.308 / -0.168
   * - scan_ring
     - 0.084 / 0.003
     - -0.056 / -0.004
     - 0.137 / -0.092
     - -0.262 / -0.083

The flow's own abstracts, which the top's placement and sign-off read for the partition, still come
from the flow's extraction. The ``scan_core`` output setup residual stays positive (+0.092 ns) with
sign-off's SPEF, and its cause was not looked into.

Not checked
-----------

- Only the slow view in ``func`` was compared. The typical and fast views and the shift mode were not.
  The fast view is now written from sign-off's fast SPEF (0.88 times the nominal capacitance), but it
  was not compared with flat timing at fast.
- The partition's views were not compared here. Flat timing covers the partition in its four
  placements.
