Layouts after release 1.5, signed off again
===========================================

The partition's sign-off configuration bounds the result outputs' min output delay at -0.55 ns from
commit aaa8c45, the figure that the specification (section Timing budgets, Partition ports) and the
partition's constraints give. Before it the port entry held -0.4 ns, so sign-off would have passed any
result-output min delay up to -0.4 ns. This record is the whole sign-off of the current layouts with
the new entry.

The run
-------

``make signoff`` at commit aaa8c45, in a clean working tree. The build folder was empty before it:
the flow built both levels from the committed files, synthesis included, in a ``make`` of the layout
targets just before, which ``make signoff`` then found up to date by the content of their inputs. The
layouts equal those of the run record "Layouts after release 1.5" byte for byte (final DEF SHA-256):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - this run
     - run record "Layouts after release 1.5"
   * - partition, ``build/raycast_partition/final/final.def``
     - d3565159a6c9
     - d3565159a6c9
   * - top's start, ``build/raycast_top_base/final/final.def``
     - b4e6cd643950
     - b4e6cd643950
   * - patched top, ``build/raycast_top/final/final.def``
     - c15ae5ba80a9
     - c15ae5ba80a9 (as the generated records of that run name it)

All 18 steps passed (``runs/signoff/after_1.5_again/``):

::

   SIGNOFF PASS raycast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS raycast_top: 32 passed; not applicable: rebuilt, faults
   18 passed, 0 failed

The run did not record its figures, so both levels' record check compared them with
``runs/signoff.csv`` and passed: 15 of 15 figures at the partition and 17 of 17 at the top. The
figures lines of both runs equal those of the run record "Layouts after release 1.5" digit for digit
(partition setup +0.95873 ns, hold +0.12455 ns, power 21.298 mW; top setup +1.5432 ns, hold
+0.12703 ns, power 103.94 mW). Among the sign-off checks of the partition, ``sdc`` passed its item
``output_delay`` in both modes at all three corners with the new entry, and the worst output hold
path is ``u_results.port_word[17]`` to ``result_data[17]`` at +0.12455 ns at fast.

The project's own checks gave the same figures as before: their generated records
(``runs/cell_counts.rst``, ``runs/clock_latency.rst``, ``runs/current_density.rst``,
``runs/partition_budgets.rst`` and both spare maps) changed only in the commit that they name, and
the layout pictures are unchanged. The scan check traced the partition's chains at 1,900 flops each and
the top's chains 0 to 3 at 3,800, chain 4 at 3,340 and chain 5 at 230, and the scan shift simulation
passed at both levels.

Not run
-------

``make handoff``, ``make handoff-sdc-check``, ``signoff run --release``, ``make density-rules`` and
the strict antenna reading were not run on these layouts, as in the run record "Layouts after release
1.5".
