=====================================================
R27 The Corner Blockage's Density Step, a Slew Margin
=====================================================

1. Cause
========

R26's global route overflowed 56 edges, 23 of them in one column at x = 148.2 um, y = 53.0 to 66.7 um, 9 to 23 um
above the north edge of the south journal macro ``u_bank1_m3``. The floorplan holds the corner above that macro and
the south table to 35% during global placement (x 149.78 to 186.70 um, y 44.16 to 68.16 um, R23 T6), and the
column lies 1 to 1.6 um west of that blockage's west edge. ``make density`` (``flow/analysis/density.tcl``, the
standard-cell area in bins of 2 x 2.16 um) on R26's databases shows the step that the blockage makes:

.. code-block:: text

   Cell area in tenths of each bin; x and y are the bins' west and south edges in um

   R26 3_place.odb
     y \ x  140 142 144 146 148 150 152 154 156
      65.6    8   7   7   8   6   2   2   1   0
      61.3    6   6   7   9   6   2   2   4   1
      57.0    7   7   6   9   8   2   1   3   3
      52.6    7   9   6   8   5   3   0   3   3
      48.3    6   8   7   7   8   2   3   2   2

   R26 4_1_tree.odb
     y \ x  140 142 144 146 148 150 152 154 156
      65.6    9   8   9   9   9   4   3   1   3
      61.3    9   9   9   9   9   8   5   5   1
      57.0    9   8   9   9   9   5   3   4   4
      52.6    9   9   9   9   9   6   1   4   5
      48.3    8   9   9   8   9   8   6   4   5

   T2 4_1_tree.odb (section 3)
     y \ x  140 142 144 146 148 150 152 154 156
      65.6    9   9   8   9   5   3   3   3   2
      61.3    7   9   5   5   5   7   4   6   4
      57.0    9   9   6   7   4   5   4   2   3
      52.6    9   9   5   9   6   8   6   8   4
      48.3    9   8   4   5   5   6   3   2   4

West of the edge the slot logic sits at 60 to 90% after placement; east of it, inside the blockage, at 10 to 30%,
below the 35% that the blockage allows. The blockage is lifted before legalization, but the cells that the tree
stage adds (tree buffers, scan repair buffers, hold buffers) are placed beside the logic they serve, and the five
columns of bins from x = 140 to 150 um reached 80 to 90% in every row shown. Of the cells between x = 140 and 150 um
in that band, 357 of 678 are the slot state's (by instance or output net name, on ``3_place.odb``). The overflowing
edges there are horizontal edges with a capacity of 11 to 21 tracks, crossed by slot-cluster data and gated-clock
nets. R23 T6, whose placement R25 took up, had the same blockage, and its first route had no overflowing edge (R25's
had seven); its database was not kept, so its densities cannot be read, and the same placement scripts did not
reproduce it on R26's netlist.


2. Trials at placement
======================

Three floorplans soften the step, each run from the floorplan to ``3_place.odb`` in a build folder of its own on
a copy of the tree at 0fbe6d0, eight threads, all else unchanged:

- T1: the blockage at 50% instead of 35%.
- T2: a band at 55% over the 6 um west of the 35% blockage (x 143.78 to 149.78 um), the 35% part unchanged.
- T3: a band at 60% over the same 6 um, and the rest at 45%.

