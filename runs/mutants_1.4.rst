Mutants: tests for the survivors of release 1.3
===============================================

Release 1.3's benches left sign-off's default draw of mutants at 90 % of the control mutants in the
partition and 85 % at the top, with six survivors (run record "Mutants: survivors and the fairness
run"). The bench is the project's again, so we added port-level tests for every survivor whose effect
the specification defines and a level's ports can show. We also drew seeds 1, 2 and 3 at both levels,
which release 1.3 never did, and they left 30 more survivors between them. Every figure below comes from
``signoff run signoff/raycast_X.toml --only mutants`` on the working tree, first with the benches of
release 1.3 at commit 1cebe1c and then with the new ones, seed for seed. The commits that landed between
the two runs (up to 0f0710a) changed nothing in ``rtl/``, ``tb/``, ``designs/``, ``tests/`` or
``signoff/``. The default draw is the run without ``--seed``, which is the draw of release 1.3's
sign-off; it is not the same as ``--seed 1``.

Figures
-------

Caught over drawn, with mutants proved equivalent or set aside by rule left out, as sign-off counts them.
Sign-off's bars are 26 of 30 (all) and 14 of 20 (control).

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
     - 30 of 30 (100 %)
     - 30 of 30 (100 %)
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - partition
     - seed 1
     - 25 of 30 (83.3 %)
     - 30 of 30 (100 %)
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)
   * - partition
     - seed 2
     - 28 of 30 (93.3 %)
     - 28 of 30 (93.3 %)
     - 16 of 20 (80 %)
     - 17 of 20 (85 %)
   * - partition
     - seed 3
     - 29 of 30 (96.7 %)
     - 30 of 30 (100 %)
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)
   * - top
     - default
     - 29 of 30 (96.7 %)
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %)
     - 18 of 20 (90 %)
   * - top
     - seed 1
     - 28 of 30 (93.3 %)
     - 28 of 30 (93.3 %)
     - 20 of 20 (100 %)
     - 20 of 20 (100 %)
   * - top
     - seed 2
     - 27 of 30 (90 %)
     - 27 of 30 (90 %)
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - top
     - seed 3
     - 24 of 30 (80 %)
     - 25 of 30 (83.3 %)
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)

Before the new tests the top failed the bar for all mutants at seed 3 (24 of 30, 80 %), and the partition
at seed 1 (25 of 30, 83.3 %). After them the partition passes both bars at every draw. The top still
misses the bar for all mutants at seed 3, with 25 of 30 (83.3 %); its other survivors there are listed
below.

The partition's figures after are from its second set of runs. In the first, made before
``+test=contexts`` began with a reset, seed 2, 100 survived: sign-off starts every register at ones, and
an idle context then reads as finished and free even in the broken lane.

New tests
---------

Partition (three new runs, ``designs/raycast_partition.json``):

- ``+test=contexts``. Jobs that stay in their cell read one word at every step, so by the arbitration
  rule every lane that asks is granted with the winner, and a job of S steps takes exactly S turns. Thirty
  such jobs fill every context at once, in each bank and at a word address and its complement. Each must
  leave within five cycles of its own time alone, since a denied request costs a whole turn. The design
  meets its time alone exactly in all eight rounds. A reset first cuts a job in every context, after
  which all 30 must be free again. This catches the merge faults (partition seed 1, 20 and 25), the
  address comparison with a bit stuck (seed 1, 19) and a lane whose contexts are free only when they hold
  a finished job (seed 2, 100). The last one shows only after a reset cuts a job: from sign-off's start of
  all ones an idle context already reads as finished.
- ``+test=words``. Two words of one bank that differ in one address bit, one free and one of obstacles,
  are read together while map writes rewrite a third word of that bank with its own content. This covers
  every bank and every address bit. A lane handed the other word, or the capture of an earlier read
  during a write, stops at another range. It catches seed 1, 16 and 19, and seed 3, 22 (a lane granted
  while a map write holds its bank).
