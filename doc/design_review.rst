Design review
=============

The plan was reviewed before design work, with only the requirements and the plan as input. The review worked concrete cases through the plan and recomputed its budgets, and it kept only faults that it could show with a failing case. A second review of the plan added six cases (S1 to S6). Every finding led to a fix, which now stands in the specification and the interface note.

The last column names the runs that cover each finding. A bench run is named by its ``+test`` argument (for example, top bench, run numerics). Every bench run named here passed in the last sign-off bench check of its level. Flow and sign-off runs are cited by their run record. The floorplan checks ran on layouts older than the last run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Lanes 0 and 1 read cells 8k + 4 and 8k + 5 of one word in one cycle. The merged read has one byte select per bank, so both lanes get byte 4 and a beam passes through a wall.
     - serious
     - One byte select per lane at each bank, with each lane's offset carried by its grant (specification, section Units).
     - Partition bench, run merge (every pair of offsets, also against map writes). Top bench, run numerics (merged reads of one word).
   * - P2
     - With 16-bit fields the job needs 88 bits and the result 40, against 70 and 32 port bits.
     - serious
     - Fixed formats of 70 and 32 bits (interface note, section Partition ports).
     - Model and benches use the formats. Top bench, run numerics (positions, ranges and directions at the field limits).
   * - P3
     - The log-weights SRAM holds X after reset, and no load writes it, so the first scan adds to X and later scans add to old sums.
     - serious
     - A first-hit flag per particle, cleared at scan start, starts each particle's sum from 0.
     - Top bench, run numerics (first scan after reset, then two scans with new poses).
   * - P4
     - The maximum range lives in the top and no partition port carries it, so a beam into open space runs to the map edge.
     - minor
     - Setting words on the map-write port, latched in every partition.
     - Top bench, run numerics (maximum range 1,023, 40, 1 and 0). Partition bench, runs backpressure and map_write (short maximum range, setting words at other addresses).
   * - P5
     - The core is in reset while the ring reads a core register, so the access is never acknowledged. A short core reset during a write makes the core repeat it after release.
     - serious
     - The node answers every access once, with error while the core is in reset. An interrupted access is dropped and never replayed. Both resets last at least 160 ns. Refined by S1 and S4.
     - Top bench, runs reset_core_sweep and reset_ring_sweep (each reset alone over every cycle of the handshake, and in mid-scan), run reset_random with seeds 1 and 2 (both resets at 160 ns from a random state, and accesses in the first cycles after each reset).
   * - P6
     - Results p, q, p (or p, idle, p) reach the scorer. The second p reads on the edge where the first p's write lands, which the two-port SRAM does not define, and the first p has left the pipeline.
     - serious
     - The retiring write joins the forwarding compare, youngest first. Read data is never used on a collision. The weight stream starts after the last write.
     - Top bench, run scorer (one particle with 512 and 360 beams, two particles of very different beam lengths, scans of 1 and 256 particles). The sequences come from the beam lengths and are not forced cycle by cycle.
   * - P7
     - Four lanes finish while the result queue has one free entry. The barrel cannot stall, so three results are lost.
     - serious
     - A finished context keeps its result, stays busy and retries on its next turn.
     - Partition bench, run cases and run backpressure with seeds 1 and 2 (``result_ready`` low for long stretches and at random). Top bench, run backpressure with seed 3. The model's throughput estimate counts the lost turns (Reference model, section Throughput estimate).
   * - P8
     - A core reset at map word 1,000 clears the counters, so word 1,001 is written as word 0.
     - minor
     - Loads are armed over the ring. ``load_ready`` is low unless a load is armed, and a core reset disarms it.
     - Top bench, run midload (map load cut at about word 1,000, pose words offered with no load armed, pose load cut at about word 30).
   * - P9
     - About 140 ports must cross a 40 um channel on Metal3 and Metal5, where only 94 pins fit at two-track spacing.
     - serious
     - A west channel of about 70 um with rows for port buffers and repeaters, and pins at minimum spacing.
     - Top global route, no gcell edge over its capacity in the channel (run record "Top: first routed runs", section "Global route"). Floorplan check of the top (138 pins on the west edge).
   * - P10
     - Bands of 170 um between the bank pairs hold few cells, so the inner strip runs near 70 % while the partition averages 52 %.
     - serious
     - Bands of about 120 um sized for routing, lanes in the rows between the pairs, density reported per region. The lane rows were closed to cells for a while and are open to the lanes again (C4).
     - Partition placement density per region: strip 57.9 %, lane rows 46.9 %, bands 33.6 % and 35.4 % placed, strip 61.9 % routed (run record "Partition: lanes in the lane rows"). Floorplan check of the partition per region, at placement in CI and on the routed layout in ``make signoff``.
   * - P11
     - Counted from the clock port, the 3.4 ns output budget misses by about 0.12 ns after 3.5 ns of insertion, clock-to-output and the wire to the west edge.
     - serious
     - IO budgets count from the mean clock arrival at the port registers. Output registers at the spine end of the west channel.
     - Sign-off slack of the top at both corners, +0.721 ns setup and +0.078 ns hold (run record "Top: first routed runs", section "Results").
   * - P12
     - A flop spread of 0.6 ns plus an SRAM lead of 0.3 ns gives 0.9 ns, over the 0.8 ns target.
     - minor
     - The 0.6 ns plan covers every sink, the SRAM lead included.
     - Clock arrival per sink group at both levels, 0.35 ns over every sink at slow in the first routed runs (run record "Top: first routed runs", section "Clock tree") and 0.266 ns with the lanes in the lane rows (run record "Clock latency by sink group").
   * - P13
     - The kit's SRAM reads in up to 6.73 ns and needs 1.38 / 0.64 ns address hold, not the figures first assumed. Scan flop setup is 0.38 ns, and the enables have positive setup.
     - minor
     - Budgets from the worst Liberty values. Read margin 0.77 ns, SRAM clock transition at most 0.2 ns, enable setup counted in stage 2.
     - Routed read stage at +0.88 ns at slow, bank clock transition 0.09 ns, and SRAM hold repaired on extracted wires at both corners (run record "Partition: first routed runs", sections "Hold after routing", "Capture regions" and "Results"). With the lanes in the lane rows the read stage is at +1.063 ns in the flow's final report and the bank clock transition at most 0.080 ns (run record "Partition: lanes in the lane rows").
   * - P14
     - The rotated SRAMs' Metal4 supply pins run parallel to the straps meant to cross them.
     - minor
     - Feed them from the spine's TopMetal1 straps through via stacks to Metal4.
     - Whole sign-off of the last top run, with its power grid and IR checks (table "Runs"). The run record gives no drop figure for the top.
   * - P15
     - If the west channel's rows count as the top's region, the top falls to about 47 % utilization.
     - minor
     - The top's own region is the spine. The channel holds buffers and repeaters only and is reported apart.
     - Top placement, spine rows at 51.7 % and the west channel's 180 buffers and repeaters at 1.9 %, reported apart (run record "Top: first routed runs").
   * - S1
     - A ring reset alone clears the ring half asynchronously just before a ``clk`` edge while the core samples a ``LOAD`` write. Some count bits load and the armed flag can go metastable. Simulation and static timing both pass.
     - serious
     - Handled. Each half of the handshake is reset asynchronously only by its own reset and clears synchronously on the other domain's reset, which it takes through a ``sync_cell``. Address and data cross in registers without reset (specification, section Ring handshake under reset).
     - Top bench, run reset_ring_sweep (ring reset over every cycle of a ``LOAD`` write, with the armed flag checked against the answer). Sign-off clock-domain crossing check of the top. Metastability itself is not simulated.
   * - S2
     - No beam angle or heading unit is defined. A table indexed over a full turn gives only 256 directions, so a 360-beam scan repeats directions, and cos = +1.0 wraps to -1.0 in 12 bits.
     - serious
     - Handled. Binary-angle heading, ``BEAM_ANGLE`` start and increment, one quadrant in 256 entries (1,024 directions) with swap and negate, and saturation of +2,048 to +2,047 (specification, sections Beam job and Beam dispatcher).
     - Top bench, run numerics (headings at the quadrant edges, full-scale steps that stop short of a wall only with +2,047, wrapping beam angles) and run workload (360 beams at one degree, weights against the model).
   * - S3
     - A start written while the fabric stalls an armed range load scores the rest against old ranges. Arming poses during a scan, or a start while the weight stream waits, also corrupts results.
     - serious
     - Handled. A start waits, pending, until no load is armed and every map write has reached the partitions. ``LOAD``, start and the scan settings are refused while a start is pending or a scan runs, up to the last weight word (interface note, section Registers).
     - Top bench, run errors (start pending behind a stalled range load, writes refused while it is pending), run backpressure (start, settings and ``LOAD`` refused while the weight stream waits) and run workload (start written while the pose load is armed).
   * - S4
     - A ring access waiting for the core when ``rst_n`` falls is dropped, and a request raised before the reset flag reaches the ring domain is lost, so the host gets no answer.
     - serious
     - Handled. The pending access is held in the ring half, reset only by ``ring_rst_n``. Every frame to the node gets exactly one answer ten cycles after it arrived, with error if the core was reset during the access (interface note, section Register ring).
     - Top bench, run reset_core_sweep (core reset over every cycle of reads and writes, answers counted, no access made twice) and run reset_random with seeds 1 and 2 (accesses around the end of a core reset).
   * - S5
     - A core reset during a scan moves bank address and enables inside the SRAM hold window, which can corrupt stored words, while the host expects the map to survive.
     - serious
     - Handled. A core reset leaves every SRAM undefined, clears the four loaded flags and the likelihood table, and every start is dropped with ``ERROR.start_dropped`` until the map, ranges, poses and directions are loaded again (interface note, section Registers).
     - Top bench, run errors (core reset, start dropped, reload and scan), runs reset_core_sweep and midload (reload and scan after a reset in mid-scan and mid-load). The simulator's SRAM models keep their contents, so the corruption itself is not shown.
   * - S6
     - The likelihood index of (expected, measured) and the expected range of a beam without a hit are not defined, so table contents and RTL can disagree.
     - serious
     - Handled. The index is the signed difference in whole cells, clamped to -31 to 31 and offset by 31, with entry 63 for readings at maximum range. The expected range is t for a hit and ``MAX_RANGE`` otherwise, and the stop reason is not scored (specification, sections Trace and Score).
     - Top bench, run numerics (measured ranges from 0 to 65,535, maximum ranges down to 0, beams that hit, reach maximum range and leave the map). Unit tests of the model.

