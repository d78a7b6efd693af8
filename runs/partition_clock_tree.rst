The partition's clock tree after routing
========================================

Release 1.4 gave up partition figures against release 1.3: at sign-off, setup +0.924 against +1.022
ns, hold +0.031 against +0.068 ns, and a wider spread of clock arrival. This record finds where that
spread comes from, on the layouts that release 1.5 keeps, lists the trials of fixes that were made on
scratch copies, and gives the fix that commit 48885e5 takes into the flow (section The fix taken). The
design did not change.

The figures of the first two sections come from ``make clock-route-probe`` on release 1.4's partition
(run record "Clock routes of the partition: probe of release 1.4") and on release 1.3's partition, built from a
checkout of tag ``release-1.3`` (run record "Clock routes of the partition: probe of release 1.3",
final DEF SHA-256 2e1b08ffde6a, which is release 1.3's). Arrivals are over the 3,828 register and bank
clock pins of ``clk`` at slow, in ns.

The flow's extraction reads vias at a tenth
-------------------------------------------

The platform's wire settings give each cut on Via1 to Via4 2 ohm, where the technology LEF gives 20
(TopVia1 0.4 against 4, TopVia2 0.22 against 2.2), and the database keeps that figure. Sign-off sets
every cut layer to the LEF's figure before it extracts, and the flow's extraction of routed wires,
which the route stage's hold repair on extracted wires and the final stage's reports use, does not.
Net by net, sign-off's resistance is 5.81 times the flow's at the median (2.75 to 7.93 from the tenth
to the ninetieth percentile), and 1.01 times once the probe sets the LEF's cut resistances; the
capacitance differs by the same 0.93 either way. With the LEF's cuts the flow's extraction puts the
latest clock pin at 1.408 ns and the spread at 0.334 ns, where sign-off's gives 1.413 and 0.341 ns,
and the flow's own extraction 1.300 and 0.256 ns.

So the route stage repairs hold on a tree that sign-off reads 0.1 ns later in the channels between
the banks: the flow's last hold figure was +0.120 ns, sign-off's +0.031 ns, on a scan step between two
crossbar registers on different branches. Release 1.3's layout had the same mismatch (its flow read a
spread of 0.174 ns, sign-off 0.202 ns), but there the channels and the strip moved alike.

Trunk nets across the banks
---------------------------

