Release 1.2
===========

Release 1.2 is commit cb7e2ba, tagged ``release-1.2``. It was cloned into a folder beside the limits'
lock, so that sign-off's lock check compared the project's copy, with an empty build folder, and the
following ran one after another in that checkout: ``make signoff``, ``make handoff``,
``make handoff-sdc-check``, ``signoff run --release`` at each level with an ``--out`` of its own, and
``make handoff-view-check``. The runs started at 22:48 UTC and ended at 00:02 UTC. A CI run of
the same commit with an empty ``HOME`` ran beside them in a second clone: 15 passed, 0 failed, in
10 min (slower than alone, since it shared the machine).

From the empty build folder ``make signoff`` built the partition, release 1.1's top from
``rtl/release_1.1/beam_scorer.v`` in ``build/raycast_top_base/``, the new top netlist and the patch.
The rebuilt start equals release 1.1's signed-off layouts byte for byte (final DEF SHA-256
8a603aa9ac4b for the partition and f678d9668400 for the top, as in the run record "Release 1.1").
The patched top's final DEF (SHA-256 06889f2a850a) is the same as in the first build of the patch,
in the working tree.

Verdicts
--------

Whole sign-off, in ``make signoff`` (the reference, with the kit's extra DRC rules at both levels):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 32 passed; not applicable: rebuilt, faults

Release runs (``--release``, which leave out the kit's extra DRC rules over 10,000 cells):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 32 passed; not applicable: rebuilt, faults

The steps of ``make signoff``, 14 of 14 passed (``runs/signoff/release_1.2/make_signoff_steps.txt``).
Excerpts of the whole and release runs are in ``runs/signoff/release_1.2/``.

Outside ``make signoff``, in the same checkout:

- ``make handoff``: the 32 views of both levels and the two reports, with the manifest. The top's
  views are written again from the patched layout.
- ``make handoff-sdc-check``: 12 passed, 0 failed.
- ``make handoff-view-check``: the top's slow view 20 compared, its fast view 10, the partition's views
  80, none failed, with residuals from -0.178 to +0.045 ns as in release 1.1 (run record "Timing
  views against flat timing").
- Self-tests afterwards, on the same build: ``make own-self-test`` (the new dropout self-test among
  them) and ``make handoff-self-test``, ``make handoff-sdc-check-self-test`` and
  ``make handoff-view-check-self-test`` passed.
- ``make density-rules`` ran last, beside a CI run (partition 868 s, top 2,650 s). SIGNOFF FAIL at both
  levels on minimum densities alone, the same rules in the same number of windows as on release 1.1's
  layouts (top: M2Fil.h 26, M3Fil.h and M4Fil.h 20, M5Fil.h 35; partition: M2Fil.h to M4Fil.h 2,
  M5Fil.h 6, and the global minimum densities). No maximum is reached (run record "Density rules on
  the unfilled layouts").

The patch
---------

The frozen check of the top compared the final layout with the DEF of the rebuilt release 1.1 top:

::

   PASS  frozen       7 of 7 items passed, 220 s
           note: clock_tree: frozen.except allows 1 changes

.. list-table::
   :header-rows: 1

   * - figure
     - bound stated before the work
     - release 1.2
   * - cells added
     - 40
     - 24
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets rerouted
     - 45
     - 67
   * - flops added to the clock tree
     - 2
     - 1

The 24 cells are the zero detect (two ``sg13g2_nor4_1``, a ``sg13g2_nor2_1`` and an
``sg13g2_and3_1``), the flag register ``u_scorer.table_dropout$_DFF_P_`` (``sg13g2_sdfrbpq_1``) and
its tie cell, two ``sg13g2_buf_2`` and sixteen ``sg13g2_nor2b_1``. They took the sites of 42 fill
cells, and 56 smaller fill cells close the gaps beside them. Fill cells are not counted by the check.
No repair cell was needed.

Of the 67 nets, 24 are new, 29 had a pin added, removed or moved by the patch (16 entry inputs, 10
measured range bits, the clock leaf, a scan enable net and the scan output of the register before the
flag), and 14 are neighbours that the router moved to clear the Metal2 shorts that the new wires made
in its first pass (27 violations, none after the second pass). One of those is
``clknet_leaf_2__00339_``, a leaf of a gated clock, whose sinks and cells are unchanged. The bound
counted each entry input once, but each gate splits an entry input into two nets, which is 16 of the 22
over the bound.

Sign-off's equiv check proved the final netlist against the resynthesized one (6 of 6) and its rtl
check against the new RTL (6 of 6). The top's timing did not move: setup +0.954 ns and hold
+0.089 ns, as in release 1.1, and the patch's worst paths in the patch stage's own report have
+1.44 ns of setup at slow (``add_entry`` into ``write_sum``) and +0.155 ns of hold at fast.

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
     - 11,745 / 12,378 and 866 diodes
   * - mutants (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - workload
     -
     - 25,224 cycles, 280,441 steps

Sign-off's mutants check drew the same mutants as in release 1.1 and left the same survivors; none of
them lies in the dropout lines. ``make own-dropout-self-test`` breaks the scorer in five ways (release
1.1's scorer, the flag a stage early, the write skipped on a dropout, the detect at 1,023, no
forwarding for a dropout) and the dropout run fails on each and passes on the RTL.

Not run or open
---------------

- The view check compares ``func`` only, as in release 1.1.
- The nets rerouted are over the bound stated before the work, for the reasons above.
