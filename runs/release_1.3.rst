Release 1.3
===========

Release 1.3 is commit 0f7e901, tagged ``release-1.3``. It was cloned into a folder beside the limits'
lock, so that sign-off's lock check compared the project's copy, the locked testbench and cases
included, with an empty build folder, and the following ran one after another in that checkout:
``make signoff`` (06:40 to 07:39 UTC), ``make handoff`` (with the view check inside it), ``make
handoff-sdc-check``, ``signoff run --release`` at each level with an ``--out`` of its own, ``make
handoff-self-test`` and ``make own-self-test``.

From the empty build folder ``make signoff`` built both levels from their RTL. The final DEF of each
level equals that of the first release pass on commit d0fa2be (below) and of the last layout in the
working tree, on which the record of ``runs/signoff.csv`` was made (SHA-256 2e1b08ffde6a for the
partition and f6fb7ba63189 for the top). The GDS files (258c814f45d4 and b521c6f2671f) differ from
the first pass's (abb10caeddbd and a999ff4148e0) only in the dates of the library and its cells: every
one of the 1,278 and 4,146 differing bytes lies in a BGNLIB or BGNSTR record.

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

``make handoff`` passed, with its view check, and wrote the manifest of 34 views:

::

   view check top_slow: 40 compared, 0 failed
   view check top_fast: 20 compared, 0 failed
   view check partition: 160 compared, 0 failed
   view check corners raycast_partition: 140 compared, 0 failed
   view check corners raycast_top: 196 compared, 0 failed
   handoff: 34 views listed in build/handoff/MANIFEST.txt

The partition's residuals, judged with the inputs of every gate timed apart, run from -0.084 to
+0.002 ns at setup and from -0.037 to 0.000 ns at hold, in both modes. The joint-input shares are 0
everywhere but on the map-write outputs in ``func``, at +0.046 to +0.057 ns, against their bound of
+0.10 ns (run record "Timing views against flat timing"). ``make handoff-sdc-check`` passed, 12 of 12.

First pass on commit d0fa2be
----------------------------

The first release pass cloned commit d0fa2be and ran the same steps, from 04:33 UTC. ``make signoff``
passed, 16 of 16, with SIGNOFF PASS at both levels and the same layouts and figures as above;
``make handoff-sdc-check`` and ``signoff run --release`` at both levels passed. ``make handoff`` wrote
the views and stopped at its view check, with no manifest:

::

   view check partition: 160 compared, 1 failed
   check func u_partition_ne map_write out register setup fail: residual 0.056 outside -0.30 to +0.05

The partition's slow view read 0.046 to 0.056 ns optimistic on the setup of the map-write outputs in
all four placements (release 1.2: +0.035 to +0.045 ns), and the release was not tagged.

The row was then traced on that build. The worst flat path through ``u_partition_ne/map_write_ready``
is the same in ``func`` and in ``shift``: from the instance's ``map_write_ready`` register, through its
port buffer, to the top's map-write loader, where a ``sg13g2_nor2b_1`` takes it with its valid bit and
a ``sg13g2_or4_1`` gathers the four instances' terms ahead of the loader's clock gate. Every delay on
the path is equal in the two modes but that of the ``sg13g2_or4_1``, 0.523 ns in ``func`` against 0.468
ns in ``shift``, and 0.002 ns on the next gate from the or's output slew. The timer's delay report shows the table value alike in both, 0.4458 ns, and in
``func`` an addition for inputs that switch together of 0.0523 ns. The timer counts the inputs of a
gate that carry one signal as switching together; in ``func`` the four instances' ``map_write_ready``
registers are alike (each loads 1 on every clock and clears on reset), and in ``shift`` each loads its
scan input. Timed flat with the inputs apart, the path's slack is 4.6022 ns, the view's 4.602 ns. A
view holds arcs and no registers, so it cannot carry this; the share belongs to the top's logic where
the instances meet. Commit 0f7e901 therefore judges the partition's rows with the inputs timed apart
in both runs and bounds the joint-input share on its own (specification, section Timing views), and
a self-test shows the share's bound failing on a flat report with one row's joint share raised by 0.2 ns.
On the build of d0fa2be the new check passed 160 of 160 partition comparisons, with the same residuals
and shares as above.

Self-tests
----------

On the same build, one after another: ``make handoff-self-test`` passed (an intact copy of the hand-off
passes, and copies with an empty view, a missing one, a LEF without supply pins, a report of another
layout and a SPEF of another layout each fail); ``make own-self-test`` passed, the power breakdown, hold
budget and clock latency self-tests included; ``make handoff-view-check-self-test`` passed, and its new
case failed as it must, with ``check func u_partition_ne map_write out register setup fail: joint-input
share 0.257 above +0.10``; and ``make handoff-sdc-check-self-test`` passed.

In the first pass, ``make handoff-self-test`` had failed, because it starts from a passing ``make
handoff``, and ``make own-self-test`` had stopped at the clock latency self-test, whose limits, scaled
to a third, release 1.3's shorter partition tree passes; it now scales them to a fifth (commit
ceef679).

CI
--

A CI run of commit 0f7e901 with an empty ``HOME`` in a clean clone passed 15 of 15 (06:48 to 06:59 UTC).
In the first pass, a CI run of d0fa2be had failed the top's floorplan check and its self-test (13
passed, 2 failed): repair at placement had left one ``sg13g2_or2_1`` in the west channel of CI's
placement, which the partition's placement-stage abstract drives. The top's placement stage now moves
any logic cell out of the channel (commit ceef679), and the release's routed top is unchanged by it.

Density rules
-------------

``make density-rules`` was not run in this checkout. The same sign-off runs of the kit's density
rules ran on the identical layouts (the same final DEFs) in the working tree: SIGNOFF FAIL at both levels on minimum densities alone, with no maximum reached: the partition fails M2Fil.h to M4Fil.h in 2 windows each and M5Fil.h in 6, the top M2Fil.h in 25 windows (26 in release 1.2), M3Fil.h and M4Fil.h in 20 and M5Fil.h in 35, and both the global minimum densities (``signoff run`` of ``signoff/raycast_partition_density.toml`` and ``signoff/raycast_top_density.toml`` with ``--only drc``).