.. list-table:: Placement of R26 and the trials (func at SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - R26
     - T1
     - T2
     - T3
   * - Placed setup, TNS
     - -28.7 ps, -0.15 ns
     - -11.6 ps, -0.11 ns
     - -0.2 ps, 0 ns
     - -15.7 ps, -0.18 ns
   * - Placed hold at FF
     - -8.5 ps
     - -7.2 ps
     - -8.7 ps
     - -8.3 ps
   * - Global route of the placement at a layer adjustment of 0.25: overflowing edges
     - 0
     - 19
     - 1
     - 2

The last row comes from a query that is not part of the tree (a ``global_route`` of ``3_place.odb`` at the route
stage's adjustment of 0.25, ten congestion iterations); on R26's placement it shows no overflow, where R26's route
after the trees had 56, so it does not predict the route after the trees. T2 and T3 went on to the tree stage and
the global route; T1 did not.

.. image:: images/r27_place_congestion.png
   :width: 100%

The picture is the placer's congestion estimate (RUDY) of T2's placement, made by its placement stage and reduced
to half size; R26's is ``images/r26_place_congestion.png``.

3. Trees and global route
=========================

Both trials ran ``make cts`` and then ``make grt``, side by side. The global route stage of both carries a second
change: its ``repair_design`` aims 25% under the slew limit (``-slew_margin 25``). At the 494 pins over the limit
after R24's detailed route, where the global route had shown one, the extracted slew was 1.32 times the estimate at
the median and 1.44 at the 90th percentile (R24, section 4); R26 ended with 337 such pins, the worst at 612.1 ps on
a ``BUFx2`` net of ten loads over 106 um (``_051321_``).

.. list-table:: Tree stage and first global route (func at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - R26
     - T2
     - T3
   * - Setup after the tree stage, endpoints
     - -231.1 ps, 2,294
     - -192.4 ps, 2,024
     - -173.6 ps, 2,089
   * - Hold at FF after the tree stage
     - +7.7 ps
     - +7.3 ps
     - +3.9 ps
   * - First route: overflowing edges (M2 / M3 / M4 / M5 / M6)
     - 56 (12 / 1 / 29 / 0 / 14)
     - 30 (11 / 1 / 11 / 1 / 6)
     - 92 (19 / 0 / 52 / 0 / 21)
   * - First route: setup, TNS, hold at FF
     - -157.5 ps, -12.6 ns, -17.9 ps
     - -214.5 ps, -16.7 ns, -6.8 ps
     - -146.6 ps, -16.6 ns, -17.7 ps

T3's stage was stopped after its first route. T2's first route has no overflow left in the column at x = 148 um;
after its tree stage most bins from x = 144 um east in the table of section 1 are under 90%, where R26's were at
80 to 90% up to x = 150 um. Its overflow lies at the south table's corner (section 5) and at single edges elsewhere.

T2's global route stage, eight threads, took 1 h 23 min (19:01 to 20:24, with T3's stage beside it for the first
35 minutes), against R26's 2 h 16 min. Its repair, step by step (setup at SS, endpoint TNS):

.. list-table:: Repair on T2's global route
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design -slew_margin 25``
     - 346 slew misses against 240 ps; 692 buffers on 327 nets, 45 cells resized, area +0.5%
   * - First setup pass (from -275.9 ps over 505 endpoints, endpoint TNS -8.2 ns)
     - -18.8 ps over 26 endpoints (-0.12 ns); 1,025 cells resized (827 by flavour), 150 buffers
   * - Hold repair (377 endpoints)
     - 304 hold buffers, worst hold at the 10 ps margin
   * - Second setup pass (from -36.8 ps over 54 endpoints)
     - -1.7 ps over 3 endpoints; 81 resized, 22 buffers
   * - Stage end (``5_1_grt.rpt``)
     - setup -1.4 ps over 2 endpoints, TNS -2.3 ps; hold +22.2 ps at SS, +0.5 ps at FF

R26's first setup pass had ended at -60.0 ps over 557 endpoints and its stage at -69.0 ps over 825; R25's stage at
+5.1 ps.

The stage's congestion report, ``5_1_grt_congestion.rpt``, is written again by each incremental route of the
repair, so the file left at the stage's end is the last incremental route's, whose guides the detailed route
reads. It lists 131 gcells with an overflow of 188 in all, against the first route's 20 gcells and 30. Of those,
83 gcells (128) lie in the south-east at x = 210 to 222 um, y = 0 to 32 um, where the first route had none, and 37
(47) at and across the south table (section 5). R26's file at its stage's end lists 45 gcells and 57, about its
first route's 56, so R26's incremental routes added little. The south-east window, x = 196 to 236 um and y = 0 to
34 um, holds 1,726 cells of the slot state and its flops, tree buffers and clock gates, at 80 to 90% in nearly every
bin both after the tree stage and after the repair, which added 62 cells there (hold, slew and wire buffers). Which
of the repair's changes made the incremental routes overflow there was not tested: the repair's slew margin (692
buffers on 327 nets, where R26's repair had none) is one candidate, and a run of the stage without it would show
whether it is the cause.

T2 meets the timing condition for a detailed route (setup within 2% of the period, hold met at FF), not the
overflow condition. It went on to the detailed route for its timing, with 30 overflowing edges on its first route
(R25: seven, R26: 56) and 188 in the guides. Its databases went on as R27 in the main
build folder, at the content of commit f3df3de (the build folder of T2 copied, whose stage stamps match that
content).

4. Detailed route
=================

``make route`` (fourteen threads, twenty passes) started at 20:30 in the main build folder on T2's guides, alone
on the machine but for short queries of the databases. Its first passes, against R26's:

.. list-table:: Detailed-route violations after each pass, and R27's pass times
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - R26
     - 88,520
     - 29,545
     - 26,896
     - 2,303
     - 559
     - 140
     - 80
     - 49
   * - R27
     - 95,698
     - 35,552
     - 33,033
     - 5,503
     - 2,540
     - 1,802
     - 1,519
     - 1,226
   * - R27 pass time (min)
     - 44.4
     - 53.5
     - 43.0
     - 30.3
     - 11.2
     - 7.7
     - 6.7
     - 5.4

The peak memory was 47,835 MB. After seven passes R27 had 25 times R26's violations, and at about five minutes a
pass the route could not end, nor its database be written, before this record was committed. Passes 8, 9 and 10
left 1,038, 793 and 467 violations. The run stopped with its session before the route ended, and its build folder
was lost with a change of machine, so R27 has no routed database. The guides' overflow of 188 against R26's 57 (section 3) is
the likely cause of the slower convergence; it was not tested separately.

5. The south table's corner
===========================

Fourteen of the 20 gcells that overflow on T2's first route lie at the south table's north-east corner, x = 176.1
to 177.8 um and y = 30.8 to 44.5 um, inside the table's outline next to its east pin edge, where M6 is the only
free horizontal layer; R24, R25 and R26 overflowed at the same spot. In the guides after the repair, two more rows
of gcells overflow across the table at y = 16.5 and 34.8 um. The 111 nets in the first route's overflowing gcells
at x = 176 to 178 um (one of them at the north table) were read on T2's ``4_cts.odb``. Many of them join the
table's east pin channel and the logic east of it (x 178 to 205 um, y 29 to 45 um) to cells north-west of the
table (x 110 to 166 um, y 45 to 80 um): the slot broadcasts, whose ``BUFx16f`` repeaters stand on both sides and
whose ``AND3x1`` and ``OAI22x1`` loads spread from x = 110 to 231 um, scan and repair buffers in the channel, and a
clk tree branch. The channel is held to 25% during global placement and then freed for the hold buffers of the
table's inputs, and the repairs' buffers land there too. The cause is traced but not mended: keeping those buffers
out of that part of the channel, or the broadcasts' loads on one side of the table, needs a new placement and so a
new run from the floorplan.

6. Sign-off
===========

Not run: R27 has no routed database. The sign-off figures in the README and ``runs/signoff.csv`` are still
R26's.

7. Open
=======

- A detailed route, repair stage and sign-off of R27's scripts (R27's route stopped at 467 violations after ten
  of twenty passes, and its databases are lost).
- The overflow of the guides after the global route's repair (188, 128 of it in the slot state's south-east), whose
  cause was not tested; a run of the global route stage without the slew margin would show whether the margin's
  buffers are the cause. Until the guides are as clean as the first route, R27 is no better than R26 at routing.
- The south table's corner (section 5), traced, not mended.
- The items of R26's record, section 5, that R27 does not settle: routed setup, clock-pin and data slew, clk skew
  and insertion delay, V-4 to V-6.
