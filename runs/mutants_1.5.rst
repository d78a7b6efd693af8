Mutants: tests after release 1.5
================================

After release 1.5, sign-off's mutant draws still left survivors whose effect a level's ports can
show once the interface note states the rule behind them, and the top missed the bar for all mutants
at seed 3 (25 of 30). We added port-level tests for them, stated the missing rules, and ran the
mutants check of both levels at the default draw and seeds 1 to 3 before and after. The design and
the layouts did not change.

Figures
-------

Caught over drawn, as sign-off counts them, from ``signoff run signoff/raycast_X.toml --only mutants``
on a clean checkout of commit 29f74d0 (before, release 1.5's benches) and of commit ade5a4a (after).
The default draw is the one that ``make signoff`` and a release run use. Sign-off's bars are 26 of 30
(all) and 14 of 20 (control).

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - partition
     - default
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20
   * - partition
     - seed 1
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - partition
     - seed 2
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
   * - partition
     - seed 3
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - top
     - default
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - seed 1
     - 28 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20
   * - top
     - seed 2
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20
   * - top
     - seed 3
     - 25 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20

At seed 3 the top now passes both bars. Every other draw is unchanged, since none of its survivors is
one that the new tests reach.

New tests
---------

Top bench:

- Every back-to-back load of every run is held to its rate: ``count`` words in ``count`` cycles, or one
  more when the load's type differs from that of the last word counted (interface note, section Load
  stream). The check only watches the ports, so the workload's stimulus and power are unchanged. It
  catches seed 3, survivor 0, a load queue that halves the rate of map and pose loads.
- The run ``errors`` ends with 72 register accesses with ``clk`` slowed to 14.87 ns, which must all be
  answered done. Its period drifts against ``ring_clk``, so about a third of the acknowledges arrive in
  the last ring cycle of the answer window. It catches seed 3, survivor 99, which answers such an
  acknowledge with error.
- The run ``scorer`` has a 64 x 4 scan whose weight sink raises ``weight_ready`` only after
  ``weight_valid``, which the new sender rule allows (interface note, section Conventions).
- The ``dropout_seen`` test gives three ring resets in a scan with late dropouts: before the first
  dropout result can be scored, after the flag is set with jobs still traced, and while the weight stream
  waits. The flag and the scan must be unchanged by each. The run now makes 120 checks of ``STATUS`` bit 7, against 116
  in release 1.5.

Partition bench:

- Both backpressure runs end with 500 jobs whose result sink raises ``result_ready`` only after
  ``result_valid``.
- ``map_write_ready`` must be high from the second edge after reset in every run, and
  ``dispatch_ready`` high whenever nothing is in flight and ``dispatch_valid`` is low.
- The run ``map_write`` has six rounds that write a setting word, then map words 0, 1, 2, 4 to 1,024
  and 0 again, and then 60 jobs, at least 10 of which must stop at the setting's maximum range.

Each check was first seen to fail on a fault, sign-off's own mutant builds for the two survivors and
hand-made copies of one RTL file, in a scratch folder, for the others. The old benches pass on every
copy but the map-word-0 one:

::

   seed 3, 0: a load of 2048 words of type 0 offered back to back: 2048 words taken in 4095 cycles, the second 2 cycles after the first
   seed 3, 99: write of 00000064 to register 7: expected done, seen error
   weight stream that waits for ready: weight_ready raised only after weight_valid: 64 of 64 weights missing after 30240 cycles
   flag cleared by a ring reset: a ring reset in a scan after its first dropout result: register 2 reads 0000007c, expected 00000084 under mask 00000087
   map_write_ready dropped after each word: map_write_ready is low 6 cycles after reset
   dispatch_ready that waits for valid: case jobs back to back: dispatch_ready low with no job in flight, waiting for dispatch_valid
   maximum range loaded by map word 0: result 1a0000fb (particle 251, measured 640, expected 0, reason 1) matches no job in flight

The copy of the partition whose result port waits for ``result_ready`` ends on the bench's watchdog,
since the full partition stops the job driver before the drain check can report.

Findings
--------

- The loader drops ``load_ready`` for one cycle after the first word of a load whose type differs from
  that of the last word counted, and after a core reset the last type counts as a map. The first check
  of an exact rate failed in every run (``a load of 272 words of type 3 offered back to back: 272 words
  taken in 273 cycles``). We state the idle cycle in the interface note rather than change the RTL,
  since it costs one cycle a load.
- The specification gave the ring's answer window as three ring cycles from the request and the core's
  answer as up to five ``clk`` cycles. A scratch bench that watched the request and acknowledge inside
  the design, at ``clk`` periods from 8.47 to 33 ns, gave an acknowledge on the third ``clk`` edge after
  the request (at most 25.4 ns at 8.47 ns), every access done at 26 ns, and error for acknowledges 80.5
  ns or more after the request from 27 ns on. The window is three ring cycles from the edge that takes
  byte 6, which is one cycle before the request. The specification, the interface note and the
  integration notes now give the window from the request and 38 MHz as the lowest ``clk`` for register
  accesses (design review, item H1). The scratch bench reaches inside the design, so it is not kept.
