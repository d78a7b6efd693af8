Design review
=============

The plan was reviewed before design work, with only the requirements and the plan as input. The review worked concrete cases through the plan and recomputed its budgets, and it kept only faults that it could show with a failing case. A second review of the plan added six cases (S1 to S6). Every finding led to a fix, which now stands in the specification and the interface note. None of the tests or runs below has run yet, so each is marked planned.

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
     - Partition bench, merged reads at every pair of offsets against the model (planned).
   * - P2
     - With 16-bit fields the job needs 88 bits and the result 40, against 70 and 32 port bits.
     - serious
     - Fixed formats of 70 and 32 bits (interface note, section Partition ports).
     - Model and benches use the formats. Top bench, range and direction at the field limits (planned).
   * - P3
     - The log-weights SRAM holds X after reset, and no load writes it, so the first scan adds to X and later scans add to old sums.
     - serious
     - A first-hit flag per particle, cleared at scan start, starts each particle's sum from 0.
     - Top bench, first scan after reset and two scans back to back with new poses (planned).
   * - P4
     - The maximum range lives in the top and no partition port carries it, so a beam into open space runs to the map edge.
     - minor
     - Setting words on the map-write port, latched in every partition.
     - Top bench, maximum range shorter than the free path (planned).
   * - P5
     - The core is in reset while the ring reads a core register, so the access is never acknowledged. A short core reset during a write makes the core repeat it after release.
     - serious
     - The node answers every access once, with error while the core is in reset. An interrupted access is dropped and never replayed. Both resets last at least 160 ns. Refined by S1 and S4.
     - Top bench, each reset alone in every cycle of the handshake, both at 160 ns from a random state, access in the first cycle after each reset (planned).
   * - P6
     - Results p, q, p (or p, idle, p) reach the scorer. The second p reads on the edge where the first p's write lands, which the two-port SRAM does not define, and the first p has left the pipeline.
     - serious
     - The retiring write joins the forwarding compare, youngest first. Read data is never used on a collision. The weight stream starts after the last write.
     - Top bench, sequences p,q,p and p,-,p and p,p,p, scans of 1 and 256 particles (planned).
   * - P7
     - Four lanes finish while the result queue has one free entry. The barrel cannot stall, so three results are lost.
     - serious
     - A finished context keeps its result, stays busy and retries on its next turn.
     - Partition bench, ``result_ready`` low for long stretches and at random. Model counts the lost turns (planned).
   * - P8
     - A core reset at map word 1,000 clears the counters, so word 1,001 is written as word 0.
     - minor
     - Loads are armed over the ring. ``load_ready`` is low unless a load is armed, and a core reset disarms it.
     - Top bench, core reset during a load, then a new load (planned).
   * - P9
     - About 140 ports must cross a 40 um channel on Metal3 and Metal5, where only 94 pins fit at two-track spacing.
     - serious
     - A west channel of about 70 um with rows for port buffers and repeaters, and pins at minimum spacing.
     - Top global route with no overflow in the channel. CI floorplan check of pin sides (planned).
   * - P10
     - Bands of 170 um between the bank pairs hold few cells, so the inner strip runs near 70 % while the partition averages 52 %.
     - serious
     - Bands of about 120 um sized for routing, lanes in the rows between the pairs, density reported per region.
     - Partition placement density and congestion maps. CI floorplan check per region (planned).
   * - P11
     - Counted from the clock port, the 3.4 ns output budget misses by about 0.12 ns after 3.5 ns of insertion, clock-to-output and the wire to the west edge.
     - serious
     - IO budgets count from the mean clock arrival at the port registers. Output registers at the spine end of the west channel.
     - Sign-off constraint check and port slack at both corners (planned).
   * - P12
     - A flop spread of 0.6 ns plus an SRAM lead of 0.3 ns gives 0.9 ns, over the 0.8 ns target.
     - minor
     - The 0.6 ns plan covers every sink, the SRAM lead included.
     - Clock latency report per sink group at both levels (planned).
   * - P13
     - The kit's SRAM reads in up to 6.73 ns and needs 1.38 / 0.64 ns address hold, not the figures first assumed. Scan flop setup is 0.38 ns, and the enables have positive setup.
     - minor
     - Budgets from the worst Liberty values. Read margin 0.77 ns, SRAM clock transition at most 0.2 ns, enable setup counted in stage 2.
     - Placed timing of the read stage and SRAM hold at both corners (planned).
   * - P14
     - The rotated SRAMs' Metal4 supply pins run parallel to the straps meant to cross them.
     - minor
     - Feed them from the spine's TopMetal1 straps through via stacks to Metal4.
     - Sign-off power grid and IR checks of the top (planned).
   * - P15
     - If the west channel's rows count as the top's region, the top falls to about 47 % utilization.
     - minor
     - The top's own region is the spine. The channel holds buffers and repeaters only and is reported apart.
     - Utilization script at both levels (planned).
   * - S1
     - A ring reset alone clears the ring half asynchronously just before a ``clk`` edge while the core samples a ``LOAD`` write. Some count bits load and the armed flag can go metastable. Simulation and static timing both pass.
     - serious
     - Each half of the handshake is reset asynchronously only by its own reset and clears synchronously on the other's synchronized reset. Address and data cross in registers without reset.
     - Sign-off clock-domain crossing check. Top bench, ring reset in every cycle of a ``LOAD`` write with the count checked (planned).
   * - S2
     - No beam angle or heading unit is defined. A table indexed over a full turn gives only 256 directions, so a 360-beam scan repeats directions, and cos = +1.0 wraps to -1.0 in 12 bits.
     - serious
     - Binary-angle heading, ``BEAM_ANGLE`` start and increment, one quadrant in 256 entries (1,024 directions) with swap and negate, +2,048 saturated to +2,047.
     - Model and top bench, 360-beam scan with distinct directions, quadrant edges and saturation (planned).
   * - S3
     - A start written while the fabric stalls an armed range load scores the rest against old ranges. Arming poses during a scan, or a start while the weight stream waits, also corrupts results.
     - serious
     - A start waits until no load is armed and every map write has reached the partitions. ``LOAD``, start and scan settings are refused while a start is pending or a scan runs, up to the last weight word.
     - Top bench, start during a stalled load, arm during a scan, start while ``weight_ready`` is low (planned).
   * - S4
     - A ring access waiting for the core when ``rst_n`` falls is dropped, and a request raised before the reset flag reaches the ring domain is lost, so the host gets no answer.
     - serious
     - The pending access is held in the ring half, reset only by ``ring_rst_n``. Every frame to the node gets exactly one answer ten cycles after it arrived, with error if the core was reset during the access.
     - Top bench, core reset in every cycle of an access, answer count checked (planned).
   * - S5
     - A core reset during a scan moves bank address and enables inside the SRAM hold window, which can corrupt stored words, while the host expects the map to survive.
     - serious
     - A core reset leaves every SRAM undefined and clears the loaded flags. A start is dropped until map, ranges, poses and directions are loaded again.
     - Top bench, core reset during a scan, start dropped, reload and scan (planned).
   * - S6
     - The likelihood index of (expected, measured) and the expected range of a beam without a hit are not defined, so table contents and RTL can disagree.
     - serious
     - Index from the signed difference in whole cells, clamped to 63 entries, with entry 63 for readings at maximum range. Expected range t for a hit and ``MAX_RANGE`` otherwise. The stop reason is not scored.
     - Model and top bench, every stop reason and both index limits (planned).