- ``+test=edges``. On a map whose rows (or columns) alternate between obstacles and free cells, the first
  step of each job ends one unit below a cell edge or on it, for 1,500 pairs of clearance and direction
  on each axis. A step off by one unit reads the other kind of cell. It catches seed 1, 18, a carry into
  bit 6 of one lane's product that is wrong for 2.3 % of all pairs of clearance and direction.

::

   contexts round 2: bank 2 word 04e, 35 cycles alone for 5 steps, worst 0 cycles over the time alone (at most 5)
   edges: 3000 jobs of 1500 pairs whose first step ends at an edge of a row

   seed 1, 25, test=contexts: every context at once, bank 2 word 78: job 1 of 50 steps took 563 cycles, 258 more than alone
   seed 2, 100, test=contexts: every context at once, bank 0 word 81: job 24 of 25 steps took 162 cycles, 7 more than alone
   seed 1, 16, test=words: result 07cc180a (particle 10, measured 499, expected 24, reason 0) matches no job in flight
   seed 1, 18, test=edges: result 0ffc4535 (particle 53, measured 1023, expected 69, reason 0) matches no job in flight

Top:

- ``+test=dispatch`` (new run) answers release 1.3's survivor 103. Every job stays in one map word, so its
  time is set by its cell alone (256 steps, 64 steps or one). The first 136 jobs fill the engine: a job in
  each of the 120 contexts, three at each partition's port and one in each of the dispatcher's port
  registers. The first eight jobs of one partition take 64 steps. When they end, that partition is the
  only one with room for over 1,000 cycles, and the eight long jobs after the fill must go to it at once.
  A dispatcher that passes over the only ready partition leaves them waiting for a fill job, and the scan
  then takes at least 3,072 cycles from the start request to the last weight. The design takes 2,143 to
  2,147. The four scans place the short partition one to four places after the last one served, which
  covers each step of the dispatcher's search. Copies of the dispatcher that skip step 1, 2, 3 or 4 fail
  with 3,282 to 3,333 cycles, and sign-off's survivor 103 is step 2.
- ``+test=midload`` now reads ``STATUS`` in a table load after a core reset and after a second reset in
  that load. The directions flag must stay clear until the load ends. This catches top seed 3, 19, which
  sets the flag from the first direction word.

::

   dispatch: short jobs 2 places after the last partition served, 2145 cycles from the start request to the last weight (1920 to 3072)
   default 103, test=dispatch: dispatch, short jobs 2 places on: 3283 cycles, as if the late jobs had waited for a fill job (3072)
   seed 3, 19, test=midload: STATUS in a table load after a core reset: register 2 reads 00e90041, expected 00000001 under mask 00000041

The dispatch case rests on the dispatcher's rotating search, although the specification makes the
choice among ready partitions free (section Beam dispatcher). Another choice during the fill
spreads the short jobs over several partitions, and a legal dispatcher could then hold a late job
behind a long one and fail the case. Until the specification states the search order, the case is a
test of this design's choice as much as of the rule. The 136 jobs of the fill also rest on the queue
depths of the design, which the specification does not give.

Dropout pairs and failure counts
--------------------------------

The top bench counts, for every scan that it expects, pairs of jobs of one particle that follow each
other in dispatch order and take the same number of steps, so that their results leave the lanes within
a turn of each other. Pairs of two dropouts and pairs of a dropout and a reading are reported as coverage
lines. The dropout run must reach 200 and 295, which the three scans of the back-to-back pattern give
alone. The order in which results reach the scorer is not seen at the top's ports, so these are counts of
pairs that can meet in the scorer's forward stages, not of pairs seen there. The workload has no
dropouts and reports zero.

::

   coverage: 1001 pairs of back-to-back dropouts of one particle (at least 200)
   coverage: 2429 pairs of a dropout beside a reading of one particle (at least 295)

The top bench used to stop at its twentieth failure. It now runs to the end, prints the first 200
failures and the count (``failures N``), and still ends with BENCH FAIL. ``make own-dropout-self-test``
prints the count for each wrong scorer:

