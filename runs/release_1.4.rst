Release 1.4
===========

Release 1.4 is commit f5745d9, tagged ``release-1.4``. It was cloned into a folder beside the limits'
lock, with an empty build folder, and the following ran one after another in that checkout: ``make
signoff`` (18:22 to 19:11 UTC), ``make handoff`` (with the view check inside it), ``make
handoff-sdc-check``, ``signoff run --release`` at each level with an ``--out`` of its own, and beside
the release runs ``make own-self-test``, the hand-off self-tests and the floorplan self-tests.

From the empty build folder ``make signoff`` built both levels from their RTL. The routed and final
databases and the final DEFs of both levels equal, byte for byte, those of the working build on which
``runs/signoff.csv`` was recorded (final DEF SHA-256 5a7671d3f808 for the partition and 63e6ffefd807
for the top; final databases f0903ba2a642 and f546426d9f31; routed databases bc51b7fa17f5 and
cbb6c8721d3c). Release 1.5 starts from these databases. The GDS files differ between the two builds,
as in earlier releases, in the dates that the stream writes.

Verdicts
--------

Whole sign-off, in ``make signoff`` (with the kit's extra DRC rules at both levels):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults

Release runs (``--release``):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults

The steps of ``make signoff``, 17 of 17 passed (``runs/signoff/release_1.4/make_signoff_steps.txt``).
Excerpts of the whole and release runs are in ``runs/signoff/release_1.4/``. In the same checkout:

::

   view check top_slow: 40 compared, 0 failed; view check top_fast: 20 compared, 0 failed; view check partition: 160 compared, 0 failed; view check top_typ: 40 compared, 0 failed; view check partition_typ: 160 compared, 0 failed; view check corners raycast_partition: 140 compared, 0 failed; view check corners raycast_top: 196 compared, 0 failed
   handoff sdc: 12 passed, 0 failed

``make own-self-test`` (with the new spare-map self-test and the scan self-test's spare case), ``make
handoff-self-test``, ``make handoff-sdc-check-self-test``, ``make handoff-view-check-self-test`` and the
two floorplan self-tests (10 and 12 cases, with a spare flop wired to ``scan_en`` at each level) all
passed, each failing its broken inputs as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition power at the workload
     - 21.00 mW
     - 21.29 mW, 0.12 mW of it in the spare cells
   * - top power at the workload
     - 102.40 mW
     - 103.88 mW, 0.15 mW of the top's own in the spare cells
   * - partition setup / hold at sign-off
     - +1.022 / +0.068 ns
     - +0.924 / +0.031 ns
   * - top setup / hold at sign-off
     - +1.013 / +0.088 ns
     - +1.717 / +0.127 ns
   * - flat setup / hold, both levels
     - +1.013 / +0.068 ns
     - +0.925 / +0.032 ns
   * - insertion, every sink, slow / fast
     - 2.069 / 0.923 ns
     - 2.269 / 1.000 ns
   * - skew, every ``clk`` sink, slow / fast
     - 0.327 / 0.170 ns
     - 0.533 / 0.229 ns
   * - hold cells, partition / top
     - 627 (1.78 %) / 464 (1.19 %)
     - 677 (1.90 %) / 249 (0.77 %)
   * - spare cells, partition / top
     - none
     - 432 (24 groups) / 540 (30 groups)
   * - static IR drop, partition / top
     - 0.05 / 0.11 %
     - 0.05 / 0.12 %
   * - current density, worst of 84 rows
     - 50.0 % of the limit
     - 51.1 % of the limit
   * - partition budgets, derived hold budgets
     - 40 of 40, 40 of 40
     - 40 of 40, 40 of 40
   * - workload
     - 25,224 cycles
     - 25,224 cycles
   * - mutants, default draw, partition / top (all, control)
     - 30 of 30, 18 of 20 / 29 of 30, 17 of 20
     - 30 of 30, 18 of 20 / 29 of 30, 18 of 20

The causes of the changes are in the run records "Spare cells and the top's scan order" and "Mutants:
tests for the survivors of release 1.3". Every target holds. The partition's setup and hold slack,
the insertion delay, the skew and the power are worse than in release 1.3, as the README's open items
say.

Not run
-------

- ``make density-rules``, since neither level has fill and the rules' verdict on minimum densities is
  known from earlier releases.
- The strict antenna deck on the top's GDS.
