Partition: the map-write input path and the port buffers
========================================================

The partition's worst setup path in ``func`` at slow in release 1.0 ran from ``map_write_data[59]`` to
``u_map_write.word[59]``. This record says why it was slow and why it carried 1.95 ns of hold delay,
what changed, and the path and hold-buffer share before and after. The path figures come from
``make port-path`` (``scripts/port_path.tcl``), which times the routed netlist with the parasitics of
the level's whole sign-off run, setup at slow and hold at fast; the hold shares come from
``make hold-share``.

- before: the layouts of release 1.0 (final DEF SHA-256 6327ecc0a80a), its whole sign-off run, with
  the constraints of this release, whose map-write budgets are those of release 1.0;
- after: the layouts of release 1.1, built from a clean checkout of commit d7d1840 (the layout inputs
  of 08afad4 are the same files), with its whole sign-off run.

Why the register sits far from its port
---------------------------------------

The map-write ports enter on the west edge (``map_write_data[59]`` at x = 0.36 um, y = 93.6 um).
``u_map_write.word`` is the word register that every map bank's write data is taken from, so the placer
puts it among the banks' data pins, at x = 658.6 um, y = 238.1 um in release 1.0, about 700 um of wire
from the pin. That is the right place for it: the register-to-bank path has a whole period and the
banks are spread over the partition, while the pin-to-register path has the 3.985 ns that the port
budget leaves. The port's buffer therefore drives the long wire, and in release 1.0 it was a
``sg13g2_buf_1``: the placement stage inserted the port buffers with the default cell, and repair
sized them down, so one buf_1 drove 145 fF at a 0.75 ns slew and took 0.62 ns.

Why hold needs about 1.95 ns at slow
------------------------------------

The partition's constraints let an input change 0.5 ns before the mean clock arrival at the port
registers (the specification's minimum input budget: the plan's 0.6 ns spread over the sinks of both
levels, less the outside register's 0.1 ns clock-to-output). At fast in release 1.0 the mean arrival
was 0.947 ns and the register was clocked at 1.088 ns, so with the 0.05 ns hold uncertainty and the
flop's hold time of -0.097 ns the data must arrive no earlier than 1.041 ns, where the buffered input
arrives at 0.619 ns: about 0.42 ns must be added at fast. The delay cells are about 2.7 times slower
at slow than at fast (``sg13g2_dlygate4sd3_1``: 0.373 ns at fast, 1.017 ns at slow), so the 0.72 ns
that the repairs put in at fast (0.1 ns of margin at the clock tree stage, a further round on
extracted wires, and the granularity of the delay cells) cost 1.95 ns at slow. The measured top side
of every minimum budget is 0.54 to 0.65 ns above -0.5 ns (run record "Partition budgets"), but the
minimum budget is the specification's limit, which the locked limits hold (``input_ns`` at most
-0.5 ns), so it stays; a budget with only the margin that the SoC's clock mismatch needs would save
most of these cells.

What changed
------------

The placement stage inserts the port buffers as ``sg13g2_buf_4`` and holds them at that size
(flow/partition/place.tcl, section Port buffers). Nothing else changed in the partition's flow; the
scan ports' budgets changed in the same release (specification, section Timing budgets).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - port buffer of ``map_write_data[59]``
     - sg13g2_buf_1, 145 fF, 0.751 ns slew, 0.617 ns
     - sg13g2_buf_4, 149 fF, 0.208 ns slew, 0.242 ns
   * - hold cells on the path, slow / fast
     - 3 cells, 1.947 / 0.717 ns
     - 3 cells, 1.806 / 0.687 ns
   * - setup slack of the path, slow
     - +0.915 ns
     - +1.476 ns
   * - hold slack of the path, fast
     - +0.296 ns
     - +0.196 ns
   * - partition hold cells, share of cell area
     - 1,174 cells, 14,141 um2, 3.56 %
     - 1,012 cells, 12,548 um2, 3.16 %
   * - top hold cells, share of cell area
     - 0.41 %
     - 71 cells, 943 um2, 0.30 %
   * - partition sign-off setup / hold slack
     - +0.916 / +0.069 ns
     - +0.517 / +0.091 ns

The partition's worst setup path at sign-off is no longer a port path into a register: in release 1.1
it runs from ``result_ready`` through the result queue's count logic, with two hold delay cells on
it, to ``u_results.queue_count[1]``, at +0.517 ns, within the 3.985 ns that the port budget leaves. The port buffer's
faster edge costs some hold margin on the map-write path itself (+0.196 ns at fast), and the hold
cells fell by 162 over the partition.
