Hand-off checks after release 1.3
=================================

Two of the hand-off checks left items open at release 1.3: the view check compared the slow and fast
views only, and the SDC check read each hand-off SDC on the routed database rather than on the
hand-off netlist and SPEF. Commits 03366e7 and 5c8a56b close both. Neither touches the RTL, the
constraints or a layout stage.

- The view check times each typical view against a flat run of its own at typical, setup and hold,
  in ``func`` and ``shift``, and holds every clock-to-output table of a typical view between the slow
  and fast views' (specification, section Timing views).
- The SDC check links the hand-off netlist of each level with the hand-off SPEF of the corner, fails
  when a loaded driver finds no parasitics there, and then compares the SDC as before.

Runs
----

Both checks ran first on the build of release 1.3's own checkout (commit 0f7e901), and then from a
clean checkout of commit bbb760e with an empty build folder, where ``make signoff``, ``make handoff``,
``make handoff-sdc-check``, the three hand-off self-tests and ``make own-self-test`` ran one after
another.

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 31 passed; not applicable: frozen, rebuilt, faults
   16 passed, 0 failed
   view check top_typ: 40 compared, 0 failed
   view check partition_typ: 160 compared, 0 failed
   typical raycast_partition: 140 compared, 0 failed
   typical raycast_top: 196 compared, 0 failed
   handoff sdc: 12 passed, 0 failed

``make signoff`` took 55 minutes. The final DEFs equal release 1.3's (SHA-256 2e1b08ffde6a and
f6fb7ba63189), and the generated records that it rewrote (cell counts, clock latency, current
density, partition budgets) differ from the committed ones in the commit that they name alone. The
view check's other comparisons are those of release 1.3, row for row.

.. list-table:: Typical views against flat timing at typical, ns (run record "Timing views against flat timing")
   :header-rows: 1

   * - comparison
     - compared
     - residuals
     - joint-input shares
   * - top, typical view
     - 40
     - -0.081 to +0.008
     - (not applicable)
   * - partition, typical view
     - 160
     - -0.054 to +0.002
     - 0 to +0.034

The self-tests show each new check failing on a bad input. A typical partition view with its setup
and hold tables lowered by 0.1 ns fails rows in both modes at setup and at hold. A typical view whose
clock-to-output lies 3 ns late fails the table check, and the slow-against-fast check stays clean.
A hand-off whose top SPEF at typical is the partition's stops both typical sessions of the top
("13200 loaded drivers without parasitics and 7343 in part ... the SPEF does not fit the netlist").

Not run here: ``signoff run --release``, which judges the layouts and configurations that these
commits leave unchanged.