East of the logic strip the clock sinks lie in three channels between the four banks. The router
cannot take a clock wire across a bank, so a trunk net whose pins lie in two channels goes round the
banks' east ends. The tree builder estimates it as a straight line. Release 1.4's tree has 14 trunk
nets that span channels (release 1.3's had 8); the worst, ``clkbuf_3_1_0_clk``, joins all three
channels and is routed 1,911 um for a half perimeter of 838 um, and seven more are routed at two to
three times theirs. Five of the worst ten lie on the one branch that feeds the crossbar registers of
the middle channel and the north band and the clock pins of banks 2 and 3, three lie behind the
lanes' clock gates, and two on other branches of the main tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure, slow
     - release 1.3, estimate
     - release 1.3, sign-off
     - release 1.4, estimate
     - release 1.4, sign-off
   * - spread over all pins
     - 0.132
     - 0.202
     - 0.173
     - 0.341
   * - mean, logic strip
     - 1.230
     - 1.302
     - 1.123
     - 1.149
   * - mean, the three channels
     - 1.213 to 1.244
     - 1.321 to 1.377
     - 1.127 to 1.153
     - 1.216 to 1.258
   * - largest move of one pin, estimate to sign-off
     - +0.175
     - 
     - +0.244
     -

From the estimate to sign-off's extraction, release 1.3's tree moved by 0.07 ns in the strip and 0.11
to 0.13 ns in the channels, and no pin by more than 0.175 ns. Release 1.4's moved by 0.03 ns in the
strip and 0.09 to 0.11 ns in the channels, and by up to 0.244 ns at the crossbar registers of the
middle channel and the north band, which lie behind the nets routed round the banks. Its estimate
already spread 0.173 ns against 0.132, and the late tail adds the rest: the latest pin moves from
1.185 to 1.413 ns, the earliest from 1.012 to 1.072 ns.

The same tail sets one of the partition's two worst setup paths. The clock pin of bank 3 sits at the
end of the late crossbar branch, 0.214 ns after the bank's capture flops, whose clock gate taps the
tree early, and the SRAM read into those flops is at +0.929 ns at sign-off. The other, at +0.924 ns,
is a result output, whose path carries the delay cells that the outside's hold requirement on the
result outputs asks for. Release 1.4 raised that requirement from 0.4 to 0.55 ns (min budget -0.55
ns, specification, section Partition ports), since the new trees moved the least derived figure, so
those delay cells grew and their late paths with them.

Trials, not taken
-----------------

Each trial is a scratch copy of commit 69f235d with one change, laid out from synthesis with the
pinned 8 threads, timed by sign-off's slack check alone (``signoff run --only slack``). The spreads
come from the probe on each trial's layout, and hold cells from the final stage's hold share. Trial K
is the partition of commit 48885e5, and no other trial was taken.

.. list-table::
   :header-rows: 1
   :widths: 6 38 14 14 10 10

   * - trial
     - change
     - sign-off setup, hold
     - spread slow, fast
     - mean slow
     - hold cells
   * - 
     - release 1.4, as released
     - +0.924, +0.031
     - 0.341, 0.226
     - 1.172
     - 677
   * - A
     - the LEF's cut resistances in the route stage's hold repair and the final stage's extraction
     - +0.838, +0.055
     - 0.340, 0.225
     - 1.172
     - 827
   * - C
     - A, and the router's own repair of the routed clock tree, judged by skew, aiming at 0.15 ns, before the hold repair
     - +0.919, +0.079
     - 0.278, 0.228
     - 1.231
     - 939
   * - G
     - C, and a setup aim of 1.15 ns in the hold repair on extracted wires
     - +0.920, +0.079
     - 0.278, 0.228
     - 1.230
     - 944
   * - B
     - A, and the clock tree stage's estimates (tree and repairs) taken from the extraction rules with the LEF's cut resistances
     - +0.285, +0.055
     - 0.205, 0.169
     - 1.529
     - 324
   * - F
     - B, and a setup aim of 1.15 ns in the hold repair on extracted wires
     - +0.757, +0.054
     - 0.206, 0.169
     - 1.529
     - 324
   * - D
     - B, but the estimates from the extraction rules for the tree alone, and the platform's wire settings for the repairs after it, with C's repair of the routed tree
     - +0.144, +0.131
     - not probed
     - 
     - 792
   * - E
     - B, and C's repair of the routed tree, which changed nothing
     - +0.285, +0.055
     - as B
     - 
     - 324
   * - H
     - A, and a clock buffer at each channel's west mouth driving that channel's sinks of ``clk``
     - +0.821, +0.094
     - not probed
     - 
     - 1,517
   * - L
     - A, and a global route of the standing tree at the clock tree stage, with the vias at the LEF's resistance, before the repairs
     - +0.829, +0.063
     - 0.335, 0.226
     - 1.168
     - 823
   * - K
     - L, and the tree evened out on that estimate by the router's own repair of a standing tree, judged by skew, aiming at 0.15 ns
     - +0.959, +0.125
     - 0.232, 0.167
     - 1.206
     - 863
   * - K2
     - K, but the repair judged by the worst slack, with 0.1 ns of skew to spend on timing
     - +0.900, +0.135
     - 0.268, 0.217
     - 1.203
     - 937
   * - K3
     - K, and buffers ahead of a bank's capture gate until its clock pin leads its capture flops by 0.15 ns on that estimate
     - +1.240, +0.094
     - 0.634, 0.320
     - 1.225
     - 910
   * - 
     - release 1.3
     - +1.022, +0.068
     - 0.202, 0.152
     - 1.314
     - 627

- A alone adds 150 hold cells, since the route stage now sees what sign-off sees, and hold at sign-off
  rises by 0.024 ns. Its setup falls by 0.086 ns, on the result outputs: the delay cells that the
  hold repair added there lengthen their late paths as well.
- C's repair of the routed tree cuts its skew from 333 to 266 ps in two rounds and finds nothing more;
  the trunk nets keep their routes round the banks. Hold at sign-off, +0.079 ns, passes release 1.3's,
  but setup does not, and the hold cells rise by 262.
- B's tree is balanced as sign-off reads it (spread 0.205 ns, as release 1.3's 0.202) and needs half
  the hold cells, but the tree builder could not keep its slew aim on those estimates and built for
  1.6 times it, and the tree is 0.36 ns longer. Its worst setup path at sign-off is a NAND4 of the
  smallest size driving 0.15 pF with a 2.7 ns edge, from a crossbar register to a lane, which the
  flow's extraction read at +0.903 ns; with the setup aim of F the worst path of that kind is at
  +0.757 ns. The clock pins' slew and the electrical limits were not checked
  on these trials.
