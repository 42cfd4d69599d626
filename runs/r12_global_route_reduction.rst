===============================================
R12 Global Route of the R11 Tree Database
===============================================

1. Run
======

``make grt`` ran on the R11 tree database (commit 8dd7609) with the layer reduction of 0.25 that the R10
placement had routed with, and twenty overflow passes. It was then judged against single-pass global routes of
the same database and of its variants, each taken in a scratch session without the clock nets' double spacing.

2. Result
=========

The twenty passes took 56 minutes and made the overflow worse, not better:

.. code-block:: text

    M2              882177        690254           78.24%            17 /  3 / 38765
    M3             1174420       1044665           88.95%             3 / 38 / 86220
    Total          5098661       3888492           76.26%            63 / 70 / 308892
    [INFO GRT-0018] Total wirelength: 2726668 um

The detours took the wirelength from about 1.87 m to 2.73 m, and the slack on the global-route parasitics to
-5,181 ps. The database was not routed further.

3. Diagnosis
============

The overflow lies in the central band between the journal rows, x from 80 to 180 um and y from 0 to 100 um,
with the slot state's gated clock nets (512 clock gates, each with two buffer levels below it) and its link logic
named most often in the congested edges. The table below gives the overflow of one global-route pass, each
database with the clock nets' double spacing removed.

.. list-table::
   :header-rows: 1

   * - Database
     - Reduction
     - Overflow, one pass
     - Wirelength (m)
   * - R10 placement
     - 0.25
     - 0 (ten passes)
     - 1.52
   * - trees only, chains as stitched, no hold buffers
     - 0.25
     - 52,633
     - 1.71
   * - trees, chains walked within their segments, no hold buffers
     - 0.25
     - 59,794
     - 1.72
   * - trees, chains pooled as in R11, no hold buffers
     - 0.25
     - 153,385
     - \-
   * - R11 after repair (chains pooled, 4,506 hold buffers)
     - 0.25
     - 157,007
     - 1.87
   * - same
     - 0.10
     - 65,822
     - \-
   * - same
     - none
     - 15,467
     - \-

The chains of R11 are 150 mm long against 38 mm as stitched, since a clock leaf spans up to 40 um and the walk
between its flops is long. The reordered chains alone tripled the overflow of the trees, and the 4,506 hold
buffers added little to it. The trees themselves add the first 52,633: the placed design had none. A trial that
took the buffers out from under the 576 clock gates of 24 registers or fewer (1,728 buffers) left the slot
registers at 763 ps, since an ``ICGx1`` then drives a net that spans up to 40 um, and was dropped.

4. Next
=======

The route stage goes back to no reduction and five overflow passes, which left 5,571 overflowing edges on the
R09 database, and the detailed router is bounded (R13). Walking the chains flop by flop, with a cost for a later
clock and for a change of leaf, kept them at 50.5 mm but left 5,098 hold endpoints failing before repair, against
1,639 for R11, and needed 12,141 hold buffers after it, against 4,506, so it was not taken. The slot state's clock subtrees, two buffer levels under each gate of 12
registers, are the next thing to take out of the central band.