- The dispatcher raises ``dispatch_valid`` only towards a partition whose ``dispatch_ready`` is high,
  as the specification asks. The dispatch port is therefore the one exception to the sender rule, and
  the partition must raise ``dispatch_ready`` without waiting for ``dispatch_valid``.
- The integration notes said that a full map-write port can slow a map load. Every partition takes a
  map-write word in every cycle, so this cannot happen, and the sentence is gone.
- Run record "Mutants: tests for the survivors of release 1.3" said that the partition bench never
  writes map word 0 after a setting word. Its run ``map_write`` did so four times by chance, and failed
  on that fault. The new rounds make it deliberate.
- Top seed 2, survivor 103 of the last round (a weight stream that waits for ``weight_ready``) was
  already caught by release 1.5's run ``dropout_seen``, so the new weight sink catches no new mutant
  of these draws.

Proofs
------

``make mutant-proofs`` proves that eight survivors change no output after the specified reset, and is a
CI step. The four lane cases came with commit e8ec8f1. For each it copies the RTL of the unit into ``build/mutant_proofs/``, makes the mutant by
scripted edits (``tests/cases/mutant_proofs.toml``), and builds one model with both copies on shared
inputs. Every flop of the mutant starts with the value of the original's flop of the same name, so the
original cannot differ from itself. Reset is held from the first cycle, and every reset for at least 18
cycles (160 ns), and every output is compared in every cycle after the first reset has ended. SRAMs are
cut out at their pins, and their writes must match in every cycle, their read addresses whenever both
copies read. Clock gates become flop enables. ABC's PDR after signal correspondence must end with a
proof within 900 s; an undecided or timed-out run fails the step.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - survivor
     - unit
     - assumptions beyond the reset
     - result
   * - top 98 (default), the scorer's choice with no valid buffer
     - ``beam_scorer``
     - none
     - proved, 16 to 23 s
   * - top 7 (seed 3), the dispatcher's particle counter without reset
     - ``beam_dispatcher``
     - reset of at least 4 cycles, which 18 covers; the counters of the idle dispatcher and of empty stages may differ (proved as invariants with the outputs)
     - proved, 72 to 117 s
   * - top 104 (seed 3), the dispatcher's stage 2 valid bit without reset
     - ``beam_dispatcher``
     - none
     - proved, 43 to 76 s
   * - top 3 (seed 2), a result slot's valid bit without reset
     - ``result_queue`` with five lanes
     - no result is pushed while reset is held, since the lanes share the reset (interface note, section Conventions: no port accepts a transfer while the logic behind it is in reset)
     - proved, 22 to 28 s
   * - top 100 (default), partition 107 (default) and 94 (seeds 1 and 3), a lane's busy bit without reset (stages 6, 3, 2 and 4)
     - ``trace_lane``, its outputs compared where the partition reads them
     - reset of at least 4 cycles; ``result_word`` compared under ``result_push``, the request address and offset under a request bit, the valid and request bits in every cycle; the two products cut out and shared where their operands match; the registers of an idle stage may differ (proved as invariants with the outputs)
     - proved, 16 to 23 s each
   * - the partition's reading of its lanes, which the lane proofs assume
     - ``raycast_partition`` with its five lanes cut out
     - reset of at least 4 cycles; the mutant's copy takes each lane's data from free inputs wherever the reading leaves it unread, and its valid bits too while reset is held; every lane input, every output and the SRAM pins must match in every cycle
     - proved, 86 to 111 s
   * - top 16 (seed 1), the ring synchronizer's first flop without reset
     - not tried
     - needs both clock domains and a ratio of their edges
     - not proved

A lane alone is not equivalent: the mutant's lane clock ticks once more in reset, which rotates the
contexts of idle stages, and their data then shows on ``result_word`` and ``request_address`` with no
valid or request bit set. The proof at the partition did not end in 1,200 s. The lane cases therefore
prove two statements that hold together. At the lane, from one shared start state and with every input
free, the valid and request bits and ``slot_free`` match in every cycle after the first reset, and the
data outputs match under the bits that qualify them. At the partition, with the lanes cut out, a lane
whose data differs only where it is unread changes no lane input, output or SRAM pin. Every lane output
but ``slot_free`` is a register, and ``slot_free`` follows the result queue's registered
``slot_full``, so the two proofs compose cycle by cycle into the statement at the partition. That
composition is argued in the case file, and no tool checks it. The multipliers are cut out of the lane
proofs, since PDR was still undecided after 300 s with them in.

``make mutant-proofs-self-test`` runs the same constructions on three mutants that show where they are
compared, and each must give a counterexample: a ``weight_valid`` that loses its reset, which keeps a
word offered across a reset, a lane whose stage 3 busy flop is stuck at 1, and a crossbar that grants a
lane without its request, which reads an idle lane's address. The lane proof without its reading rule
gives a counterexample on ``result_word`` in cycle 4, and the partition's reading proof with a time
limit of 5 s ends undecided and fails.

