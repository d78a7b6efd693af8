Antennas
========

Each level's antenna verdict comes from two checks: the router's own per-layer check on the level's
final database, which the routing and final stages run, and sign-off's antenna check, which applies
the technology LEF's rules to the same database. The project's stricter copy of the kit's antenna deck
is gone: it copied a check that sign-off makes.

Results
-------

The figures are from the layouts signed off at commit 86cfe29 (rebuilt unchanged with the fixed
outlines). The router's lines are in ``tools/log_excerpts/antennas.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - router, final database
     - sign-off antenna check
     - repaired at routing
     - diodes
   * - raycast_partition
     - 0 net and 0 pin violations
     - pass, 0 nets break a rule
     - 79 nets, then 3, moved to a higher layer
     - 0
   * - raycast_top
     - 0 net and 0 pin violations
     - pass, 0 nets break a rule
     - 31 nets found and repaired at global routing, then 137, 4 and 1 moved to a higher layer
     - 867 (861 at the partition pins)

No level shows a violation under the router's check, so neither needed a fix in the layout and no
pending row is needed. The 861 diodes at the partition pins were placed before global routing, after
sign-off's check had failed one partition input while the router's passed (run record "Top: first
routed runs", section "Antennas at the partition pins").

The kit's deck
--------------

The kit's KLayout antenna deck evaluates a diode flag once for each net, after every metal up to
TopMetal2 has been joined, and then applies the with-diode ratios (Ant.e, Ant.f) to the lower metals
too. A diode that only a higher metal joins to a gate is therefore counted for Metal1 to Metal4,
although it protects nothing while those layers are etched. A wire across the partition's edge is the
case where that matters.

The kit's deck ran once, unmodified, on the top's final GDS (the four partitions merged in), for
this record and outside make. It took 10 min 23 s on one core and reported 0 markers over its 31
rule groups (Ant.a to Ant.i by layer). The earlier stricter copy, which counted a diode at a layer
only once the metals up to that layer join it, had also found 0 markers on the same layout (whole
run of commit 86cfe29). Neither the density deck nor the antenna deck is part of sign-off, so this
run is a note, not a check of the project.

Release 1.3. The stricter reading that the sign-off command's notes on closing give for this kit
(section ihp-sg13g2), the reading of the earlier stricter copy: a diode counts at a layer only once
the metals up to that layer join it to the gate, ran once on release 1.3's top GDS with the four partitions merged in
(``build/raycast_top/final/final.gds`` of the release checkout of commit 0f7e901), in a scratch folder
and outside make. It took 16 minutes on one core and reported 0 markers in every rule group.

Release 1.5. The same stricter reading ran once on release 1.5's top GDS, the patched top with the
four partitions and the SRAMs merged in (``build/raycast_top/final/final.gds`` of the release checkout
of commit bfdc6cc, SHA-256 06b952ff8bf9...), in a scratch folder and outside make. It took 18 min 45 s
on one core and reported 0 markers in all 31 rule groups (Ant.a to Ant.i by layer). Release 1.4's top
was not run on its own, since release 1.5 changes only 19 of its nets.
