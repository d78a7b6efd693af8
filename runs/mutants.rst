Mutants: survivors and the fairness run
=======================================

The sign-off mutants check draws 30 mutants from all of a level's logic and 20 from its control logic,
and runs the level's testbench on each. Both levels passed its bars, but nine mutants survived: five
in the partition and four at the top. We worked out what each one changes at the ports, against the
specification. One of them led to a new partition run, which catches it. The other eight change
nothing that the specification defines, or change only cycle counts, and they stay listed here.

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

Survivors that stay
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - survivor
     - change
     - why no test at the ports catches it
   * - partition 30
     - bit 15 of a lane's x sum stuck at 0
     - Equivalent. The step is -8,160 to 8,156 and the sum stays between -8,160 and 24,539, so bit 15 is set only for a negative sum, which has bit 14 set too. Bit 15 is read only where it is ORed with bit 14 (off the map). A one-off simulation compared the product with floor(c x dx / 64) modulo 2^16 over all 256 x 4,096 inputs, with no mismatch; it is not kept as a check.
   * - partition 103, top 100
     - one stage's busy flop of a lane has no reset
     - Its input is the previous stage's busy bit, which reset holds at 0, and the flop keeps the lane's clock gate open, so the first clock edge within reset clears it. Only a reset shorter than one clock, or with the clock stopped, would show it. The specification asks 160 ns with both clocks running.
   * - partition 104
     - lane 0's clock gate always open
     - Power only. An idle lane is clocked, but it makes no request and pushes no result, and the registers that change are written again before a job reads them. The specification gives no power bound for a lane.
   * - partition 107
     - the rotating order moves every cycle
     - A context asks every six cycles, and six is one modulo five lanes, so each context still sees the order move by one lane a turn and reaches its head within five turns. The fairness run gives the same figures as for the design. Which lane heads the order in a given cycle depends on the context that a job lands in, which the specification leaves free.
   * - top 11
     - the clock inverted at the gate of one likelihood-table register group
     - The write lands half a cycle early with the same data, since the load queue holds it for the whole cycle. The table is read only during a scan, ``LOAD`` is refused while a start is pending or a scan runs, and a start waits for the load to end, so every write lands many cycles before the first lookup.
   * - top 98
     - a constant bit inverted in the scorer's choice of result buffer
     - Equivalent. It changes the choice only when no buffer is valid, and the wrong choice then reaches only stages whose valid bits are low, and the SRAM address while its read enable is low.
   * - top 103
     - the dispatcher ignores one partition's ready in one step of its search
     - Cycles only. The workload takes 25,330 cycles instead of 25,224 (0.4 % more), inside the 30,000 limit and the bench's 5 % tolerance to the cycle model. The rule "one job a cycle" sits at the partition dispatch ports, which the top bench does not observe, and a dispatcher that meets the specification with another choice among ready partitions can lose as much. This is a gap in the top bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all
     - control
   * - partition
     - 6 runs
     - 29 of 30 (96.7 %)
     - 16 of 20 (80 %), one set aside by rule
   * - partition
     - 7 runs, with fairness
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %), one set aside by rule
   * - top
     - 10 runs, unchanged
     - 29 of 30 (96.7 %), two proved equivalent
     - 17 of 20 (85 %)

The rows come from ``signoff run --only bench,mutants`` at each level, before and after the new run, and the whole sign-off of both levels from a clean checkout of commit 86cfe29 gave the second and third rows again.
The equivalence of partition 30 and top 98 rests on the reasoning above and the one-off product
comparison, not on a proof by the tools, which cut the product instance out.