::

   dropout unbroken: BENCH PASS
   dropout fault release_1.1: caught, 1008 failures (ERROR 68509.60 ns test=dropout: weight of particle 0: expected 0001bc02, seen ffff3637)
   dropout fault early_flag: caught, 609 failures (ERROR 68509.60 ns test=dropout: weight of particle 0: expected 0001bc02, seen 00003d71)
   dropout fault skipped_write: caught, 603 failures (ERROR 68509.60 ns test=dropout: weight of particle 0: expected 0001bc02, seen 00020be5)
   dropout fault full_scale: caught, 1200 failures (ERROR 41236.19 ns test=dropout: weight of particle 0: expected 00004fe3, seen 000006fd)
   dropout fault no_forwarding: caught, 181 failures (ERROR 68509.60 ns test=dropout: weight of particle 0: expected 0001bc02, seen 0001a62a)

With the two minimums raised to 5,000 in a copy of the bench, the dropout run fails:

::

   ERROR 443556.96 ns test=dropout: only 1001 pairs of back-to-back dropouts of one particle
   ERROR 443556.96 ns test=dropout: only 2429 pairs of a dropout beside a reading

Survivors
---------

Release 1.3's survivors (default draw):

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - survivor
     - change
     - now
   * - top 103
     - the dispatcher's search ignores ``dispatch_ready`` at its second step
     - Caught by ``+test=dispatch``.
   * - top 11
     - the clock of likelihood group 0's gate inverted, so a table word is written half a cycle early
     - No port shows it. The word and its data are the same, and the table is read only in a scan. A table
       load is refused while a start is pending or a scan runs, and a start waits for the load to end, so
       the first table read comes many cycles after the last write. ``table_write_checker`` in ``make
       bench-checkers`` still catches it.
   * - partition 108
     - lane 0's clock gate enable stuck at 1
     - Power only. ``lane_gate_checker`` catches it.
   * - partition 107, top 100
     - one stage's busy flop of a lane has no reset
     - Equivalent under the specification's reset of 160 ns with both clocks running, as argued for
       release 1.3. Reset holds the previous stage's busy bit at 0 and the flop holds the lane's gate open,
       so the first clock edge in reset clears it.
   * - top 98
     - a constant inverted in the scorer's choice of result buffer
     - Equivalent, as argued for release 1.3.

