Top: DRC at the first whole sign-off
====================================

The first whole sign-off of the top passed every check but drc, which found two rules broken in the
top's own region (the partitions passed their own decks and count as black boxes here):

::

   FAIL  drc          3 of 5 items passed, 435 s
         fail rule/NW.b: 16 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
              at (1292.16, 1182.52) in raycast_top, (1292.16, 1190.08) in raycast_top ...
         fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line
              is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
              at (1686.00, 1201.72) in raycast_top

N-well gap
----------

All 16 NW.b markers lay on x = 1292.16 um, inside the west channel's height. The channel's rows ended
at the spine's west edge (1291.68 um), while the spine's rows start two sites further east, where
they keep clear of the partitions' Metal1. The 0.96 um gap left the n-wells of the last cell of one row
and the first of the next closer than 0.62 um. Where the channel meets the spine no partition lies
beside the rows, so the channel's rows now run on by the same two sites and abut the spine's.

TopMetal2 bridge
----------------

The TM2.bR marker sat on a 2.5 um TopMetal2 strap at y = 1198 um from x = 1639.9 to 1732.1 um, which
the power grid generator had added in the 30 um gap between the eastern partitions. TopMetal1 stubs in
that gap met the full 10 um TopMetal2 straps only over their last 1.6 um, too little for a via
(PDN-0110), and the generator bridged them with the narrow strap 4.95 um from the VSS strap. The gap
holds no rows and draws no current, so an obstruction now keeps TopMetal1 straps out of it while the
grid is built. The grid check reports both nets connected, and the feed points are unchanged. Removing
the bridge after the grid was built left the connectivity check reporting it as a floating shape, so
that way was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - NW.b
     - TM2.bR
     - drc
   * - first whole sign-off of the top
     - 16
     - 1
     - FAIL
   * - channel rows abutting, TopMetal1 kept out of the eastern gap (``signoff run --only drc``)
     - 0
     - 0
     - PASS

At first the kit's extra rules were not run at the top (``decks.extra_rules`` false, as a release
does over 10,000 cells), since an earlier run with them had gone past 45 minutes. On the layout with
the lanes in the lane rows, a ``signoff run --only drc`` with the extra rules, the partitions read as
black boxes that passed in their own run, passed in 516 s:

::

   PASS  drc          3 of 3 items passed, 516 s
           note: black boxes, not checked inside: raycast_partition (passed in build/signoff_p/full/report.json)

The top's configuration therefore runs the main and the extra rules, as the partition's does. The
density rules were run at neither level, and neither level has metal fill.
