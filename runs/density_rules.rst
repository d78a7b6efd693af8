Density rules on the unfilled layouts
=====================================

Neither level has fill, and the whole sign-off of each level leaves the kit's density rules out
("density was not checked"). They were run once through sign-off on the final GDS of each level, with a
configuration of its own that is the level's configuration plus ``[decks] density = true``
(``signoff/raycast_partition_density.toml``, ``signoff/raycast_top_density.toml``). ``make
density-rules`` repeats both runs. It is not a step of ``make signoff``.

::

   signoff run signoff/raycast_partition_density.toml --only drc --out build/signoff_density/partition
   signoff run signoff/raycast_top_density.toml --only drc --out build/signoff_density/top

The runs went one after the other with sign-off's default threads.

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - SHA-256
     - drc check
     - density deck alone
   * - raycast_partition
     - ``build/raycast_partition/final/final.gds``
     - 8de6a3c969ec0f871e70eb8bed2b323e24ed02a771f50de7e852eea26ab96517
     - 605 s
     - 250 s
   * - raycast_top
     - ``build/raycast_top/final/final.gds``
     - 0b812cb0e926c94a4d3be82abc75e43bdcc83d5fe5e7e246b00c66007240c494
     - 1,412 s
     - 1,185 s

These are the layouts of release 1.0. The whole sign-off of the partition judged the same file, and
both final DEFs are byte for byte those of the release 1.0 build. The GDS files differ from that
build's only in the date fields of the library and cell header records. Both files had the same hash
after the runs. The top's GDS carries the four partitions and all 20 SRAMs, and the density deck
counts their shapes, so the top's run covers the whole block as the SoC will see it.

Verdicts
--------

::

   FAIL  drc          3 of 15 items passed, 605 s
   SIGNOFF FAIL raycast_partition_density (not signed off): 0 passed; failed: drc; not run: ...
   FAIL  drc          3 of 14 items passed, 1412 s
   SIGNOFF FAIL raycast_top_density (not signed off): 0 passed; failed: drc; not run: ...

The passing items are the GDS against the database (wires and cells) and the deck itself. The main
and extra rules found nothing at either level, so every failure is a density rule. Every failure is a
minimum density. No maximum was reached: the densest layer is TopMetal2 at the top (33.08 %, limit
70 %), and no window reaches the 75 % local maximum. GatPoly (GFil.g), the local Activ rules (AFil.g2,
AFil.g3) and the slit rules pass at both levels. TopMetal2 fails in the partition alone (it has none),
and at the top the straps give it 33.08 %.

Failing rules
-------------

The global rules (``.j``, ``.c``, AFil.g) are taken over the whole outline, and the local ones
(``Fil.h``) over 800 x 800 um windows stepped by 400 um, with extra windows along the north and east
edges. "Reachable" is the coverage that fill could give in the same window (see below).