Changes after the plan review
-----------------------------

The first routed runs changed the plan in the points below, so they were worked through in the same way. Each row gives the case that failed, or would have failed, with the plan as written. The specification lists the changes in section Changes from the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the real arbitration and queues, four lanes lose 32.8 % of their requests to bank conflicts, and the cycle estimate gives 27,746 cycles, 7 % under the 30,000 limit instead of the planned 15 %. A few percent more loss in the RTL misses the target.
     - minor
     - ``LANES`` = 5, inside the accepted range of 4 to 5. The estimate gives 25,610 cycles.
     - Top bench, run workload, 25,224 cycles for 280,441 steps (specification, section Throughput).
   * - C2
     - The plan's outline of 1,220 x 1,150 um, sized from 17,000 cells, placed the synthesized partition at 41.1 % at four lanes (table "Runs"), far under 52 %.
     - minor
     - The width follows from the netlist's area for 52 %, which gives 1,271.52 x 1,149.12 um at five lanes.
     - Partition placement at 51.9 % with the lane rows blocked (run record "Partition: first routed runs", section "Results") and 51.7 % with them open (run record "Partition: lanes in the lane rows").
   * - C3
     - Metal5 straps along the rails of their own net put a via stack under the whole strap. The stacks wall off Metal2 and Metal4 every 60 um, and global routing overflows by about 19,000 tracks on 12,600 gcell edges.
     - serious
     - The rails join the grid only under the TopMetal1 straps, and Metal5 straps run only over the banks, where they still cross the banks' Metal4 supply pins.
     - Partition global route (run record "Partition: first routed runs", section "Global route"). Sign-off drop of 0.05 % in the partition (same record, section "Sign-off").
   * - C4
     - Lanes placed in the 130 um rows between the bank pairs send every wire to the rest of their lane through that gap. Global routing overflows by 7,117 tracks on 1,250 gcell edges, and by 921 with the rows held at 10 % density.
     - serious
     - A placement blockage kept the lane rows for wires only, with an east margin of 39.84 um (C5) and capture regions of 22.68 um (C6). The strip then reached 68.1 % once routed, over the floorplan check's 65 %, and a crossbar select net between the bands had no room for a repeater (placed setup -1.603 ns). With the margin and regions in place, the blockage is gone again and the lanes fill the rows as planned; the placement stage also repairs setup.
     - Partition global route with no gcell edge over its full capacity and detailed route with no violation, placed setup +1.121 ns, strip 61.9 % routed (run record "Partition: lanes in the lane rows"). The overflow of 7,117 tracks was met with the 10 um margin and 40 um regions; no run separates which of C5 and C6 lets the rows route now.
   * - C5
     - Wires between the two bands go round the banks, which close Metal2 and Metal4, and the 10 um margin east of the banks has too few vertical tracks. At 28.8 um, 340 tracks are still short.
     - serious
     - An east margin of 39.84 um, kept as a plain channel.
     - Partition global route with no overflow (run record "Partition: first routed runs", section "Global route").
   * - C6
     - Capture regions of 40 um are closed to other cells, so the bands stay a quarter full and the inner strip reaches 69.2 %, over the 65 % of the floorplan check.
     - minor
     - Regions of 22.68 um beside each bank's pins. The farthest capture flop was 67 um from its pin against the plan's 50 um, with the read stage at +0.88 ns at slow; with the lanes in the lane rows it is 30.3 um.
     - Partition placement and routed read stage (run record "Partition: first routed runs", section "Capture regions"). Floorplan check of the partition per region.
   * - C7
     - The top's placed cells take about 0.30 mm2, not 0.26 mm2. A 350 um spine leaves about 0.51 mm2 of rows, which puts the spine near 59 %.
     - minor
     - A spine of 380.64 um (793 sites) and a die of 2,964.00 x 2,388.48 um (1.24 : 1), derived in the specification (section Sizes).
     - Top placement, spine rows at 51.7 % (run record "Top: first routed runs"). Floorplan check of the top.

