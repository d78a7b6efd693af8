Mutants: survivors and the fairness run
=======================================

The sign-off mutants check draws 30 mutants from all of a level's logic and 20 from its control logic,
and runs the level's testbench on each. Both levels passed its bars, but nine mutants survived: five
in the partition and four at the top. We worked out what each one changes against the specification.
Partition 98 led to the fairness run, which catches it. Three more change a behaviour that the
specification states, but only inside a level, where the testbench may not look. They are now caught
by checkers that the project runs on each level's testbench outside sign-off (``make bench-checkers``).
Sign-off's mutants check still counts them as survivors. The other five change nothing that the
specification defines, and they stay listed here.

Fairness run
------------

Partition survivor 98 moves the banks' rotating order every four cycles instead of every six. A
context that keeps losing a bank then waits six or seven turns, against the ``LANES`` turns that the
specification allows (section Units, the crossbar). The new run ``+test=fairness`` holds 29 of the 30
contexts with jobs that stay in one cell for 256 steps and all read one word of a bank. A job that
reads another word of that bank wins only at the head of the order. Its latency is held to its idle
latency plus four turns of six cycles, plus up to five cycles for the free context to reach stage 1.
A round also fails if no trial waited the full five turns, so a run in which the jobs do not contend
cannot pass.

::

   fairness round 0: ... worst 40 of 22 trials against the bound 40, ... waited 5 turns

The design meets the bound exactly (40 cycles against 40, 11 cycles idle). The mutant fails with up
to 52 cycles, and it failed on each of seeds 1 to 25. The run takes 0.024 s in the partition bench.

Checkers inside the levels
--------------------------

Top 103 makes the dispatcher ignore one partition's ``dispatch_ready`` in one step of its search.
Partition 104 holds lane 0's clock gate open. Top 11 inverts the clock at the gate of likelihood-table
group 0, so a table write lands on the falling edge, half a cycle early. Each breaks a rule of the
specification or the interface note, but none shows at the ports of its level. Top 103 costs 0.4 % of
the workload's cycles (25,330 instead of 25,224), inside the 30,000 limit and the bench's 5 %
tolerance to the cycle model. A dispatcher that meets the specification with another choice among
ready partitions can lose as much. Partition 104 costs power only. Top 11 writes the same data, and
the table is read only during a scan, which never overlaps a load.

The sign-off testbench may not reach inside the design, because it also runs on the netlists. Its
design check refuses both a hierarchical name and a ``bind`` into a module of the design:

::

   fail bench/inside: 1 places where the bench reaches inside the design: ...:3 dut.lanes
   fail bench/inside: 1 places where the bench reaches inside the design: ...:4 bind trace_lane
   fail bench/inside: 1 places where the bench reaches inside the design: ...:4 bind sg13g2_slgcp_1

An extra bench in the sign-off configuration (``[[extra_bench]]``) would be accepted, because the
design check does not read extra benches. We do not use one: its checkers would reach inside the
design as the rule forbids the bench, only where the check does not look. The checkers therefore run
in an own check of the project, ``make bench-checkers``, which builds each level's testbench from the
RTL with the checkers added through ``bind``, in the simulator's two-state build, and runs two of its
runs (partition ``+test=cases`` and ``+test=reset``, top ``+test=workload`` and ``+test=reset_random
+seed=1``). It is a step of ``make signoff`` and of CI. The checkers look only at the kit's clock gate
cells. A probe bound to ``sg13g2_slgcp_1`` finds its role from its instance name and reports
the enable that the gate latched at each rising edge, and the rising edges of the table groups' gated
clocks. Each checker fails if it does not find exactly the gates that it expects.

- ``dispatch_rule_checker`` (top) checks the dispatch rule of the specification (section Beam
  dispatcher) in every cycle. The dispatcher's port gates give its dispatch decisions, its queue entry
  gates the jobs that enter its queue, and each partition's port register gate the jobs that the
  partition takes. From these it keeps each port's valid and the number of jobs waiting. It fails on
  two dispatches in one cycle, on a dispatch with no job waiting or to a partition that holds a job
  and does not take it, and on a cycle in which a job waits and a partition takes a job but nothing is
  dispatched.
- ``lane_gate_checker`` (partition) checks the lane clock gating of the specification (section Step
  recurrence). In every cycle in which every job that the partition accepted has left as a result,
  every lane's gate must be closed.
- ``table_write_checker`` (top) checks that a likelihood word is written one cycle after its transfer,
  as the interface note gives it (section Load stream). The write must be one rising edge of the gated
  clock of the word's group, on the rising edge of ``clk`` after the transfer, and no group may be
  written without such a word.

The rule that the dispatcher hands out a job whenever one waits and a partition is ready was not
stated before. The specification said only "one job a cycle", which can be read as a bound on the
rate. Its section Beam dispatcher now states it, and the lane gating in section Step recurrence is
new as well.

In a trial with the checkers as extra benches, on sign-off's own mutant RTL, they caught the three
mutants:

