=====================================================
R22 Causes of the Routed Misses, Grid and Wire Model
=====================================================

1. Congestion of the R21 placement
==================================

The placed database of the R21 sign-off run was read again and drawn with the placer's estimated congestion
(RUDY). The hot spots are the central band between the two SRAM rows (x 120 to 145 um, y 70 to 95 um), a patch
east of the journal rows (x 180 to 200 um, y 60 to 70 um) and the west region around y 60 um.

.. image:: images/r21_place_congestion.png
   :width: 100%

The global route of the sign-off run overflowed 3,124 edges. The following tables were made by
``flow/scripts/overflow.py`` from its log and its congestion report. The report lists the 429 edges that
overflow once the layers are summed, so its region counts are smaller than the layer totals.

.. code-block:: text

   Overflow by layer
     layer   resource    demand   usage  overflow
     M2        882928    502339  56.89%        81
     M3       1174420    761062  64.80%         0
     M4        917559    474315  51.69%      2031
     M5        912337    440329  48.26%       255
     M6        593530    257425  43.37%       667
     M7        618638    129384  20.91%        90
     Total    5099412   2564854  50.30%      3124

   Overflow by region (429 congested edges; horizontal/vertical, north row first)
                             x 0-59        x 59-118       x 118-177       x 177-236
     y   118-177                 0/0            29/0             5/0             0/0
     y    59-118                 0/0           101/0           291/1             0/0
     y     0-59                  0/0             7/0            74/1             6/2

Nearly all overflow is horizontal, on M4 and M6, in the middle third of the die. The nets listed on the
congested edges are mostly the slot state's gated clock nets (``u_slot_state.g_slot[*].gated_clk`` and the
``clk_gate_*`` nets of their buffers): each of the 512 slot gates drives 11 registers spread over a median
half-perimeter of 118 um, routed on M4 and above.

2. The grid's share of the routing tracks
=========================================

For each routing layer, the share of its track length that the power grid takes was measured on the floorplan
database: a track is blocked wherever a grid wire or via pad lies within the layer's width and spacing of it.

.. list-table:: Share of each layer's track length taken by the grid
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Grid of R21
     - Grid of R22
   * - M2
     - horizontal
     - 0.036
     - 10.8%
     - 10.8%
   * - M3
     - vertical
     - 0.036
     - 1.0%
     - 1.0%
   * - M4
     - horizontal
     - 0.048
     - 1.8%
     - 1.8%
   * - M5
     - vertical
     - 0.048
     - 13.7%
     - 13.7%
   * - M6
     - horizontal
     - 0.064
     - 28.2%
     - 18.8%
   * - M7
     - vertical
     - 0.064
     - 22.0%
     - 13.3%

M2 carries the cell rails, and the via stacks from M2 to M5 take little of M3 and M4. The grid's largest shares
are on M6 and M7, the layers that only carry current from the M5 straps up to M8.

Grid variants were built on the R21 routed database (signal wires removed in the session) and their static drop
estimated with each instance at its power in the sign-off run's power report (81.7 mW in all), the bumps as
sources, and each layer's sheet resistance taken from the kit's resistance per micron at minimum width. This
estimate reads more drop than sign-off (2.24% against 1.29% on VDD for the R21 grid), so it serves to compare
variants. M5 keeps 0.120 um straps every 2.7 um in every variant: the rails need a via stack that often, and a
0.024 um M5 strap left the rails between the west macros without vias.