Survivors of seeds 1 to 3 that no new test catches:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - survivor
     - change
     - why no test catches it
   * - partition 94 (seeds 1 and 3), top 16 (seed 1), 7 and 104 (seed 3)
     - a flop with no reset: a lane's busy bit, the first flop of the ring's acknowledge synchronizer, the
       dispatcher's particle counter and its stage 2 valid bit
     - Reasoned equivalent under the specified reset (160 ns, both clocks running). The busy bits and the
       valid bit take a value that reset holds at 0 on the first clock edge in reset, the synchronizer
       flop takes the other domain's cleared level within the four ring cycles, and the particle counter
       is loaded at every scan start.
   * - top 14 (seed 3)
     - the first flop of the ring's reset synchronizer has no reset
     - The ring half leaves reset one ring cycle earlier. The specification gives no cycle for that
       release, and the node then waits for an idle cycle on ``ring_in_frame`` in either case.
   * - top 3 (seed 2)
     - a result slot's valid bit in ``u_partition_nw`` has no reset
     - Reasoned equivalent: the queue takes a valid slot whenever it has room, and reset holds it empty, so
       the bit clears within five clock edges of reset. Not proved.
   * - top 91 and 9 (seeds 3 and 2)
     - a partition's ``map_write_ready`` has no reset; a map word at address 0 also loads the
       partition's maximum range
     - Hidden at the top's ports. The load unit that drives the map-write ports is in the same reset, and
       every scan sends the setting word first while the top never writes the map during a scan. Both
       show at the partition's own ports. The partition bench checks the ready in reset, but it never
       writes map word 0 after a setting word, so it would miss the second fault as well.
   * - top 23, 27 (seeds 1 and 3), 6 (seed 3), 107 (seed 2), 1 (seed 2)
     - inside a partition instance: one winner flag stuck for one bank, lane and start, two lanes never
       merged, the rotating order stopped; the scorer's rotating order with a bit of its last grant stuck
     - Timing only, with the results unchanged. Each costs a few denied requests or a later turn at the
       scorer, which the top's time bounds (the workload within 5 % of the model, the every-context and
       dispatch cases) do not resolve. The partition bench checks arbitration at its own ports
       (``+test=contexts`` and ``+test=fairness``) and caught the same kinds of fault in the partition's
       draws (seed 1, 20 and 25).
   * - top 0 (seed 3)
     - the type of the load queue's last word with bit 0 stuck at 1
     - ``load_ready`` falls between the words of a map or pose load, which halves their rate. The interface
       note gives no load rate.
   * - top 103 (seed 2)
     - ``weight_valid`` waits for ``weight_ready``
     - The interface note's conventions do not say that a sender raises valid without waiting for ready,
       and every sink of the bench raises ready on its own. Open: with that rule in the note, a sink that
       waits for valid would catch it.
   * - top 99 (seed 3)
     - an acknowledge that arrives in the last ring cycle of the answer window is answered with error
     - It needs ``clk`` far below its frequency (section Ring node), and no run slows ``clk``.
   * - partition 7 (seed 2)
     - lane 2's clock gate ignores ``test_mode``
     - Scan mode only. The RTL has no chains, and the scan shift simulation shifts every chain of the
       netlist.
   * - partition 23 and 92 (seed 2)
     - the banks' rotating order moves every two cycles
     - A context still sees the order move by three lanes a turn, which is prime to five, so it reaches the
       head within five turns, as the fairness run checks. Which lane heads the order depends on where a
       job lands, which the specification leaves free.
   * - partition 96 and 98 (seed 2)
     - a lane's clock gate enable stuck at 1
     - Power only. ``lane_gate_checker`` catches both kinds of fault (release 1.3's record).

Checks
------

All on the working tree with the new benches, outside CI:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``signoff run signoff/raycast_partition.toml --only design,bench,coverage``
     - PASS, 10 runs, lines 224 of 224 and branches 79 of 79, 2.3 s of simulation as the bench check
       reported it
   * - ``signoff run signoff/raycast_top.toml --only design,bench,coverage``
     - PASS, 12 runs, lines 775 of 777 (99.7 %) and branches 341 of 342 (99.7 %), 13.5 s of simulation,
       measured while the mutant runs shared the machine; ``FIGURE cycles 25224``
   * - ``make bench-checkers``
     - pass, four runs; 23,040 dispatches judged in the workload, 16 likelihood words
   * - ``make own-bench-checkers-self-test``
     - pass, each broken copy fails its checker
   * - ``make own-dropout-self-test``
     - pass, five wrong scorers caught with 181 to 1,200 failures each
   * - every run of both benches in the simulator's two-state build, as ``make`` builds them (the
       partition's with the lane checker bound), random start of seed 1
     - 10 of 10 and 12 of 12 pass

Each new run was first seen to fail on a fault: the survivors above on sign-off's own mutant builds, the
four copies of the dispatcher for ``+test=dispatch``, and the raised minimums for the dropout counts.
The bench's design check accepts both benches, so neither reaches inside the design.

Not done
--------

- The dispatch case depends on the dispatcher's rotating search and on the queue depths of the design,
  neither of which the specification states. Section Beam dispatcher should give the search order, or
  the case should be read as a test of this design's choice.
- The interface note does not say that ``weight_valid`` is raised without waiting for ``weight_ready``,
  so top seed 2, 103 stays a survivor.
- The timing-only survivors inside the partition instances at the top (top seeds 1 to 3: 1, 6, 23, 27,
  107) have no test at the top. The partition bench covers the same rules at its own ports.
- The partition bench never writes map word 0 after a setting word (top seed 2, 9).
- The equivalence of the reset-free flops and of partition 30 and top 98 rests on reasoning, not on a
  proof by the tools.
- ``make signoff``, ``make ci`` and the layout flows were not run. Sign-off's mutants check at the default
  draw is what a release counts; seeds 1 to 3 are a review only, and the top still misses the all-mutant
  bar at seed 3 (see the table).
- ``runs/mutants.rst`` still describes release 1.3's state and was not changed here.