Partition, outline 1,271.52 x 1,149.12 um:

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - windows
     - measured, worst window
     - reachable
     - fill can mend
   * - AFil.g (Activ)
     - 35 % min
     - global
     - 32.09 %
     - 36.0 %
     - yes
   * - M1.j
     - 35 % min
     - global
     - 29.73 %
     - 41.3 %
     - yes
   * - M2.j
     - 35 % min
     - global
     - 20.30 %
     - 34.4 %
     - yes, on the SoC's die (see below)
   * - M3.j
     - 35 % min
     - global
     - 23.53 %
     - 34.7 %
     - yes, on the SoC's die
   * - M4.j
     - 35 % min
     - global
     - 24.02 %
     - 41.6 %
     - yes
   * - M5.j
     - 35 % min
     - global
     - 12.75 %
     - 44.3 %
     - yes
   * - TM1.c
     - 25 % min
     - global
     - 8.48 %
     - 45.0 %
     - yes
   * - TM2.c
     - 25 % min
     - global
     - 0.00 %
     - 48.1 %
     - yes (the top's straps already give 33 %)
   * - M2Fil.h
     - 25 % min
     - 2 of 6
     - 17.12 %, (0, 349.12) to (800, 1149.12)
     - 31.8 % or more
     - yes
   * - M3Fil.h
     - 25 % min
     - 2 of 6
     - 20.48 %, (0, 349.12) to (800, 1149.12)
     - 31.5 % or more
     - yes
   * - M4Fil.h
     - 25 % min
     - 2 of 6
     - 20.05 %, (0, 349.12) to (800, 1149.12)
     - 37.7 % or more
     - yes
   * - M5Fil.h
     - 25 % min
     - 6 of 6
     - 10.77 %, (0, 349.12) to (800, 1149.12)
     - 41.9 % or more
     - yes

Top, outline 2,964.00 x 2,388.48 um:

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - windows
     - measured, worst window
     - reachable, worst window
     - fill can mend
   * - AFil.g (Activ)
     - 35 % min
     - global
     - 31.16 %
     - 36.4 %
     - yes, narrowly
   * - M1.j
     - 35 % min
     - global
     - 28.41 %
     - 41.7 %
     - yes
   * - M2.j
     - 35 % min
     - global
     - 18.93 %
     - 34.9 %
     - yes, on the SoC's die
   * - M3.j
     - 35 % min
     - global
     - 22.16 %
     - 34.9 %
     - yes, on the SoC's die
   * - M4.j
     - 35 % min
     - global
     - 22.73 %
     - 41.3 %
     - yes
   * - M5.j
     - 35 % min
     - global
     - 11.26 %
     - 44.3 %
     - yes
   * - TM1.c
     - 25 % min
     - global
     - 9.35 %
     - 43.5 %
     - yes
   * - M2Fil.h
     - 25 % min
     - 26 of 35
     - 9.33 %, (1200, 800) to (2000, 1600)
     - 27.9 %, same window
     - yes
   * - M3Fil.h
     - 25 % min
     - 20 of 35
     - 12.41 %, (1200, 800) to (2000, 1600)
     - 26.2 %, (800, 800) to (1600, 1600)
     - yes, narrowly
   * - M4Fil.h
     - 25 % min
     - 20 of 35
     - 12.35 %, (1200, 800) to (2000, 1600)
     - 29.7 %, (1200, 800) to (2000, 1600)
     - yes
   * - M5Fil.h
     - 25 % min
     - 35 of 35
     - 2.11 %, (1200, 0) to (2000, 800)
     - 35.0 %, (800, 800) to (1600, 1600)
     - yes

Every window of the sign-off's marker database (``build/signoff_density/LEVEL/drc/density.lyrdb``)
was estimated, and the tables give the worst. At the top the lowest windows lie over the spine
(x = 1,291.68 to 1,672.32 um) and the inner strips of the partitions beside it. The four spine SRAMs
take most of the spine, and Metal5 there is almost empty (2.11 % in the window (1200, 0) to
(2000, 800)). In the partition the low windows are the western ones, over the lanes and the port
logic, while the windows over the banks (x from 446.88 um) pass on Metal2 to Metal4 with the SRAMs'
own metal.

How fill room was estimated
---------------------------

No fill was generated. The "reachable" figures come from a KLayout script run once, outside make, on
the same two GDS files and the two marker databases. For each failing window it takes the window
less the layer's own shapes grown by the kit's fill spacing (0.42 um on Metal1 to Metal5, 3 um on
TopMetal1 and TopMetal2), less the SRAM outlines on Metal1 to Metal4 (the layers that the SRAMs'
abstract obstructs), and drops free pieces narrower than the smallest fill shape (2 um on Metal, 5 um
on TopMetal). The free area is then filled at the coverage of the pattern of the kit's fill
generator: 5 x 2 um shapes 1.2 um apart on Metal1 to Metal5 (50 %), 5 x 10 um shapes 3 um apart on
TopMetal1 and TopMetal2 (48 %). For Activ the free area also keeps 1.1 um from GatPoly and Cont and
1 um from NWell, and is filled with 3.4 um squares 1.6 um apart (46 %). At the top the Activ room was
taken as four times the partition's plus that of the top's own shapes outside the partitions, because
the flat estimate ran out of memory. The script's existing coverage agrees with the deck's to 0.01 %
in every window, and its Activ area at the top to 70 um2 in 2.2 mm2.

The figures are estimates. A fill tool that fits its shapes to the free area, or a denser legal
pattern, reaches more, and one that keeps further from signal wires reaches less.

Fill that cannot mend a failure
-------------------------------

None. No maximum density fails, and every failing window has room. The layout is not changed, and fill
stays out of the block. Three rules are narrow, and the SoC must check them on its merged layout:

- M3Fil.h over the spine. The windows (800, 800) to (1600, 1600) and (1200, 800) to (2000, 1600)
  reach 26.2 % and 26.3 % against 25 %, which needs Metal3 fill at about the generator's density over
  nearly all free area there.
- M2.j and M3.j. With the kit's pattern the block's own outline reaches 34.9 % against the 35 % global
  minimum. These rules are taken over the SoC's whole die, so the SoC's fill outside the block must
  make up the difference, which an open area filled at about 50 % does.
- AFil.g. Activ fill fits only where no cells are placed (the SRAM keep-outs, the channels and the
  edges of the outline), which takes the block to about 36 % against 35 %. This rule is also taken over the SoC's die.

Not run
-------

- The density deck on a filled layout. The block carries no fill, and the SoC's fill and its density
  run on the merged layout decide the verdict.
- The SoC's own window grid. Its windows start at the SoC's origin, not the block's, so they straddle
  the block differently. The estimate covers only the windows of the block's own grid.
- The partition's run stands alone. Inside the SoC only the top's windows count, and they include the
  partitions.

Release 1.1 layouts
-------------------

``make density-rules`` ran again in the clean checkout of release 1.1 (commit 08afad4), on GDS files with SHA-256 1833177d6750... (partition) and ff978c2b0599... (top): 456 s and 1,269 s. The verdicts are the same, SIGNOFF FAIL at both levels on minimum densities alone, with the same rules failing in the same number of windows (partition: M2Fil.h to M4Fil.h 2 of 6 windows each, M5Fil.h 6 of 6; top: M2Fil.h 26 of 35, M3Fil.h and M4Fil.h 20, M5Fil.h 35). No maximum is reached. The worst coverage of each failing rule, from the marker databases of both runs (``ratio_percent``):

.. list-table::
   :header-rows: 1

   * - level
     - rule
     - release 1.0
     - release 1.1
   * - partition
     - AFil.g
     - 32.09 %
     - 32.10 %
   * - partition
     - M1.j
     - 29.73 %
     - 29.72 %
   * - partition
     - M2.j
     - 20.30 %
     - 20.26 %
   * - partition
     - M3.j
     - 23.53 %
     - 23.40 %
   * - partition
     - M4.j
     - 24.02 %
     - 24.06 %
   * - partition
     - M5.j
     - 12.75 %
     - 12.83 %
   * - partition
     - M2Fil.h
     - 17.12 %
     - 17.05 %
   * - partition
     - M3Fil.h
     - 20.48 %
     - 20.40 %
   * - partition
     - M4Fil.h
     - 20.05 %
     - 20.11 %
   * - partition
     - M5Fil.h
     - 10.77 %
     - 10.79 %
   * - partition
     - TM1.c
     - 8.48 %
     - 8.48 %
   * - partition
     - TM2.c
     - 0.00 %
     - 0.00 %
   * - top
     - AFil.g
     - 31.16 %
     - 31.17 %
   * - top
     - M1.j
     - 28.41 %
     - 28.40 %
   * - top
     - M2.j
     - 18.93 %
     - 18.89 %
   * - top
     - M3.j
     - 22.16 %
     - 22.07 %
   * - top
     - M4.j
     - 22.73 %
     - 22.73 %
   * - top
     - M5.j
     - 11.26 %
     - 11.32 %
   * - top
     - M2Fil.h
     - 9.33 %
     - 8.55 %
   * - top
     - M3Fil.h
     - 12.40 %
     - 11.80 %
   * - top
     - M4Fil.h
     - 12.35 %
     - 11.55 %
   * - top
     - M5Fil.h
     - 2.11 %
     - 2.09 %
   * - top
     - TM1.c
     - 9.35 %
     - 9.30 %

Every figure moved by less than one point. The fill room above was estimated on the release 1.0 layouts only; it was not estimated again for release 1.1, whose worst local windows at the top are up to 0.8 points lower (M2Fil.h 8.55 %, M4Fil.h 11.55 %).

Release 1.2 layouts
-------------------

``make density-rules`` ran again in the clean checkout of release 1.2 (commit cb7e2ba), whose partition is release 1.1's and whose top is release 1.1's with the dropout patch: 868 s and 2,650 s, the top's beside a CI run. The verdicts are the same, SIGNOFF FAIL at both levels on minimum densities alone, with the same rules failing in the same number of windows as on release 1.1's layouts (partition: M2Fil.h to M4Fil.h 2 of 6 windows each, M5Fil.h 6 of 6; top: M2Fil.h 26, M3Fil.h and M4Fil.h 20, M5Fil.h 35), and no maximum reached. The coverage ratios were not read out again.


Release 1.5 layouts
-------------------

``make density-rules`` ran in the clean checkout of release 1.5 (commit bfdc6cc), whose partition is release 1.4's layout and whose top is release 1.4's with the metal-only patch, on GDS files with SHA-256 39c1e8edd418... (partition) and 06b952ff8bf9... (top): 1,270 s and 2,520 s on four cores beside other runs. The verdicts are those of every earlier release: SIGNOFF FAIL at both levels on minimum densities alone, and no maximum reached. The rules fail in the same number of windows as on release 1.3's layouts (partition: M2Fil.h to M4Fil.h 2 of 6 windows each, M5Fil.h 6 of 6; top: M2Fil.h 25 of 35, M3Fil.h and M4Fil.h 20, M5Fil.h 35). The worst coverage of each failing rule against release 1.0's, from the marker databases (``ratio_percent``):

.. list-table::
   :header-rows: 1

   * - rule
     - partition, 1.0
     - partition, 1.5
     - top, 1.0
     - top, 1.5
   * - AFil.g
     - 32.09 %
     - 32.06 %
     - 31.16 %
     - 31.15 %
   * - M1.j
     - 29.73 %
     - 29.58 %
     - 28.41 %
     - 28.31 %
   * - M2.j
     - 20.30 %
     - 20.61 %
     - 18.93 %
     - 19.27 %
   * - M3.j
     - 23.53 %
     - 23.95 %
     - 22.16 %
     - 22.51 %
   * - M4.j
     - 24.02 %
     - 24.75 %
     - 22.73 %
     - 23.36 %
   * - M5.j
     - 12.75 %
     - 13.47 %
     - 11.26 %
     - 11.97 %
   * - M2Fil.h
     - 17.12 %
     - 17.24 %
     - 9.33 %
     - 9.86 %
   * - M3Fil.h
     - 20.48 %
     - 20.37 %
     - 12.41 %
     - 12.24 %
   * - M4Fil.h
     - 20.05 %
     - 20.60 %
     - 12.35 %
     - 13.73 %
   * - M5Fil.h
     - 10.77 %
     - 10.68 %
     - 2.11 %
     - 2.51 %
   * - TM1.c
     - 8.48 %
     - 8.48 %
     - 9.35 %
     - 9.61 %
   * - TM2.c
     - 0.00 %
     - 0.00 %
     - passes
     - passes

Seven figures lie lower than on release 1.0's layouts, each by under 0.2 points: AFil.g, M1.j, M3Fil.h and M5Fil.h in the partition, and AFil.g, M1.j and M3Fil.h at the top, whose worst M3Fil.h window is at 12.24 % against 12.41 %. The fill room was not estimated again, so the narrow M3Fil.h margin over the spine (about 26 % reachable against 25 %) and the narrow AFil.g margin stand as estimated on release 1.0's layouts. Release 1.4's layouts were not run on their own: the partition is the same layout, and the top differs from release 1.5's in 19 nets.