.. list-table:: Static drop estimate of grid variants (worst VDD and VSS drop in % of 0.70 V)
   :header-rows: 1

   * - Variant
     - M6 width / pitch (um)
     - M7 width / pitch (um)
     - Corridor keep-out
     - VDD
     - VSS
   * - R21 grid
     - 0.288 / 2.7
     - 0.544 / 5.4
     - to the stage edge
     - 2.24
     - 4.07
   * - corridor only
     - 0.288 / 2.7
     - 0.544 / 5.4
     - two rows short
     - 2.24
     - 1.90
   * - M6 narrow
     - 0.160 / 2.7
     - 0.544 / 5.4
     - two rows short
     - 2.58
     - 2.23
   * - M6 sparse
     - 0.288 / 5.4
     - 0.544 / 5.4
     - two rows short
     - 2.74
     - 2.30
   * - **R22 grid**
     - **0.160 / 2.7**
     - **0.288 / 5.4**
     - **two rows short**
     - **2.60**
     - **2.32**
   * - M7 narrower
     - 0.160 / 2.7
     - 0.160 / 5.4
     - two rows short
     - 2.78
     - 2.49
   * - M7 sparse
     - 0.160 / 2.7
     - 0.288 / 8.1
     - two rows short
     - 2.81
     - 2.63
   * - M6 and M7 sparse
     - 0.160 / 5.4
     - 0.288 / 10.8
     - two rows short
     - 3.77
     - 3.32

A 0.032 um M6 strap lost its vias to M5. The R22 grid frees a third of the M6 and M7 tracks that the grid took,
for a 16% higher drop estimate. Scaled by the estimate's ratio to sign-off on the R21 grid, it should read about
1.5% at sign-off, against the 2.4% limit.

3. The VSS drop spot at the north stage
=======================================

Sign-off read the worst VSS drop of R21 (24.4 mV, 3.48%) on the M1 rail at y = 162.0 um, between x = 64 and
69 um, in the pass-through corridor. That rail is the lower edge of the north stage. The corridor's M5 and M7
keep-out ran up to the stage's edge, so the straps of the stage stopped above the rail and pdngen reported
``PDN-0110 No via inserted between M5 and M6`` along that edge. The rail was fed only from the corridor's two
sides, 18 um apart, and its middle read the drop. Away from the corridor the worst VSS drop was 11.2 mV. The
keep-out now stops two rows short of each stage, so that the stage's straps reach its edge rail. With that
change alone the estimate's worst VSS drop fell from 4.07% to 1.90% and the warnings were gone.

4. Placement estimate against the routed design
===============================================

Every endpoint of the R21 sign-off run was timed at SS in func mode on three databases of the same netlist:
(a) after the tree stage, with the placement estimate, (b) on the global route, with its estimate, and (c) on
the detailed route, with its extraction (``5_route.spef``, before the threshold swaps). All 38,343 endpoints
matched by name, since no stage between them adds or removes a cell. Each session read one corner and gave the
flow's own worst slack: -50.4 ps (a), -391.0 ps (b) and -551.3 ps (c). The scripts are in ``flow/analysis``.

.. list-table:: Slack difference between the stages (ps)
   :header-rows: 1

   * - Endpoints
     - (c) - (a), mean / standard deviation
     - (c) - (b), mean / standard deviation
   * - 50 worst routed
     - -415.9 / 53.0
     - -108.2 / 42.2
   * - 50 spread over the rest
     - -40.6 / 70.6
     - -13.6 / 22.5
   * - all 38,343
     - -33.8 / 53.0
     - -12.6 / 24.2

The 50 worst routed endpoints averaged +1.4 ps at (a), since the tree stage's repair had brought them to zero,
and -414.6 ps at (c). The ten worst all start at ``u_gstate.refill_slot[3]``. For the worst path of each of
the 19 worst startpoints, the loss from (a) to (c) was split into launch, cell, wire and capture terms.

.. list-table:: Worst paths, slack at each stage and where path 1 and 13 lost it (ps)
   :header-rows: 1

   * - Endpoint
     - (a)
     - (b)
     - (c)
     - Launch
     - Cells
     - Wires
   * - ``u_gstate.refill_after_q[3]``
     - 42.3
     - -359.2
     - -551.3
     - -17.2
     - -212.5
     - -359.8
   * - ``u_gstate.refill_slot[4]``
     - 30.1
     - -391.0
     - -521.9
     - -17.2
     - -191.6
     - -359.4
   * - ``u_tscan.slot_open``
     - 1.5
     - -307.2
     - -405.5
     - -18.4
     - -321.5
     - -81.0
   * - ``u_journal.u_bank1_m0/addr_in[4]``
     - -15.0
     - -251.0
     - -400.1
     - -227.2
     - -54.5
     - -105.0

