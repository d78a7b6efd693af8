Release 1.1
===========

Release 1.1 is commit 08afad4, tagged ``release-1.1``. It was cloned into a folder beside the limits'
lock, so that sign-off's lock check compared the project's copy, with an empty build folder, and the
following ran one after another in that checkout: ``make signoff``, ``make handoff``,
``make handoff-sdc-check``, ``signoff run --release`` at each level with an ``--out`` of its own,
``make handoff-view-check`` and ``make density-rules``.

The layouts were built from the empty build folder in a first pass on commit d7d1840, whose
``make handoff`` stopped on a fault of the hand-off rules (the partition's Liberty copy loop named
its corner variable one expansion level too early). Commit 08afad4 mends that rule and renews
``runs/signoff.csv`` with the figures of that first pass; no input of a layout stage differs between
the two commits, so the clone was brought to 08afad4 with no local change, and every stage kept its
result by its content stamps. The whole sequence above then ran on 08afad4. The runs started at
19:24 UTC and ended at 20:32 UTC.

Verdicts
--------

Whole sign-off, in ``make signoff`` (the reference, with the kit's extra DRC rules at both levels):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults

Release runs (``--release``, which leave out the kit's extra DRC rules over 10,000 cells):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults

The steps of ``make signoff``, 14 of 14 passed (``runs/signoff/release_1.1/make_signoff_steps.txt``):
both whole sign-offs, the partition and top scan shift simulations, the four-state reset run, the
checkers inside the levels, flat timing, the clock latency report, the hold-buffer share, the partition
budgets, the current density, the region utilization, the targets record and the cell counts.
Excerpts of the whole and release runs are in ``runs/signoff/release_1.1/``.

Outside ``make signoff``, in the same checkout:

- ``make handoff``: 32 views of both levels (the SDC now one file per mode and corner) and the two
  reports, with the manifest.
- ``make handoff-sdc-check``: 12 passed, 0 failed.
- ``make handoff-view-check``: the top's slow view 20 compared, its fast view 10, the partition's views
  80, none failed (run record "Timing views against flat timing").
- ``make density-rules``: SIGNOFF FAIL at both levels on minimum densities alone, as expected of a
  layout without fill (run record "Density rules on the unfilled layouts", section Release 1.1 layouts).
- Self-tests afterwards: ``make handoff-self-test``, ``make handoff-sdc-check-self-test`` and
  ``make handoff-view-check-self-test`` passed. ``make own-self-test`` failed: its scan self-test tied
  the scan enable of a flop whose scan data and data are the same net, so the broken netlist still
  shifted correctly. Commit de19460 draws that fault only among flops whose scan data differs, and
  ``make own-self-test`` then passed on the same build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup / hold slack
     - +0.517 / +0.091 ns
     - +0.954 / +0.089 ns
   * - power (workload activity, typical)
     - 33.9 mW
     - 155.4 mW
   * - static IR drop
     - 0.05 %
     - 0.15 %
   * - flat timing over both levels, setup / hold, both modes
     - +1.062 / +0.089 ns
     -
   * - clock insertion / skew, every ``clk`` sink, slow
     - 3.145 / 0.373 ns
     -
   * - hold cells, share of cell area
     - 3.16 %
     - 0.30 %
   * - partition budgets
     - 40 of 40 rows
     -
   * - current density, worst share of a limit at the worst-case activity
     - 28.9 % (Metal1)
     - 26.3 % (Metal1)
   * - standard cells, placed / final
     - 17,393 / 19,410 each
     - 11,745 / 12,354 and 866 diodes
   * - workload
     -
     - 25,224 cycles, 280,441 steps

Against release 1.0 the partition's sign-off setup slack fell from +0.916 to +0.517 ns: its worst path
is now a ``result_ready`` input into the result queue's count, within the port budget, while the
map-write path that was worst in release 1.0 gained 0.56 ns (run record "Partition: the map-write input
path and the port buffers"). The clock insertion rose from 3.029 to 3.145 ns and the skew from 0.266 to
0.373 ns, within their limits of 5.1 and 0.8 ns.

Notes
-----

- The committed pictures were drawn again in the same checkout after the release runs: their stage
  stamps matched the first pass, which had drawn them, so ``make signoff`` kept the files of the
  checkout, which were release 1.0's. The stamp of a committed picture does not see a picture that
  git has replaced. A later commit draws the pictures into the stage folders and copies them to ``runs/``
  whenever the committed copy differs; replacing the top's picture with release 1.0's and running
  ``make top-picture`` restored it.
- The release bars count only each level's own testbench. The checkers inside the levels run in
  ``make bench-checkers``, which passed in ``make signoff``.
