Release 1.0
===========

Release 1.0 is commit 683a9a9. We cloned it into an empty folder with an empty build folder and ran,
one after another, ``make signoff``, ``make handoff``, ``make partition-budgets`` and
``signoff run --release`` at each level, each release run with an ``--out`` of its own. The clone
was at a path beside the limits' lock, so that sign-off's lock check compared the project's copy.

Verdicts
--------

Whole sign-off, in ``make signoff`` (the reference, with the kit's extra DRC rules at both levels):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults

Release runs (``--release``, which leave out the kit's extra DRC rules over 10,000 cells):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The project's own checks, the steps of ``make signoff``:

::

   partition_signoff pass 637 s
   top_signoff pass 638 s
   partition_scan_sim pass 2 s
   top_scan_sim pass 4 s
   four_state_sim pass 0 s
   bench_checkers pass 5 s
   flat_timing pass 16 s
   clock_latency pass 17 s
   hold_share pass 4 s
   region_utilization pass 7 s
   targets pass 39 s
   cell_counts pass 1 s
   12 passed, 0 failed

``make handoff`` built all 24 views of both levels and the manifest, and copied the clock latency and
budget records. ``make partition-budgets`` failed as it did before the release, with
``partition budgets: 33 passed, 7 failed``, all on the scan group (open item in the README and the
integration notes). It is not a step of ``make signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup / hold slack
     - +0.916 / +0.069 ns
     - +0.982 / +0.077 ns
   * - power (workload activity, typical)
     - 34.1 mW
     - 156.2 mW
   * - flat timing over both levels, setup / hold
     - +1.030 / +0.077 ns
     -
   * - clock insertion / skew, every ``clk`` sink, slow
     - 3.029 / 0.266 ns
     -
   * - workload
     -
     - 25,224 cycles, 280,441 steps

The final DEFs of both levels were byte for byte equal to those signed off at commit 86cfe29, and the
sign-off figures equal that run's, so ``runs/signoff.csv`` was not renewed (the record check passed
at both levels). The committed pictures and the targets record came out unchanged.

Notes
-----

- The generated records that name a commit (cell counts, clock latency, partition budgets) and the
  hand-off manifest read "683a9a9 with local changes" or "with uncommitted changes". The only changes
  in the clone were the records that ``make signoff`` itself had just rewritten in ``runs/`` (git
  status listed those three files and nothing else). A later commit makes the generators leave
  ``runs/`` out of that test.
- The release bars count only each level's own testbench. The checkers inside the levels run in
  ``make bench-checkers``, which passed in ``make signoff``.