A handful of detoured nets cost most of it, each through its own wire delay and through the slew it hands the
next cell. On the worst path the net ``_040167_`` (Steiner length 63 um) was routed in 246 um: its capacitance
went from 10.9 to 47.3 fF, its wire delay from 14 to 173 ps, its slew from 46 to 519 ps, and the ``OR4x2`` behind
it from 57 to 156 ps, 258 ps of the path's 594. The global route already showed the detour (44 fF). The journal
address paths lose 227 ps at launch, in the clock of the intake's third-stage registers (section 5).

Over all 108,794 signal nets the extracted capacitance was 1.30 times the placement estimate and the resistance
1.34 times (1.36 and 1.12 for nets over 50 um), most of the extra resistance in short nets, from pin access and
vias. Fitted per micron of Steiner length, the wires carry 0.2252 fF/um and 44.57 ohm/um, against the kit's
0.1733 fF/um and 32.3 ohm/um. With the fitted values on the same database, (c) - (a) over all endpoints became
0.1 ps (standard deviation 38.6 ps), but the 50 worst stayed 266.8 ps optimistic, since no per-micron value
models a detour. The placement stages now use the fitted values (``set_rc`` in ``flow/scripts/stage.tcl``). What
is left of the gap on the worst paths is the route's detours, which section 1's overflow explains.

5. Gated clock trees
====================

All 660 clock gates of clk sit directly below the free tree. The following table gives each family's registers,
their spread, the tree buffers below each gate, and the register clock arrivals at SS after the tree stage (a)
and on the final database with its extraction (c). Arrivals are nominal, without the derates, as the project's
clock check reads them.

.. list-table:: Gate families of clk, R21
   :header-rows: 1

   * - Family
     - Gates
     - Registers a gate
     - Register spread, median half-perimeter (um)
     - Buffers a gate
     - Arrivals (a) (ps)
     - Arrivals (c) (ps)
     - Worst register clock slew (c) (ps)
   * - intake third stage
     - 1
     - 304
     - 245
     - 23
     - 446 to 467
     - 494 to 672
     - 68.5
   * - slot state
     - 512
     - 11
     - 118
     - 2
     - 340 to 395
     - 352 to 578
     - 469.8
   * - intake, other stages
     - 6
     - 262 to 299
     - 77
     - 18
     - 414 to 490
     - 414 to 541
     - 64.8
   * - framers
     - 12
     - 64 to 320
     - 108
     - 15
     - 381 to 452
     - 383 to 457
     - 75.9
   * - group state (retire, chain, stamp, limit)
     - 4 x 32
     - 26, 53, 9, 9
     - 103, 120, 25, 8
     - 3, 5, 1, 1
     - 321 to 405
     - 325 to 458
     - 201.2
   * - retransmit lines
     - 1
     - 256
     - 94
     - 16
     - 417 to 427
     - 457 to 470
     - 61.5
   * - free registers
     - \-
     - 3,815
     - 395
     - 431
     - 351 to 386
     - 357 to 436
     - 137.2

Removing the family that narrows the spread most, one at a time, ranks the causes of the 347.4 ps of routed
skew: the intake third stage (to 253.1 ps), the slot state (215.9 ps), the other intake stages (144.6 ps), then
the group-state limit and stamp gates (112.2 ps). The free registers alone spread over 78.5 ps. After the tree
stage the skew was already 168.8 ps, led by the intake second stage, 104 ps after the latest free register.