::

   104 raycast_partition_tb.test=reset: lane clock gate at 169.40 ns: lanes 00001 are clocked with no job in the partition
   103 raycast_top_tb.test=workload: dispatch rule at 40545.89 ns: 1 jobs waited and the partitions on ports 0010 were ready, but none was dispatched
   11  raycast_top_tb.test=reset_random,seed=1: table write at 21581.56 ns: group 0 was written at 21573.09 ns, not on the rising edge of clk at 21577.33 ns

The self-test ``make own-bench-checkers-self-test`` breaks copies of the RTL in the same three ways
(the dispatcher skips the second step of its search, every lane's gate is always open, every table
group is clocked on the falling edge), and each copy fails its checker:

::

   lane clock gate at 169.40 ns: lanes 11111 are clocked with no job in the partition
   dispatch rule at 33829.18 ns: 4 jobs waited and the partitions on ports 1000 were ready, but none was dispatched
   table write at 21539.21 ns: group 0 was written at 21539.21 ns, not on the rising edge of clk at 21534.97 ns

With the design, ``make bench-checkers`` passes its four runs and prints these counts. In the workload
the dispatch checker judged 21,902 cycles with a job waiting and a
partition seen ready over 23,040 dispatches, and the table checker saw 16 likelihood words. The lane
checker had 2,201 cycles with an empty partition in ``+test=cases`` and 13,537 in ``+test=reset``. Of
the ten top runs with the checkers added, only the workload catches top 103, and all ten catch top 11.
Each checker also fails a run in which it judged nothing.

The checkers have these limits:

- A partition is seen to be ready only in a cycle in which it takes a job. A dispatch missed towards
  a ready partition whose port register is empty escapes the dispatch checker.
- The lane checker judges only cycles in which the whole partition is empty. A lane that stays clocked
  while other lanes are busy escapes it.
- They rest on the clock gates' instance names. A netlist that renamed the gates would leave a checker
  with too few gates, and it fails rather than passes.
- They are not run on the netlists. Sign-off's mutants check, and a release, count only the design's
  own bench, which still misses all three mutants.

Survivors that stay
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - survivor
     - change
     - why no test catches it
   * - partition 30
     - bit 15 of a lane's x sum stuck at 0
     - Equivalent. The step is -8,160 to 8,156 and the sum stays between -8,160 and 24,539, so bit 15 is set only for a negative sum, which has bit 14 set too. Bit 15 is read only where it is ORed with bit 14 (off the map). A one-off simulation compared the product with floor(c x dx / 64) modulo 2^16 over all 256 x 4,096 inputs, with no mismatch; it is not kept as a check.
   * - partition 103, top 100
     - one stage's busy flop of a lane has no reset
     - Its input is the previous stage's busy bit, which reset holds at 0, and the flop keeps the lane's clock gate open, so the first clock edge within reset clears it. Only a reset shorter than one clock, or with the clock stopped, would show it. The specification asks 160 ns with both clocks running. The lane checker does not see it either, because the flop is clear before reset ends.
   * - partition 107
     - the rotating order moves every cycle
     - A context asks every six cycles, and six is one modulo five lanes, so each context still sees the order move by one lane a turn and reaches its head within five turns. The fairness run gives the same figures as for the design. Which lane heads the order in a given cycle depends on the context that a job lands in, which the specification leaves free.
   * - top 98
     - a constant bit inverted in the scorer's choice of result buffer
     - Equivalent. It changes the choice only when no buffer is valid, and the wrong choice then reaches only stages whose valid bits are low, and the SRAM address while its read enable is low.

Figures
-------

Each row is one ``signoff run --only bench,mutants`` or ``--only design,bench,coverage,mutants`` of
the level. "Own bench" is the design's testbench alone, which is what a release counts.

.. list-table::
   :header-rows: 1

   * - level
     - benches
     - all
     - control
   * - partition
     - own bench, 6 runs
     - 29 of 30 (96.7 %)
     - 16 of 20 (80 %), one set aside by rule
   * - partition
     - own bench, 7 runs, with fairness
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %), one set aside by rule
   * - partition
     - trial: own bench and the checkers as an extra bench (2 runs), not kept
     - 29 of 30 (96.7 %)
     - 18 of 20 (90 %), one set aside by rule
   * - top
     - own bench, 10 runs
     - 29 of 30 (96.7 %), two proved equivalent
     - 17 of 20 (85 %)
   * - top
     - trial: own bench and the checkers as an extra bench (2 runs), not kept
     - 30 of 30 (100 %), two proved equivalent
     - 18 of 20 (90 %)

The second and fourth rows came again in the whole sign-off of both levels from a clean checkout of
commit 86cfe29, and in a run of the current benches before the checkers were added. The own bench
alone gives them, and it is what the sign-off configurations hold. In the trial with the extra benches, coverage stayed at 100 % of lines and branches in the
partition and at 99.7 % of both at the top. The simulation time of all runs together, as the bench
check reported it, went from 0.91 to 1.28 s in the partition and from 4.78 to 5.90 s at the top.

The equivalence of partition 30 and top 98 rests on the reasoning above and the one-off product
comparison, not on a proof by the tools, which cut the product instance out.