Changes for release 1.1
-----------------------

Release 1.0 was rebuilt and signed off unchanged, and the points below are what a block integrator sends back. Each was worked through in the same way, with the RTL frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The partition's constraints split every port's period in halves, but the top side of ``scan_in`` and ``scan_out`` is the top's own port budget plus the channel, unregistered: it took up to 4.61 ns of 4.235 ns in ``func`` and 20.86 of 20 ns in ``shift``, so no one constraint set held in all four placements. The worst setup path, ``map_write_data[59]``, crossed about 700 um from a ``sg13g2_buf_1`` port buffer at a 0.75 ns slew.
     - serious
     - Scan budgets by mode from their structure (the top's budget plus 1.2 ns for the channel), in the constraints and the partition's sign-off configuration; port buffers of ``sg13g2_buf_4`` held at that size.
     - ``make partition-budgets``, 40 of 40, a step of ``make signoff``; flat timing in both modes; run records "Partition budgets", "Partition: the map-write input path and the port buffers" and "Release 1.1".
   * - R2
     - The top's flow and sign-off read partition views made from the flow's extraction, while the hand-off shipped views from sign-off's; views made with the flow's extraction had read 0.19 ns optimistic at the outputs, and the partition's views and the fast views had never been compared with flat timing.
     - serious
     - One set of partition views, written one session a corner from sign-off's extraction by a make stage, read by the top's flow, the top's sign-off and the hand-off; the slow and fast views of both levels compared with flat timing within stated bounds.
     - ``make handoff-view-check``, 110 compared, 0 failed, and its self-test; run record "Timing views against flat timing".
   * - R3
     - The hand-off SDC counted budgets from one reference register for both corners and named the slow library in ``set_driving_cell``, so it did not read at typical or fast.
     - minor
     - One SDC a mode and corner, written with that corner alone, drivers naming their cell only; the integration notes say how to time ``shift``.
     - ``make handoff-sdc-check``, 12 of 12, and its self-test; run record "Release 1.1".
   * - R4
     - Neither sign-off nor the project checked the supply grid's current density.
     - minor
     - An own check of the currents of sign-off's drop analysis against the technology LEF's DC limits, at the workload and at a toggle rate of 0.5.
     - ``make current-density``, 84 of 84, a step of ``make signoff``; run record "Current density of the power grid".
   * - R5
     - The kit's density rules had never been run on either level.
     - minor
     - Run once through sign-off on each level's unfilled GDS; only minimum densities fail, each with room for the SoC's fill; the integration notes say what the fill must do.
     - ``make density-rules``; run record "Density rules on the unfilled layouts".

Changes for release 1.2
-----------------------

Release 1.2 adds one rule to the scorer as a functional ECO on release 1.1's routed top. The points below are what came up while making it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A beam without a return, loaded as range 0, was scored through the short-reading end of the likelihood table, which pulled every particle down alike and added noise.
     - serious
     - A dropout flag beside the table index clears the entry at stage 3 (specification, section Score), made as a patch of the routed top that moves no placed cell.
     - Top bench run ``+test=dropout`` and ``make own-dropout-self-test`` (five wrong scorers caught); sign-off's equiv against the resynthesized netlist, rtl against the new RTL and frozen against release 1.1's top; run record "Release 1.2".
   * - D2
     - Every register leaf of the clock tree near the scorer already drives 8 sinks, the fanout limit, so the flag register could not join the leaf of the stage registers beside it.
     - minor
     - The flag register hangs on ``clknet_leaf_111_clk`` (5 sinks, about 180 um west of the stage 1 registers), whose arrival matches theirs to within 0.02 ns; the tree is not rebuilt and its one added sink is named under ``except`` in the frozen check.
     - Sign-off's clocks, slack and frozen checks of the top; ``make clock-latency``.
   * - D3
     - The flag drives sixteen entry gates, twice the fanout limit, and the scan chain through the flag adds a load of its own.
     - minor
     - One flag register, two buffers of eight gates each; the flag's output also feeds the next register's scan input.
     - Sign-off's electrical check of the top; ``make top-scan-sim`` on the new netlist, chain 4 one flop longer (3,339).
   * - D4
     - The bound on the change counted 45 nets rerouted, but each entry gate splits one net into two, and the router moved 14 neighbouring nets: sign-off counts 67.
     - minor
     - None. The overrun is reported against the bound in the specification and the README, not hidden by a later bound.
     - Sign-off's frozen figures of the top; run record "Release 1.2".
   * - D5
     - Sign-off's mutants check drew no mutant in the new lines, so its figures say nothing about the dropout rule.
     - minor
     - An own check breaks the scorer in five ways and requires the dropout run to fail on each.
     - ``make own-dropout-self-test``, in CI.


Changes for release 1.3
-----------------------

Release 1.3 recovers power with the function, the testbench and the workload held fixed, and lays both levels out again from their RTL. The points below are what came up while making it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No figure said where the power went: sign-off gives one total per level, so a lever could not be chosen or its gain checked by group.
     - serious
     - ``make power-breakdown`` splits each level's sign-off power by group, the flops' clock pins apart, from sign-off's own instance table and activity, and must add up to sign-off's total within 0.1 %.
     - ``make power-breakdown`` (a step of ``make signoff``) and its self-test; run records "Power breakdown of release 1.2" and "Power breakdown of release 1.3".
   * - E2
     - The lane registers took 21.4 mW of the partition's 33.9 mW, mostly on their clock pins, and half of each 83-bit context never changes while a beam is traced.
     - serious
     - The direction, measured range and particle stay in a held slot per context behind its own clock gate, read by a turn counter (specification, section Step recurrence).
     - Locked testbench at both levels, sign-off's equiv, rtl and mutants checks; power goals of both levels; run record "Power breakdown of release 1.3".
   * - E3
     - The held slots' read multiplexers pushed the partition's netlist to 53.3 % of the fixed rows, over the 52 % that the floorplan stage allows.
     - serious
     - Stage 5 sums the carry-save products, so stage 6 registers one word an axis and each lane 34 fewer registers. The netlist fills 51.03 %.
     - The floorplan stage's own check; sign-off's size and slack checks of the partition.
   * - E4
     - The held slots' gates first hung on the lane's gated clock, and the testbench read every result's particle and range as 0: the second gate latched its enable after the data had moved in the simulator.
     - serious
     - The slot gates hang on the main clock, one gate between the root and each slot. A job enters only on a lane clock edge, so the function is the same.
     - Locked partition and top testbenches (``+test=cases`` and the rest).
   * - E5
     - A one-hot turn ring reset to 000001 started at 000000 in a run whose reset never fell, since the lane clock is gated during reset, and no slot was ever written.
     - serious
     - A turn counter from 0 to 5, whose reset state is all zero, decoded to one bit a slot.
     - Locked partition testbench.
   * - E6
     - The stock partition tree was 20 to 25 cells deep, with a buffer every 151.2 um, and its cells and wires took 4.76 mW.
     - minor
     - A designed tree: inverters alone, clusters of 8 within 150 um, a slew aim of 140 ps, no buffer distance, gates at the centre of their sinks, and the trunk on Metal4 and Metal5 at twice width and spacing (run record "Partition: clock tree for power").
     - Sign-off's clocks and electrical checks; ``make clock-latency``; ``make power-breakdown``.
   * - E7
     - The clock nets cannot be exempt from the fanout limit of 8, because sign-off's electrical check holds clock nets to the library's limit.
     - minor
     - None: clusters stay at 8 sinks, and the item is listed as open in the README.
     - Sign-off's electrical check.
   * - E8
     - The 256 first-hit flags of the scorer took 1.23 mW while almost never changing.
     - minor
     - 16 gated groups by the particle's upper bits (specification, section Scorer).
     - Locked top testbench, sign-off's equiv, rtl and mutants checks of the top.
   * - E9
     - The partition's minimum port budgets of -0.5 and -0.6 ns put 709 hold cells on its port paths, while the top side measured 0.54 to 0.65 ns above them.
     - minor
     - Budgets derived from flat timing of both levels with 5 % OCV and 0.1 ns of margin, then 0.05 ns under the least derived value (specification, section Partition ports); the check also holds the constraints to the derived budgets.
     - ``make hold-budgets`` (a step of ``make signoff``) and its self-test; ``make flat-timing``; ``make partition-budgets``.
   * - E10
     - The routed hold repair kept 0.05 ns, but sign-off's extraction takes up to 0.06 ns more from endpoints under 0.2 ns.
     - minor
     - The routed repair keeps 0.1 ns at both levels.
     - ``make hold-margins``; sign-off's slack checks.
   * - E11
     - The cut layers' current limits could be read per square micron of cut area, which would put the Via1 to Via4 stacks up to 29 % over at the worst case.
     - minor
     - None needed: the kit's process specification (section Maximum Current Densities) rates Via1 to Via4 per via, and each layer has one cut size, so the check keeps the per-cut reading and cites it.
     - ``make current-density`` (a step of ``make signoff``).
   * - E12
     - The view check compared ``func`` alone, ran outside the release's steps, and could not see a fast view written with the slow corner's clock-to-output.
     - minor
     - It compares ``shift`` too, holds each fast clock-to-output table below the slow one, and runs inside ``make handoff``, which fails with it.
     - ``make handoff`` and ``make handoff-view-check-self-test`` in the release checkout of commit 0f7e901: 220 comparisons with flat timing and 336 of clock-to-output tables, 0 failed (run records "Timing views against flat timing" and "Release 1.3").
   * - E13
     - The first release pass (commit d0fa2be) failed one view-check row: the partition's slow view read 0.056 ns optimistic on the map-write outputs of ``u_partition_ne``, against a bound of 0.05 ns. Flat, the timer counts the four instances' ``map_write_ready`` outputs as one signal switching together at the top's ``sg13g2_or4_1`` and adds 0.052 ns there, which no view can carry.
     - minor
     - The partition's rows are judged with the inputs of every gate timed apart in both runs, and the joint-input share is bounded at +0.10 ns on its own; the integration notes state that allowance (specification, section Timing views).
     - ``make handoff`` (shares 0 to +0.057 ns) and ``make handoff-view-check-self-test``, which fails on a share raised by 0.2 ns; ``make flat-timing`` keeps joint inputs (run record "Release 1.3").
   * - E14
     - The typical views were handed off without a comparison with flat timing, so a typical view written wrongly would pass ``make handoff``.
     - minor
     - The view check compares each typical view with a flat run at typical, setup and hold, and holds its clock-to-output tables between the slow and fast views' (specification, section Timing views).
     - ``make handoff`` on release 1.3's build with the check of commit 03366e7: 200 typical comparisons and 336 tables, 0 failed; ``make handoff-view-check-self-test`` fails on a typical view with setup and hold lowered by 0.1 ns and on one with its clock-to-output 3 ns late (run record "Timing views against flat timing").
   * - E15
     - The hand-off SDC check read each file on the routed database, so an SDC that did not fit the hand-off netlist and SPEF, which are what an integrator links, could pass.
     - minor
     - The check links the hand-off netlist with the hand-off SPEF of each corner, and fails when a loaded driver finds no parasitics (integration notes, section Views).
     - ``make handoff-sdc-check`` on release 1.3's build with commit 5c8a56b, 12 of 12; ``make handoff-sdc-check-self-test`` fails on a hand-off whose top SPEF at typical is the partition's.

Changes for release 1.4
-----------------------

Release 1.4 lays both levels out again from their RTL with spare cells, so that the next change can be made in the metal layers alone, and reorders the top's scan chains. The points below are what came up while making it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Neither level could take a metal-only change: the layouts held no spare cell.
     - serious
     - Groups of twelve gates, a scan flop with reset and their tie cells on a grid of at most 215 um over every standard-cell region, fixed before detailed placement, gates and ties dont_touch, flops on the clock tree and off the scan chains. The mix is derived from release 1.2's dropout patch, a sticky status flag and hold repair on a new scan segment (specification, section Spare cells).
     - ``make spare-maps`` (a step of ``make signoff``) and its self-test; sign-off's structure, equiv and rtl checks at both levels with no entry; run records "Spare cells and the top's scan order" and "Release 1.4".
   * - F2
     - The scan check counted every scan flop off a chain as loose, so a layout with spare flops failed it, and a check that simply let them pass would miss a spare wired into a chain by mistake.
     - minor
     - A flop named as a spare, with its outputs open and D, SCD and SCE tied low, is reported apart from loose flops.
     - ``make top-scan-sim`` and ``make partition-scan-sim``; ``make own-scan-self-test`` fails a netlist with one spare flop's scan enable on ``scan_en``.
   * - F3
     - The top's chains, stitched by place before the tree was built, shifted between registers on far branches of the tree, and took 332 hold cells on scan data pins.
     - minor
     - The top's chains are stitched again after the tree, depth first along it, so that neighbours share their leaf or nearest branch point (specification, section Hold buffers).
     - Run record "Spare cells and the top's scan order": 4 hold cells on the top's scan data pins, 249 in all against 464.
   * - F4
     - Cell counts and the size row gave no view of the spares.
     - minor
     - ``make cell-counts`` counts spare cells apart, and the targets table has a size row with both.
     - ``make targets`` and ``make cell-counts``, steps of ``make signoff``.
   * - F5
     - Release 1.3's benches let six mutants survive sign-off's default draw, among them a dispatcher that skips a ready partition, and were never tried on other draws.
     - minor
     - Port-level runs for every survivor that a port can show (top ``dispatch``; partition ``contexts``, ``words`` and ``edges``; ``midload`` reads STATUS during a load), with the dispatcher's rotating search stated in the specification (section Beam dispatcher). Survivors that no port can show keep their checkers in ``make bench-checkers``, and equivalent ones keep their arguments.
     - Sign-off's mutants check at both levels on the default draw and seeds 1 to 3, before and after (run record "Mutants: tests for the survivors of release 1.3"); ``make signoff`` of release 1.4.
   * - F6
     - The top bench stopped counting at 20 failures and did not show that its workload meets back-to-back dropouts of one particle or a dropout beside a forwarded hit.
     - minor
     - The bench counts every failure and prints the count, and it counts both dropout pairs with a minimum for each in the dropout run.
     - ``make own-dropout-self-test`` reports 181 to 1,200 failures for each wrong scorer; a copy of the bench with the minimums raised to 5,000 fails the dropout run (run record "Mutants: tests for the survivors of release 1.3").
   * - F7
     - The new trees moved the partition's least derived result-output hold budget from -0.30 to -0.45 ns, under the constraint of -0.4 ns, and ``make hold-budgets`` failed.
     - minor
     - The result outputs' min budget is -0.55 ns, 0.1 ns under the derived figure (specification, section Partition ports).
     - ``make hold-budgets`` 40 of 40 in release 1.4's ``make signoff``.


Changes for release 1.5
-----------------------

Release 1.5 adds ``STATUS.dropout_seen`` as a metal-only change of release 1.4's routed top, made with the top's spare cells. The points below are what came up while making it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The SoC's firmware had to count the ranges of a scan to tell that the scanner returned dropouts.
     - minor
     - ``STATUS`` bit 7, ``dropout_seen``: set when the scorer takes a dropout result, cleared when a scan begins and by a core reset (specification, section Dropout flag; interface note, sections Registers and Scan). The model gives the bit for a scan, and the case files carry it.
     - Top bench run ``dropout_seen`` (116 checks) and bit 7 in every other run; ``make own-dropout-seen-self-test`` catches release 1.4's RTL and six wrong variants; sign-off's bench, coverage and mutants checks; run record "Release 1.5".
   * - G2
     - A functional change to a layout in its masks must leave every base layer as it is.
     - serious
     - The patch stage rebuilds release 1.4's routed top from release 1.4's RTL, maps the change onto six cells of spare group 15, and reroutes only the nets whose pins changed. It stops if a cell of the start is added, removed, moved or changed.
     - Sign-off's frozen check (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``) and its equiv and rtl checks against the resynthesized netlist and the RTL; run record "Release 1.5".
   * - G3
     - The new register must be a clock sink, reset by the core reset and on a scan chain, with no cell added.
     - minor
     - The group's spare flop already hangs on a leaf of the tree. Its reset joins a core reset net of the control registers, and it is stitched into chain 4 between two registers of its own leaf with that chain's scan enable.
     - ``make top-scan-sim`` (chain 4 is 3,340 flops); sign-off's clocks check with the flop among its sinks; integration notes, section Scan.
   * - G4
     - The spare map counted a used spare as free when its output reached only other spares, so four of the six used gates read ``free``.
     - minor
     - A spare is used when its output reaches a port, a cell that is not a spare, or a used spare.
     - ``make spare-maps`` on the release 1.5 layout: 6 used, all in group 15.
   * - G5
     - The dropout self-test could no longer build release 1.1's scorer, which lacks the port that the top now connects.
     - minor
     - The self-test adds the port to that scorer, tied low.
     - ``make own-dropout-self-test``: five wrong scorers caught.
   * - G6
     - A separate bench run for the flag would make 13 runs, over sign-off's limit of 12.
     - minor
     - The bench takes a list of tests in one run, each after the first from a core reset, and the dropout run also runs ``dropout_seen``.
     - Sign-off's design and bench checks of the top.


Changes after release 1.5
-------------------------

The benches gained tests for the survivors of sign-off's mutant draws that the ports can show, and the flow's extraction and the partition's tree were mended. The points below came up while doing so. The design did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The specification gave the ring's answer window as three ring cycles (120 ns) from the request and the core's answer as up to five ``clk`` cycles. The node in fact waits two ring cycles from the request, and the core answers on the third ``clk`` edge. Counted from the edge that takes byte 6, the window is the stated 120 ns.
     - minor
     - The specification (section Ring node), the interface note's status table and the integration notes (section Clocks) give the window from the request and the lowest ``clk`` for register accesses, 38 MHz (26 ns) instead of about 42 MHz.
     - Top bench, run errors (72 accesses with ``clk`` at 14.87 ns, all answered done; sign-off's top mutant 99 of seed 3 fails it); run record "Mutants: tests after release 1.5".
   * - H2
     - The interface note gave no load rate. The loader takes one word a cycle but drops ``load_ready`` for one cycle after the first word of a load whose type differs from the last word counted, and a loader at half rate passed every run.
     - minor
     - The rate and the idle cycle are stated (interface note, section Load stream). The integration notes no longer say that a full map-write port can slow a map load, which cannot happen.
     - Every back-to-back load in every top run (``load rate`` line); sign-off's top mutant 0 of seed 3 fails it.
   * - H3
     - The conventions did not say that a sender raises valid without waiting for ready, so no sink of the benches could wait for valid. A weight stream that waits for ``weight_ready`` (top mutant 103 of seed 2) was caught only by release 1.5's run dropout_seen. The dispatcher does wait for ``dispatch_ready``, as the specification asks.
     - minor
     - The rule is stated, with the dispatch port as its one exception (interface note, sections Conventions and Partition ports).
     - Top bench, run scorer (a weight sink that raises ready only after valid); partition bench, runs backpressure (a result sink that does the same) and the ``dispatch_ready`` check at every drain.
   * - H4
     - A ring reset during a scan with ``dropout_seen`` set was not tested.
     - minor
     - The run ``dropout_seen`` gives three ring resets in a scan with late dropouts: before the first dropout result, after it with jobs still traced, and while the weight stream waits.
     - Top bench, run dropout (``dropout_seen``); a copy of the design that clears the flag on a ring reset fails it.
   * - H5
     - The partition bench was said never to write map word 0 after a setting word. Its run map_write did so four times by chance.
     - minor
     - Six rounds now write a setting word, then map words 0, 1, 2, 4 to 1,024 and 0 again, and hold the jobs that stop at the maximum range to at least 10 of 60 each.
     - Partition bench, run map_write; a copy of the map-write path that loads the maximum range from map word 0 fails it.
   * - H6
     - Survivors of sign-off's draws that change no output were held equivalent by argument alone, and sign-off's own attempt stays undecided within its minute.
     - minor
     - ``make mutant-proofs`` proves top 98, 3, 7 and 104 equivalent after the specified reset, on a model of both copies with one shared start state. Since commit e8ec8f1 it also proves the lanes' busy flops (top 100, partition 107 and 94): at the lane, with its data outputs compared where the partition reads them, and at the partition, that it reads no more of its lanes. Their composition is argued in the case file.
     - ``make mutant-proofs`` and its self-test (a ``weight_valid`` without reset gives a counterexample), CI steps; run record "Mutants: tests after release 1.5", section Proofs.
   * - H7
     - The partition's clock tree spreads 0.341 ns at sign-off against 0.173 ns on the tree stage's estimate (release 1.3: 0.202 and 0.132). The flow's extraction of routed wires takes 2 ohm a cut on Via1 to Via4 where the technology LEF and sign-off take 20, so the route stage's hold repair reads the tree early, and 14 trunk nets join sinks of channels that a bank separates, which the router takes round the banks at two to three times their estimated length.
     - major
     - Found by ``make clock-route-probe``. Since commit 48885e5 every extraction of routed wires at both levels takes the LEF's cut resistances, and the partition's tree is evened out on a global route with those vias before its repairs; since commit 72015f9 the partition's route stage repairs antennas again after its hold repair (specification, section Extraction and the partition's tree). The trunk nets still join channels, and the partition's setup stays under release 1.3's.
     - ``make signoff`` on the layouts of commit 72015f9 (run record "Layouts after release 1.5"); run records "The partition's clock tree after routing", "Clock routes of the partition: probe" (the current layout), "... probe of release 1.4" and "... probe of release 1.3".
   * - H8
     - The patch stage tapped four nets of the start without checking their fanout, and the patch paths check named group 15's pins. On the start that the current flow builds, the STATUS select already drove 8 pins, and sign-off's electrical check failed it at 9.
     - minor
     - Since commit dac5b6c a tapped net that drives 8 pins hands the new pin and its nearest load to the group's buffer, and the patch paths check finds the used spare flop, its chain neighbour and the buffer's loads in the database.
     - ``make signoff`` on the layouts after release 1.5, electrical and frozen checks of the top and the step ``patch_paths`` (run record "Layouts after release 1.5").