The intake third stage spread from 21 ps after the tree stage to 178 ps routed: two of its leaf buffers, about
66 um from the buffer that drives them, saw 481 and 518 ps of input slew routed (85 ps on the estimate). The slot
gates drive two buffers each, and the net from the gate to its buffers already had a median slew of 133 ps after
the tree stage, where the stage's sizing checks only the register pins against 75 ps. Routed, that net read a
median of 184 ps and up to 476 ps, and it holds 61 of the slot family's 66 tree pins over 320 ps.

6. Run 1: the R21 netlist on the new grid and wire model
========================================================

The netlist of R21 was placed, given its trees and globally routed with the R22 grid, the corridor change and the
fitted wire model, on the flow of 03abc21 (the layer-assigned global route included). The floorplan check passed
once its corridor test allowed the straps two rows into the corridor. The placed congestion route had no overflow.

.. list-table:: Global route of R21 and of run 1 (slack at SS in ps, hold at SS and FF)
   :header-rows: 1

   * - Run
     - Grid
     - Placement wire
     - Setup after the trees
     - Setup on the global route
     - Hold on the global route
     - Overflow
   * - R21 sign-off run
     - R21
     - kit
     - -50.4
     - -391.0
     - -103.6 / -121.3
     - 3,124 (M4 2,031, M6 667)
   * - R21 run 1 (layer-assigned route on R20's trees)
     - R21
     - kit
     - -50.4
     - -365.0
     - -34.3 / -66.6
     - 1,697
   * - R22 run 1
     - R22
     - fitted
     - -215.8
     - -282.3
     - -54.3 / -76.0
     - 747 (M4 183, M5 429, M6 34)

.. code-block:: text

   Overflow by layer (R22 run 1)
     layer   resource    demand   usage  overflow
     M2        882714    494545  56.03%        57
     M3       1174386    737587  62.81%         5
     M4        917545    459918  50.12%       183
     M5        912304    398656  43.70%       429
     M6        661718    284802  43.04%        34
     M7        686639    183151  26.67%        39
     Total    5235306   2558659  48.87%       747

   Overflow by region (148 congested edges; horizontal/vertical, north row first)
                             x 0-59        x 59-118       x 118-177       x 177-236
     y   118-177                 0/0             5/0             2/0             0/0
     y    59-118                 0/0            22/0            86/0             0/0
     y     0-59                  0/0             1/0            21/8            36/8

M6 gained 68,188 units of resource and its overflow fell from 667 to 34. M4 fell from 2,031 to 183. With the fitted
wire, the tree stage reads -215.8 ps where it read -50.4 ps, and the global route loses only 66 ps more, against
341 ps in R21, so the placement stages now see most of what routing costs. The tree stage's setup repair stalled
on the refill loop and on ``u_gstate.g_group[*].count_q``. The worst count path at the tree stage starts at
``u_intake.lookup_hot[25]``, a register of an intake gated tree clocked at 503 ps, and ends at a group-state
register clocked at 352 ps: 151 ps of the path's 203 ps miss is that skew. On the global route the worst setup
endpoints are the journal and dependency-table macro inputs driven from the intake's third stage, and the refill
loop. Hold misses sit on scan inputs of slot-state registers behind their gates. The detailed route was not run,
since the global route overflows and misses setup by 30% of the period.

7. Runs 2 and 3: the clustered slot links
=========================================

The RTL was changed for the refill loop and the slot-state clock gates (the change and its checks are in
``doc/design_review.rst``). Each slot's link now points two lines ahead, so that two lookups are in flight, and the
lookup runs in two stages: a pick within each cluster of 16 slots, registered beside the cluster, then a pick
across the 32 clusters. A slot's 11 link registers now feed only their own cluster's pick. Synthesis gave 98,516
cells (96,215 before) and 19,085 flops (18,035). The floorplan now keeps the frozen outline whatever the netlist's
area: sized from this netlist at 53%, it drew a die of 239.004 by 179.280 um.

Run 2 kept the flow's clock trees: gates of 16 registers or fewer get one buffer among their registers at
placement and no tree, and the tree builder is given the other clock nets as separate roots. Run 3 gave no gate a
buffer and let the tree builder trace the clock through every gate, with its level balancing
(``-balance_levels``).

.. list-table:: Runs 2 and 3 (slack at SS in ps)
   :header-rows: 1

   * - Run
     - Trees
     - Setup placed
     - Setup after the trees
     - Setup on the global route
     - Hold on the global route (SS / FF)
     - Overflow
   * - R22 run 1 (R21 netlist)
     - roots listed
     - -41.6
     - -215.8
     - -282.3
     - -54.3 / -76.0
     - 747
   * - R22 run 2
     - roots listed
     - -184.2
     - -520.8
     - -439.1
     - -52.0 / -19.4
     - 5
   * - R22 run 3
     - traced, levels balanced
     - -128.6
     - -377.1 (repair stopped)
     - \-
     - \-
     - \-

With the slot links clustered, the global route's overflow fell from 747 edges to 5, so the slot gates' nets
were the congestion. Timing got worse: the new lookup's issue path, from the group-state registers through the
retire arbitration and the third-slot select to the slot index broadcast to all 32 clusters and the cluster pick,
is about 1,070 ps of data path at SS once placed (1,220 ps after the trees), longer than the period whatever the
clocks. It is the worst path of both runs, on every cluster register. The tree stage's setup repair of run 3 held at
-377 ps for an hour and the run was stopped there.

Register clock arrivals at SS on the placement estimate, just after the trees were built, show what the two
tree methods do with the gated branches.

.. list-table:: clk register arrivals after the trees (ps, SS, 18,336 clock pins)
   :header-rows: 1

   * - Run
     - Minimum
     - 5th percentile
     - Median
     - 95th percentile
     - Maximum
   * - R22 run 2, roots listed
     - 309.9
     - 361.9
     - 426.7
     - 520.7
     - 565.6
   * - R22 run 3, traced and balanced
     - 365.9
     - 490.9
     - 515.0
     - 542.7
     - 582.9
   * - run 3's placement, larger buffers (BUFx8 to BUFx16f, clusters of 30 within 50 um)
     - 416.2
     - 484.5
     - 512.6
     - 531.9
     - 562.4

The traced tree puts 95% of the registers within 52 ps of each other, against 159 ps, but its median insertion
is 515 ps, since the level balancing pads the free branches with delay buffers to the depth of the gated ones
(five ``delaybuf`` stages of 17 ps on a free register's path), and the clock takes 120 ps through three wire
buffers from the west port to the tree's root. The earliest pins are SRAM clock pins, which the tree stage hangs
on the register tree after the build. Larger buffers did not lower the insertion.

8. Run 4: the lookup issue registered
=====================================

The issue path was cut in the RTL: the issued slot is registered before it is broadcast to the 32 clusters, the
cluster register now follows the pick, and a lookup takes three cycles (issue, pick, answer). A retire therefore
looks up its group's fourth line, each group holds five lines, and the third line's acks come from the ack unit.
Every port trace of the bench is the same, cycle for cycle, as with the first change. Synthesis gave 101,215 cells
and 19,656 flops, and the placed utilization is 55.4% of the frozen core (53% at RTL freeze), which the floorplan
check now bounds at 57%.

Run 4 placed this netlist with the traced trees of run 3 (``flow/scripts/cts.tcl`` of this change).

.. list-table:: Placement of run 4 against runs 1 and 2 (slack at SS in ps)
   :header-rows: 1

   * - Run
     - Setup placed (TNS in ns)
     - Hold placed (SS / FF)
     - Placed congestion route overflow
   * - R22 run 1 (R21 netlist)
     - -41.6 (-1.3)
     - +2.6 / -4.5
     - 0
   * - R22 run 2 (clustered links)
     - -184.2 (-125.1)
     - -3.3 / -7.4
     - 0
   * - R22 run 4 (issue registered)
     - -12.3 (-0.05)
     - -8.7 / -9.0
     - 0

Placement is within 5% of the period again. After the trees, 90% of the clk register pins arrived between 502 and
557 ps at SS (median 528 ps), but two SRAMs were clocked at 362 and 363 ps, hung one level above a leaf while the
traced tree delays the registers further. Their address inputs, driven from the intake's third stage through
four buffers of fanout 10, became the worst paths (-327.7 ps before repair). The tree stage's setup repair then
held at -195.6 ps on the group state's chain-gate enables and was stopped after 2,750 of its iterations, so run
4 has no global route. The tree stage now delays each SRAM's clock to the registers' mean arrival: on run 4's
trees that took 0 to 6 buffers an SRAM and brought all 11 to between 495 and 556 ps against a mean of 496 ps.
Run 5 took run 4's placement through the tree stage with that change and on to the global route.

.. list-table:: Run 5 against runs 1 and 2 (slack at SS in ps)
   :header-rows: 1

   * - Run
     - Setup after the trees
     - Hold after the trees (SS / FF)
     - Hold buffers
     - Setup on the global route (TNS in ns, endpoints)
     - Hold on the global route (SS / FF)
     - Overflow
   * - R22 run 1
     - -215.8
     - +11.0 / -2.9
     - 4,547
     - -282.3 (-78.0, 1,275)
     - -54.3 / -76.0
     - 747
   * - R22 run 2
     - -520.8
     - +18.6 / +3.7
     - \-
     - -439.1 (-224.4, 1,915)
     - -52.0 / -19.4
     - 5
   * - R22 run 5
     - -158.9
     - +15.3 / +3.0
     - 2,736
     - -201.4 (-22.0, 627)
     - +0.7 / -18.3
     - 187 (M4 87, M6 72, M2 24)

.. code-block:: text

   Overflow by layer (R22 run 5)
     layer   resource    demand   usage  overflow
     M2        872860    493352  56.52%        24
     M3       1174386    739757  62.99%         2
     M4        917545    469043  51.12%        87
     M5        912304    402126  44.08%         1
     M6        661718    282466  42.69%        72
     M7        686639    140360  20.44%         1
     Total    5225452   2527104  48.36%       187

On the global route, run 5's total negative slack is a tenth of run 2's and its hold misses are 18.3 ps at FF
over 62 endpoints, scan inputs of the group state and SRAM write data among them. The worst setup endpoints are
the slot state's ``acked`` flags, which take the decoded acks of every link, and the tree stage's report reads
297.5 ps of setup skew from an intake first-stage register to the intake's second-stage gate, which is clocked
early as a gate is in a traced tree. The global route overflows 187 edges, against 5 in run 2, with the
traced trees' buffers and the repair's buffers in the middle third. Run 5 misses the condition for a detailed
route on all three counts.

9. Not run or left open
=======================

No detailed route was run: no global route met the condition for one (no overflow, setup within 2% of the period,
hold met at FF). The repair stage's buffered route on the R21 database was tried again with a sequence that keeps
every untouched wire (wires detached around the repair, the incremental global route, only the changed nets'
wires destroyed): the repair on the routed R21 database took setup from -551.3 to -387.0 ps on its estimate, hold
at FF from -144.9 to -107.3 ps and the slew misses from 1,877 to 738, with 452 hold buffers and 611 repair
buffers, but the detailed router's first pass held 21.9 GB at a tenth of the die and 36.5 GB at a fifth on
fourteen threads (20.0 GB at a tenth on four), however few nets it rerouted, and every trial was stopped before
it passed the machine's memory. The earlier buffered repair had extracted the wires in the session that wrote the
database, which re-encodes every wire in a form that the router misread, so its first pass rerouted the whole
block (2,778,945 violations at 30%, R21). That stage is kept out of the flow, which still repairs setup by threshold swaps alone. The
intake's third-stage tree, the insertion of the traced tree (about 515 ps against 350) and the hold and setup on
routed wires are open.