::

   mutant proof scorer_idle_choice proved after 16 s: top 98 (default), rtl/beam_scorer.v:107, the choice with no valid buffer is 1 instead of 0
   mutant proof result_slot_valid proved after 23 s: top 3 (seed 2), rtl/result_queue.v:131, u_partition_nw.u_results.slot_valid is never reset
   mutant proof lane_1_stage_6_busy proved after 18 s: top 100 (default), rtl/trace_lane.v:203, u_partition_sw.lanes[1].u_lane.s6_busy is never reset
   mutant proof partition_lane_reading proved after 86 s: the partition reads a lane's data only under its valid and request bits
   mutant proof scorer_weight_valid: counterexample in cycle 18: if (checking) assert (original_weight_valid == mutant_weight_valid);
   mutant proof lane_stage_3_stuck: counterexample in cycle 8: if (checking) assert (original_slot_free == mutant_slot_free);
   mutant proof partition_idle_address: counterexample in cycle 0: if (1'b1) assert (original_lanes_3__u_lane_granted == mutant_lanes_3__u_lane_granted);

The lane proofs hold whichever lane holds the mutant, since they prove ``trace_lane`` itself. They tie
the lane's ``test_mode`` to 0, and the partition's proof ties the partition's. The lane's pin is wired
straight from the partition's port, which the partition's proof shows only as equal pins in both
copies.

The model of a lost reset is sign-off's: the flop keeps clocking while reset is held. The helper
conditions of the dispatcher case are written by hand; a wrong one can only make the proof fail. The
kit's gate model in ``tests/models`` is taken to see a low clock phase before its first edge.

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - survivor
     - why no test catches it
   * - top 11 (default)
     - The likelihood table's gate clocked half a cycle early. No port shows it, and ``table_write_checker``
       in ``make bench-checkers`` catches it.
   * - top 98 (default), 7 and 104 (seed 3), 3 (seed 2), 100 (default); partition 107 (default), 94 (seeds 1 and 3)
     - Proved equivalent after the specified reset (section Proofs).
   * - top 16 (seed 1)
     - The ring synchronizer's first flop with no reset, reasoned equivalent under the specified reset
       of 160 ns with both clocks running (run record "Mutants: tests for the survivors of release
       1.3"). Not proved.
   * - top 14 (seed 3)
     - The ring reset synchronizer's first flop has no reset, so the ring half leaves reset a ring cycle
       earlier, which the specification leaves free.
   * - top 23 (seed 1), 1 and 107 (seed 2), 6 and 27 (seed 3)
     - Timing only, inside a partition instance or the scorer's rotating order. The top's time bounds do
       not resolve a few denied requests. The partition bench checks the same rules at its own ports.
   * - top 9 (seed 2)
     - Hidden at the top, since every scan sends the setting word first. The partition bench's run
       ``map_write`` catches the same change.
   * - top 91 (seed 3)
     - A partition's ``map_write_ready`` with no reset, hidden behind the loader, which shares its reset.
       The partition bench checks the ready in and after reset.
   * - partition 108 (default), 96 and 98 (seed 2)
     - A lane's clock gate held open, power only. ``lane_gate_checker`` catches them.
   * - partition 7 (seed 2)
     - A lane gate that ignores ``test_mode``, which shows only in scan mode.
   * - partition 23 and 92 (seed 2)
     - The banks' rotating order moves every two cycles, and each context still reaches the head within
       five turns, as the fairness run checks.

Checks
------

- ``signoff run --only design,bench,coverage`` of both levels with the new benches passed: top 12
  runs, lines 782 of 784 and branches 345 of 346, 11.5 s of simulation; partition 10 runs, all lines and
  branches, 2.6 s.
- The whole sign-off of both levels on release 1.5's layouts, with the new benches (``make signoff``
  on the working build of commit ade5a4a, whose layouts are those of release 1.5): SIGNOFF PASS at the
  partition (30 checks) and the top (32, frozen included). Gatesim passed every run on both netlists
  of each level, 20 of 20 and 24 of 24 items. The top's bench took 18.2 s of simulation there, its
  workload 25,224 cycles, and the power, slack and mutant figures are release 1.5's. All 18 steps of
  ``make signoff`` passed, and the generated records that it rewrote differed from release 1.5's only in
  the commit that they name, so they were kept as release 1.5 left them.
- ``make bench-checkers``, ``make own-dropout-self-test`` and ``make own-dropout-seen-self-test``
  passed on the new benches.
- ``make ci`` on a clean checkout of commit df381ac with an empty HOME: 18 of 18 steps, the two new
  proof steps included (256 s and 36 s).
- ``make mutant-proofs mutant-proofs-self-test`` at commit c1b92d2: four proofs and the self-test's
  counterexample, 4 min 41 s on seven cores.
- ``make mutant-proofs`` with the lane cases, on the commit that adds them: nine proofs (eight
  survivors and the partition's reading) in 2 min 53 s with four at a time on eight cores, and
  ``make mutant-proofs-self-test``: its three counterexamples in 31 s.
