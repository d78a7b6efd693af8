Release 1.3
===========

Release 1.3 is commit d0fa2be. It was cloned into a folder beside the limits' lock, so that sign-off's
lock check compared the project's copy, the locked testbench and cases included, with an empty build
folder, and the following ran one after another in that checkout: ``make signoff``, ``make handoff``
(with the view check inside it), ``make handoff-sdc-check``, ``signoff run --release`` at each level
with an ``--out`` of its own, ``make power-breakdown`` with the record, and the self-tests. ``make
signoff`` ran from 04:33 to 05:27 UTC. It is not tagged, because ``make handoff`` failed on one row of
its view check (below).

From the empty build folder ``make signoff`` built both levels from their RTL. The final DEF of each
level equals that of the last layout in the working tree, on which the record of ``runs/signoff.csv``
was made (SHA-256 2e1b08ffde6a for the partition and f6fb7ba63189 for the top; GDS abb10caeddbd and
a999ff4148e0).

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

The steps of ``make signoff``, 16 of 16 passed (``runs/signoff/release_1.3/make_signoff_steps.txt``).
Excerpts of the whole and release runs are in ``runs/signoff/release_1.3/``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition power at the workload
     - 33.9 mW
     - 21.00 mW
   * - top power at the workload
     - 155.4 mW
     - 102.40 mW
   * - partition setup / hold at sign-off
     - +0.517 / +0.091 ns
     - +1.022 / +0.068 ns
   * - top setup / hold at sign-off
     - +0.954 / +0.089 ns
     - +1.013 / +0.088 ns
   * - flat setup / hold, both levels
     - +1.062 / +0.089 ns
     - +1.013 / +0.068 ns
   * - insertion, every sink, slow / fast
     - 3.145 / 1.283 ns
     - 2.069 / 0.923 ns
   * - skew, slow / fast
     - 0.373 / 0.149 ns
     - 0.327 / 0.170 ns
   * - hold cells, partition / top
     - 1,012 (3.16 %) / 71 (0.30 %)
     - 627 (1.78 %) / 464 (1.19 %)
   * - partition budgets / hold budgets
     - 40 of 40 / not checked
     - 40 of 40 / 40 of 40
   * - current density
     - 84 of 84, worst 28.9 %
     - 84 of 84, worst 50.0 %
   * - cells placed / final
     - 81,373 / 90,749
     - 82,987 / 89,854
   * - workload
     - 25,224 cycles
     - 25,224 cycles

The partition gives up 0.023 ns of hold margin, on a lane's grant register into the crossbar, inside
the partition. The worst case current density rose because the workload's power fell while the power
at a toggle rate of 0.5 did not, so the ratio that scales the workload's currents grew.

Hand-off
--------

``make handoff`` wrote the views and stopped at its view check, with no manifest:

::

   view check top_slow: 40 compared, 0 failed
   view check top_fast: 20 compared, 0 failed
   view check partition: 160 compared, 1 failed
   view check corners raycast_partition: 140 compared, 0 failed
   view check corners raycast_top: 196 compared, 0 failed
   check func u_partition_ne map_write out register setup fail: residual 0.056 outside -0.30 to +0.05

The partition's slow view is optimistic by 0.046 to 0.056 ns on the setup of the map-write outputs in
all four placements (release 1.2: +0.035 to +0.045 ns). The cause was not traced. The item is open,
and the release is not tagged. ``make handoff-sdc-check`` passed.

Self-tests
----------

On the same build, ``make handoff-sdc-check-self-test`` and ``make handoff-view-check-self-test``
passed. ``make handoff-self-test`` failed, because it starts from a passing ``make handoff``. ``make
own-self-test`` stopped at the clock latency self-test: release 1.3's partition tree, at about 1.4 ns,
passes the limits scaled to a third, which the self-test required to fail. The self-test now scales
them to a fifth (commit ceef679), and with that one line changed in the release checkout ``make
own-self-test`` passed, the new power breakdown and hold budget self-tests included.

CI
--

A CI run of d0fa2be with an empty ``HOME`` in a second clone failed the top's floorplan check and its
self-test (13 passed, 2 failed): repair at placement had left one ``sg13g2_or2_1`` in the west channel
of CI's placement, which the partition's placement-stage abstract drives. The top's placement stage now
moves any logic cell out of the channel (commit ceef679). The release's own placement had none there,
and its routed top is unchanged by the fix (final DEF SHA-256 f6fb7ba63189 again in the working tree).
A CI run of commit 396d52f (ceef679 with the README) with an empty ``HOME`` in a clean clone then passed 15 of 15.


Density rules
-------------

``make density-rules`` was not run in this checkout. The same sign-off runs of the kit's density
rules ran on the identical layouts in the working tree: SIGNOFF FAIL at both levels on minimum densities alone, with no maximum reached: the partition fails M2Fil.h to M4Fil.h in 2 windows each and M5Fil.h in 6, the top M2Fil.h in 25 windows (26 in release 1.2), M3Fil.h and M4Fil.h in 20 and M5Fil.h in 35, and both the global minimum densities (``signoff run`` of ``signoff/raycast_partition_density.toml`` and ``signoff/raycast_top_density.toml`` with ``--only drc``).
