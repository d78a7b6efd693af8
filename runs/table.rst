Runs
====

Slacks are at slow for setup and the worst of slow and fast for hold, in ns. Flow figures come from
the flow's own reports, sign-off figures from ``signoff run``. Area is the die, then the standard
cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 26 16 9 7 9 12 7 14

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - partition, ``LANES`` = 4, plan outline, first placement
     - placement
     - 0 (worst +0.435, ideal clock)
     - 0
     - not repaired
     -
     -
     - 1,220.16 x 1,149.12 um, 285,296 um2 (41.1 %)
   * - partition, ``LANES`` = 4, 52 % outline, Metal5 straps on the rails (run record "Partition: first routed runs")
     - global route, failed
     - 0 (+0.078 after the tree)
     - 0
     - +0.100
     - about 19,000 tracks on 12,600 gcell edges
     -
     - 1,114.08 x 1,149.12 um
   * - partition, ``LANES`` = 4, grid mended, lane rows empty, east channel (run record "Partition: first routed runs")
     - GDS, whole sign-off (FAIL)
     - 0 (+0.486; sign-off +0.457)
     - 0
     - +0.082 (sign-off +0.053)
     - 0
     - 0
     - 1,161.12 x 1,149.12 um, 328,795 um2
   * - partition, ``LANES`` = 5, port buffers, 40 um capture regions (run record "Partition: first routed runs")
     - GDS, whole sign-off (FAIL), strip over 65 %
     - 0 (+0.836; sign-off +0.776)
     - 0
     - +0.076 (sign-off +0.049)
     - 0
     - 0
     - 1,271.52 x 1,149.12 um, 396,365 um2
   * - partition, ``LANES`` = 5, 22.68 um capture regions (run record "Partition: first routed runs")
     - GDS, sign-off slack, electrical and clocks
     - 0 (+0.535; sign-off +0.466)
     - 0
     - +0.085 (sign-off +0.085)
     - 0
     - 0
     - 1,271.52 x 1,149.12 um, 398,890 um2
   * - top, partition abstract at ``LANES`` = 5, spine rows up to the partitions (run record "Top: first routed runs")
     - detailed route
     - 0 (+0.871)
     - 0
     - +0.105
     - 0 (67 gcell edges over the adjusted capacity)
     - 648
     - 2,964.00 x 2,388.48 um, 306,430 um2
   * - top, rows clear of the partitions, diodes at the partition pins (run record "Top: first routed runs")
     - GDS, sign-off slack, electrical, clocks and antenna
     - 0 (+1.060; sign-off +0.987)
     - 0
     - +0.103 (sign-off +0.088)
     - 0 (28 edges over the adjusted capacity)
     - 0
     - 2,964.00 x 2,388.48 um, 310,887 um2
   * - top, new partition abstract, port buffers kept (run record "Top: first routed runs")
     - GDS, whole sign-off
     - 0 (+0.776; sign-off +0.721)
     - 0
     - +0.100 (sign-off +0.078)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 2,964.00 x 2,388.48 um, 311,785 um2
   * - partition, ``LANES`` = 5, 22.68 um capture regions, whole sign-off with ``--record``
     - GDS, whole sign-off (SIGNOFF PASS)
     - sign-off +0.466
     - 0
     - sign-off +0.085
     - 0
     - 0
     - 1,271.52 x 1,149.12 um, 398,890 um2
   * - top, on that partition, first whole sign-off (run record "Top: DRC at the first whole sign-off")
     - GDS, whole sign-off (FAIL on drc)
     - sign-off +0.721
     - 0
     - sign-off +0.078
     - 0
     - 17 (NW.b 16, TM2.bR 1)
     - 2,964.00 x 2,388.48 um, 311,785 um2
   * - top, channel rows abutting the spine's, TopMetal1 kept out of the eastern gap, whole sign-off with ``--record``
     - GDS, whole sign-off (SIGNOFF PASS)
     - sign-off +0.720
     - 0
     - sign-off +0.094
     - 0
     - 0
     - 2,964.00 x 2,388.48 um, 312,670 um2
   * - both levels, one ``make signoff`` from a clean checkout of commit 96436eb (``runs/signoff/make_signoff_steps.txt``)
     - GDS and whole sign-off of both levels (SIGNOFF PASS at each), own checks 9 of 10
     - partition +0.466, top +0.720
     - 0
     - partition +0.085, top +0.094
     - 0
     - 0
     - as the two rows above
   * - partition, lane rows open to the lanes, setup repaired at placement (run record "Partition: lanes in the lane rows")
     - GDS, whole sign-off
     - 0 (placed +1.121; routed +1.059; sign-off +0.916)
     - 0
     - +0.063 (sign-off +0.069)
     - 0 (561 edges over the adjusted capacity)
     - 0
     - 1,271.52 x 1,149.12 um, 397,375 um2
   * - top, on that partition's abstract (run record "Partition: lanes in the lane rows", section "Result")
     - GDS, whole sign-off
     - 0 (placed +0.411; routed +1.064; sign-off +0.982)
     - 0
     - +0.100 (sign-off +0.077)
     - 0 (19 edges over the adjusted capacity)
     - 0
     - 2,964.00 x 2,388.48 um, 310,749 um2
   * - both levels, one ``make signoff`` from a clean checkout of commit 86cfe29, top with the extra DRC rules (``runs/signoff/make_signoff_steps.txt``)
     - GDS and whole sign-off of both levels (SIGNOFF PASS at each), own checks 11 of 11
     - partition +0.916, top +0.982
     - 0
     - partition +0.069, top +0.077
     - 0
     - 0
     - as the two rows above
   * - release 1.0: ``make signoff`` from a clean checkout of commit 683a9a9, outlines fixed, locked limits (run record "Release 1.0")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 12 of 12, ``signoff run --release`` PASS at both levels, hand-off views
     - partition +0.916, top +0.982
     - 0
     - partition +0.069, top +0.077
     - 0
     - 0
     - layouts byte for byte those of 86cfe29
   * - release 1.1: partition scan budgets by mode from their structure, port buffers held at ``sg13g2_buf_4`` (run records "Partition budgets" and "Partition: the map-write input path and the port buffers"; release 1.1)
     - GDS, whole sign-off of both levels (SIGNOFF PASS), ``make partition-budgets`` 40 of 40, flat timing 13 of 13
     - partition sign-off +0.517 (map-write path +1.476, was +0.915), flat +1.062
     - 0
     - partition +0.091, flat +0.089; hold cells 3.16 % (was 3.56 %)
     - 0
     - 0
     - 1,271.52 x 1,149.12 um, 396,612 um2
   * - release 1.1: one set of partition views from sign-off's extraction, read by the top's flow, the top's sign-off and the hand-off (run record "Timing views against flat timing"; release 1.1)
     - top GDS and whole sign-off (SIGNOFF PASS); ``make handoff-view-check`` 110 compared, 0 failed
     - top sign-off +0.954; view residuals -0.178 to +0.045
     - 0
     - top +0.089
     - 0
     - 0
     - 2,964.00 x 2,388.48 um, 310,614 um2
   * - release 1.1: hand-off SDC per mode and corner, drivers without a library (release 1.1, ``make handoff-sdc-check``)
     - 12 files checked against the levels' own constraints, 12 passed; self-test fails on both faults
     -
     -
     -
     -
     -
     -
   * - release 1.1: current density of the supply grid against the technology LEF (run record "Current density of the power grid"; release 1.1)
     - ``make current-density`` 84 of 84 at the workload and at a toggle rate of 0.5, a step of ``make signoff``
     - worst 28.9 % of a limit (partition Metal1, worst case)
     -
     -
     -
     -
     -
   * - release 1.1: the kit's density rules through sign-off on the unfilled GDS (run record "Density rules on the unfilled layouts"; releases 1.0 and 1.1)
     - drc with density, SIGNOFF FAIL at both levels on minimum densities only, all mendable by the SoC's fill
     -
     -
     -
     -
     - minimum density only
     -
   * - release 1.1: ``make signoff`` from a clean checkout of commit 08afad4 (run record "Release 1.1")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 14 of 14, ``signoff run --release`` PASS at both levels, hand-off views
     - partition +0.517, top +0.954
     - 0
     - partition +0.091, top +0.089
     - 0
     - 0
     - as the rows above
   * - release 1.2: dropout beams as a patch of release 1.1's routed top (specification, section Dropout beams (release 1.2); run record "Release 1.2")
     - patch stage on the rebuilt release 1.1 top, final views of the top, whole sign-off with the frozen check
     - top +0.954
     - 0
     - top +0.089
     - 0
     - 0
     - 24 cells added, none moved; 67 nets rerouted
   * - release 1.2: ``make signoff`` from a clean checkout of commit cb7e2ba (run record "Release 1.2")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 14 of 14, ``signoff run --release`` at both levels, hand-off views
     - partition +0.517, top +0.954
     - 0
     - partition +0.091, top +0.089
     - 0
     - 0
     - as the rows above
   * - release 1.3: clock tree trials on one placement with the held context slots (run record "Partition: clock tree for power")
     - clock tree stage, eight trees
     - not judged
     -
     -
     -
     -
     - tree power 5.81 to 7.85 mW at slow, full rate
   * - release 1.3: held context slots, carry-save sum in stage 5, designed trees, first whole sign-off (specification, section Power)
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each)
     - partition +0.905, top +1.293
     - 0
     - partition +0.089, top +0.112
     - 0
     - 0
     - partition 384,488 um2, 21.07 mW; top 102.81 mW; ``make partition-budgets`` failed 2 rows (scan channel 1.47 ns against 1.2 ns) and ``make hold-budgets`` 1 row (result outputs derived at -0.30 ns against -0.25 ns)
   * - release 1.3: scan channel 1.6 ns, min budgets -0.1, -0.15 and -0.4 ns
     - GDS, whole sign-off of the partition
     - partition +0.991 (flow)
     - 0
     - partition fail: electrical
     - 0
     - 0
     - a moved clock gate's enable at 2.545 ns slew against 2.507 ns; repair of slew and load added after the gates move
   * - release 1.3: the same with that repair, whole sign-off with the record
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each)
     - partition +1.022, top +1.013
     - 0
     - partition +0.068, top +0.088
     - 0
     - 0
     - partition 384,696 um2, 21.00 mW; top 316,393 um2, 102.40 mW; ``make hold-budgets`` 40 of 40, ``make partition-budgets`` 40 of 40
   * - release 1.3: ``make signoff`` from a clean checkout of commit d0fa2be (run record "Release 1.3")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 16 of 16, ``signoff run --release`` PASS at both levels; ``make handoff`` failed one view-check row
     - partition +1.022, top +1.013
     - 0
     - partition +0.068, top +0.088
     - 0
     - 0
     - as the row above; final DEFs equal
   * - release 1.3: the view check judges the partition's rows with joint inputs apart and bounds the joint-input share; ``make signoff`` from a clean checkout of commit 0f7e901 (run record "Release 1.3")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 16 of 16, ``make handoff`` with its view check (0 failed), ``signoff run --release`` PASS at both levels
     - partition +1.022, top +1.013
     - 0
     - partition +0.068, top +0.088
     - 0
     - 0
     - as the row above; final DEFs equal; joint-input shares 0 to +0.057 ns
   * - after release 1.3: typical views compared and the SDC check on the hand-off netlist; ``make signoff`` from a clean checkout of commit bbb760e (run record "Hand-off checks after release 1.3")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 16 of 16, ``make handoff`` with its view check (0 failed), ``make handoff-sdc-check`` 12 of 12
     - partition +1.022, top +1.013
     - 0
     - partition +0.068, top +0.088
     - 0
     - 0
     - as the row above; final DEFs equal
   * - release 1.4: spare cells in both levels, the top's chains stitched along its tree, result-output budget -0.55 ns; ``make signoff`` from a clean checkout of commit f5745d9 (run record "Release 1.4")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each), own checks 17 of 17, ``make handoff``, ``make handoff-sdc-check``, ``signoff run --release`` at both levels
     - partition +0.924, top +1.717
     - 0
     - partition +0.031, top +0.127
     - 0
     - 0
     - partition 390,375 um2 (432 spare cells), top 318,986 um2 (540 spare cells)
   * - release 1.5: ``STATUS.dropout_seen`` as a metal-only patch of release 1.4's routed top on spare group 15; ``make signoff`` from a clean checkout of commit bfdc6cc (run record "Release 1.5")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each, frozen check of the top: 0 cells changed, 19 nets rerouted), own checks 18 of 18, ``make handoff``, ``make handoff-sdc-check``, ``signoff run --release`` at both levels
     - partition +0.924, top +1.716
     - 0
     - partition +0.031, top +0.127
     - 0
     - 0
     - partition 390,375 um2 (release 1.4's layout), top 318,986 um2 (6 of 540 spare cells used)
   * - after release 1.5: benches with tests for the mutant survivors that the ports can show, on release 1.5's layouts; ``make signoff`` on the working build of commit ade5a4a (run record "Mutants: tests after release 1.5")
     - whole sign-off of both levels (SIGNOFF PASS at each, frozen check of the top 5 of 5)
     - partition +0.924, top +1.716
     - 0
     - partition +0.031, top +0.127
     - 0
     - 0
     - release 1.5's layouts
   * - after release 1.5: eight partition trials on scratch copies of commit 69f235d, against the causes of release 1.4's wider partition tree, none taken (run record "The partition's clock tree after routing")
     - GDS of the partition, sign-off's slack check alone
     - partition +0.144 to +0.920
     - 0
     - partition +0.054 to +0.131
     - 0
     - not checked
     - partition 384,981 to 399,070 um2
   * - after release 1.5: the flow's extraction with the LEF's cut resistances at both levels, the partition's tree evened out on a global route, a second antenna repair, the patch made again on the new start; ``make signoff`` on the working build of commit dac5b6c (run record "Layouts after release 1.5")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each, frozen check of the top: 0 cells changed, 20 nets rerouted), own checks 18 of 18
     - partition +0.959, top +1.543
     - 0
     - partition +0.125, top +0.127
     - 0
     - 0
     - partition 391,620 um2, top 319,108 um2 (7 of 540 spare cells used)
   * - the layouts after release 1.5 signed off again with the partition's result-output port entry at -0.55 ns; ``make signoff`` at commit aaa8c45 from an empty build folder (run record "Layouts after release 1.5, signed off again")
     - GDS, whole sign-off of both levels (SIGNOFF PASS at each, record check passed: 15 of 15 and 17 of 17 figures), own checks 18 of 18; final DEFs equal to the row above byte for byte
     - partition +0.959, top +1.543
     - 0
     - partition +0.125, top +0.127
     - 0
     - 0
     - partition 391,620 um2, top 319,108 um2 (7 of 540 spare cells used)