- D shows that the tree and the repairs after it must read the same estimates: repairs on the
  platform's wire settings behind a tree built on the extraction rules left setup at +0.144 ns.
- H's tree builder took the channel buffers as fixed cells ahead of the tree and built a tree of 511
  ps skew on its estimate (248 ps with the buffers free to size, tree stage only), so it does not build
  a channel's subtree behind a buffer of the design.

- L shows the tree as routed before any repair: its global route reads a spread of 0.423 ns at slow,
  against 0.174 ns on the tree builder's estimate. K's repair cuts that to 0.320 ns in two rounds, and
  on the final layout sign-off reads 0.232 ns. The trunk nets keep their routes round the banks (14
  span channels, as before); the repair balances the branches behind them instead.
- K2 spends skew on the worst paths and loses setup on others.
- K3's lead works on setup, but the estimate at the clock tree stage misreads it: the banks came out
  with leads of 0.26 to 0.36 ns, their capture flops up to 0.45 ns after the mean, and the spread
  grew to 0.634 ns.

The top was laid out on the views of K's partition, with the flow of commit 69f235d (trial T0) and with
the LEF's cut resistances in its own extractions as well (T1), and T1 again with its tree evened out on
a global route as K's (T2). Sign-off's slack check alone, and ``make clock-latency`` and ``make
flat-timing`` on those runs:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - trial
     - top setup, hold
     - top hold cells
     - insertion, skew (slow)
     - flat setup, hold
     - taken
   * - T0
     - +1.502, +0.121
     - 173
     - 2.140, 0.478
     - +0.954, +0.121
     - no
   * - T1
     - +1.502, +0.119
     - 170
     - 2.140, 0.478
     - +0.954, +0.119
     - its flow
   * - T2
     - +1.553, +0.123
     - 181
     - 2.173, 0.514
     - +0.954, +0.123
     - no
   * - release 1.5
     - +1.716, +0.127
     - 249
     - 2.268, 0.532
     - +0.925, +0.032
     - 
   * - release 1.3
     - +1.013, +0.088
     - 464
     - 2.069, 0.327
     - +1.013, +0.068
     - 

The top on K3's views came out at setup +0.510 ns, since the top's tree follows the partitions'
views, so a partition change is judged with the top laid out on it.

The fix taken
-------------

Commit 48885e5 takes K into the partition's flow and T1 into the top's: every extraction of routed
wires at both levels (the route stage's hold repair, the final reports and the patch stage) sets the
technology LEF's cut resistances first, and the partition's tree is routed globally with the vias at
the LEF's resistance and evened out on that estimate before its repairs (specification, section
Extraction and the partition's tree).

Sign-off's whole run then failed the partition's antenna check on one net, a bank address net
(``banks[2].u_bank.u_sram.u_macro/A_ADDR[2]``) at a ratio of 203.97 on Metal3 against the limit of 200.
The router's own check reads the same net at 178.87, since it counts less of its Metal2, and the route
stage's antenna repair keeps a margin of 10 % before detailed routing, so the net passed it. The hold
repair's rounds reroute nets after that repair. Commit 72015f9 repairs antennas again after the hold
repair, within 15 % of the limit, which put bridges on 16 nets, and sign-off's antenna check then
passes. It left the partition's setup and hold at sign-off as they were (+0.959 and +0.125 ns) but
moved its timing views by under 1 ps, and the top laid out on them came out at setup +1.543 ns and hold
+0.127 ns with 102 hold cells (sign-off's slack check alone). Those are the layouts of the current
checkout: final DEF SHA-256 d3565159a6c9 for the partition and becc357d2776 for the top, whose start,
built from release 1.4's RTL, is b4e6cd643950. Their whole sign-off is in the run record "Layouts after
release 1.5".

Not done
--------

- The tree still has trunk nets that join channels across a bank. A tree for each channel on its own
  net, or an own trunk, was not built; trial H's buffers at the channels' mouths were not taken.
- The read lead of banks 2 and 3 was not mended, so the partition's setup stays under release 1.3's.
- The trials were timed by sign-off's slack check alone. Only the layouts of commit 72015f9 had the
  whole sign-off (run record "Layouts after release 1.5").
- The probe times the partition alone; the top's tree was not probed.
