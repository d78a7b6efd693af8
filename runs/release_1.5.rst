Release 1.5
===========

Release 1.5 is commit bfdc6cc, tagged ``release-1.5``. It was cloned into a folder beside the limits'
lock, with an empty build folder, and the following ran one after another in that checkout: ``make
signoff`` (22:10 to 23:13 UTC), ``make handoff`` (with the view check inside it), ``make
handoff-sdc-check``, ``signoff run --release`` at each level with an ``--out`` of its own, and after the
release runs ``make own-self-test``, the hand-off self-tests and the floorplan self-tests.

From the empty build folder ``make signoff`` built the partition from its RTL, built release 1.4's top
again from ``rtl/release_1.4`` in ``build/raycast_top_base``, synthesized the new RTL and ran the patch
stage and the top's final stage on the patched database. The partition's routed and final databases, final DEF,
LEF abstract and Liberty views equal release 1.4's (routed database bc51b7fa17f5, final database
f0903ba2a642, final DEF 5a7671d3f808, LEF d6acb8ad8549), and so does the rebuilt top
start (final DEF 63e6ffefd807). The patched top's database and final DEF equal, byte for byte, those of
the working build on which ``runs/signoff.csv`` was recorded (final database cafc5551b57d, final DEF
5b99a6ea3d73).

Verdicts
--------

Whole sign-off, in ``make signoff`` (with the kit's extra DRC rules at both levels):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 32 passed; not applicable: rebuilt, faults

Release runs (``--release``):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 32 passed; not applicable: rebuilt, faults

The steps of ``make signoff``, 18 of 18 passed (``runs/signoff/release_1.5/make_signoff_steps.txt``).
Excerpts of the whole and release runs are in ``runs/signoff/release_1.5/``. In the same checkout:

::

   view check top_slow: 40 compared, 0 failed; view check top_fast: 20 compared, 0 failed; view check partition: 160 compared, 0 failed; view check top_typ: 40 compared, 0 failed; view check partition_typ: 160 compared, 0 failed; view check corners raycast_partition: 140 compared, 0 failed; view check corners raycast_top: 196 compared, 0 failed
   handoff sdc: 12 passed, 0 failed

``make own-self-test`` (with the new dropout_seen self-test, which caught release 1.4's RTL and six
wrong variants of the flag), ``make handoff-self-test``, ``make handoff-sdc-check-self-test``, ``make
handoff-view-check-self-test`` and the two floorplan self-tests (10 and 12 cases) all passed, each
failing its broken inputs as it should. The top's floorplan self-test reads a placement of the new RTL
by the from-RTL flow, since the patched top has no placement stage of its own. The view check's
joint-input share reached +0.062 ns on the map-write outputs in ``func``, within its bound of 0.10 ns.

The patch
---------

The patch stage's report (``build/raycast_top/eco/eco.rpt``):

::

   spare group 15, cells added 0, nets whose pins changed 19
     spare_15_flop          sg13g2_sdfrbpq_1       at   1564.56   1491.21
     spare_15_aoi0          sg13g2_a21oi_1         at   1577.52   1487.43
     spare_15_nor20         sg13g2_nor2_1          at   1573.44   1487.43
     spare_15_nand20        sg13g2_nand2_1         at   1569.60   1487.43
     spare_15_nand21        sg13g2_nand2_1         at   1571.52   1487.43
     spare_15_inv0          sg13g2_inv_1           at   1566.48   1487.43
   chain: u_scorer.outstanding\[7\]$_DFF_PP0_ -> spare_15_flop -> u_scorer.outstanding\[8\]$_DFF_PP0_
   clock clknet_leaf_101_clk, reset net2222, scan enable net3540, select _01505_

Sign-off's frozen check of the top against the rebuilt start:

::

   PASS  frozen       5 of 5 items passed, 215 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition power at the workload
     - 21.29 mW
     - 21.29 mW (the same layout)
   * - top power at the workload
     - 103.88 mW
     - 103.88 mW
   * - partition setup / hold at sign-off
     - +0.924 / +0.031 ns
     - +0.924 / +0.031 ns
   * - top setup / hold at sign-off
     - +1.7165 / +0.1273 ns
     - +1.7165 / +0.1274 ns
   * - flat setup / hold, both levels
     - +0.925 / +0.032 ns
     - +0.925 / +0.032 ns
   * - insertion, every sink, slow / fast
     - 2.269 / 1.000 ns
     - 2.268 / 1.000 ns
   * - skew, every ``clk`` sink, slow / fast
     - 0.533 / 0.229 ns
     - 0.532 / 0.229 ns
   * - hold cells, partition / top
     - 677 (1.90 %) / 249 (0.77 %)
     - 677 (1.90 %) / 249 (0.77 %)
   * - spare cells used, top
     - none
     - 6 of 540, group 15
   * - top wire length
     - 1,264,231 um
     - 1,265,272 um (+1,041 um on the 19 rerouted nets)
   * - static IR drop, partition / top
     - 0.05 / 0.12 %
     - 0.05 / 0.12 %
   * - current density, worst of 84 rows
     - 51.1 % of the limit
     - 51.1 % of the limit
   * - partition budgets, derived hold budgets
     - 40 of 40, 40 of 40
     - 40 of 40, 40 of 40
   * - workload
     - 25,224 cycles
     - 25,224 cycles
   * - mutants, default draw, top (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - top scan chain 4
     - 3,339 flops
     - 3,340 flops

Every target holds at release 1.4's figures. In sign-off's reports the top's setup slack reads
1.716489 ns against 1.716495 ns, 0.006 ps less, its hold slack 0.04 ps more, and its power 0.5 uW more,
all below the precision at which the targets are stated.

Not run
-------

- ``make density-rules``, since neither level has fill and the rules' verdict on minimum densities is
  known from earlier releases.
- The strict antenna deck on the top's GDS.

Run after the release
---------------------

Both items above ran later on this checkout's layouts, outside ``make signoff``. ``make density-rules``
gave the verdicts of every earlier release, failing minimum densities alone (run record "Density rules
on the unfilled layouts", section Release 1.5 layouts). The stricter reading of the kit's antenna deck
found 0 markers on the top's GDS (run record "Antennas").
