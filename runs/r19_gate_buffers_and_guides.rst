==================================================
R19 Clock Gates without Trees, Scan Regions, Guides
==================================================

1. Diagnosis
============

R17 and R18 showed a detailed router that does not converge, with its violations in the central band between
the journal rows. Single global-route passes with the kit's reduction of 0.25 on every layer were taken on the
R16 databases and on variants of them, in scratch sessions with the clock nets' double spacing removed, to find
what fills the band. The table below gives the overflow of one pass for each.

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow, one pass at 0.25
   * - R16 placement, before the trees
     - 529
   * - R16 trees, chains pooled over the core, before repair (R16)
     - 128,767
   * - same trees, chains reordered within one region each
     - 80,832
   * - same, clock nets left out of the route
     - 1,688
   * - trees built again, chains as stitched, hold repaired (11,499 buffers)
     - 85,738
   * - trees built again, chains by region, hold repaired (7,411 buffers)
     - 101,512
   * - gates of 16 registers or fewer without a tree (``ICGx4``), chains by region, hold repaired (6,227 buffers)
     - 11,459
   * - same gates with one ``BUFx12f`` at their registers' middle, gates sized, before repair
     - 38,065
   * - same, M5 and M6 straps at 5.4 um instead of 2.7 um
     - 63,398 against 80,832 (chains by region, stock trees)

The clock nets make almost all of the overflow: left out of the route, the same database overflowed 1,688
edges instead of 80,832. The slot state's 512 clock gates drive 11 registers each, which lie about 100 um
apart (half-perimeter of the net), since each register sits with the lookup logic of its bit. The tree
builder gave each gate a root buffer and about two leaf buffers whose nets overlapped, 93 mm of clock net in
all, against 58 mm for one net a gate. The chains pooled over the whole core added 112 mm of scan wire
(half-perimeter of the scan nets 240 mm, against 128 mm as stitched), and 186 mm remain when each chain keeps
to a region of its own.

A gate that drives its registers alone breaks the clock slew limit: an ``ICGx4`` gave 130 to 200 ps at SS on
those nets, and an ``ICGx5`` little less. One ``BUFx12f`` at the middle of the registers meets the 75 ps that
the tree stage sets at most gates. Put next to the gate instead, 45 um away from the registers on average, it left
4,564 clock pins over 75 ps. Straps at 5.4 um freed 4.4% of the routing resource, but doubled the rail drop in the
earlier estimates (R05), so the grid was left as it is.

2. Fix
======

The tree stage now builds a tree only for the clock roots and for gates of more than 32 registers (55 nets), 16 since section 5.
Each of the other 608 gates drives one ``BUFx12f`` at the middle of its registers, and is then sized among
``ICGx1`` to ``ICGx5`` so that its registers' mean arrival at SS lies nearest the median of the ungated clk
registers, within the slew limit. The scan chains are reordered within one region each, found by halving the
flops along the longer side with the chains' lengths as counts. The fabric and APB trees get a chain of
``BUFx4`` ahead of their roots, so that their mean arrival matches the clk registers' for shift mode, where
one clock drives all three ports. The global route uses the reduction of 0.25 with ten overflow passes.

3. Runs
=======

The tree stage of commit a856db3 ran on the R16 placement in a build folder of its own. Its report and lines:

.. code-block:: text

    [INFO FLW-0046] 608 clock gates without a tree, 55 clock nets with one
    [INFO FLW-0047] clock gates sized to 402.7 ps at SS: ICGx1_ASAP7_75t_SL 537 ICGx5_ASAP7_75t_SL 54 ICGx2_ASAP7_75t_SL 16 ICGx4_ASAP7_75t_SL 1
    [INFO FLW-0145] clock balance: fab_clk  8 buffers ahead of clknet_0_fab_clk, mean arrival SS 231.6 -> 391.7 ps (clk 391.8), FF 134.8 -> 237.2 ps (clk 243.9)
    [INFO FLW-0145] clock balance: apb_clk 14 buffers ahead of clknet_0_apb_clk, mean arrival SS 114.5 -> 390.5 ps (clk 391.8), FF  67.2 -> 242.1 ps (clk 243.9)
    [INFO FLW-0135] scan_order: 16 chains, hops between clock leaves 12995 before and 3754 after, 26 buffers removed
    [INFO RSZ-0032] Inserted 6970 hold buffers.

The detailed-route probes ran in scratch sessions on the tree database of the same stage without the clock
balance (the trees and the repair otherwise equal), one pass each. The table below compares them with R16 and
R17.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 and R17
     - R19, no reduction
     - R19, reduction 0.25
   * - Setup after repair, placement estimate (ps)
     - -82.2 (129 endpoints)
     - -67.6 (195 endpoints)
     - same
   * - Hold after repair, placement estimate (ps)
     - +17.6 SS, +2.0 FF
     - +11.0 SS, +1.4 FF
     - same
   * - Shift hold, placement estimate (ps)
     - -300.3 SS, -217.4 FF (R16 trees)
     - +25.8 SS, -0.7 FF (1 endpoint), with the clock balance
     - same
   * - Hold buffers
     - 4,072
     - 6,970
     - same
   * - Global route
     - 660 overflow, 1,823,716 um (five passes)
     - 0 overflow, 1,621,905 um (five passes)
     - 6,084 overflow, 1,812,520 um (ten passes)
   * - Setup and hold on the global route (ps)
     - -220.6, -94.5 FF
     - -104.7, -71.1 FF
     - -804.3, -460.5 FF
   * - First detailed-route pass
     - 475,431 violations, 65 min on 6 threads, 44.8 GB
     - 293,293 violations, 35 min on 10 threads, 44.4 GB
     - 162,298 violations, 29 min on 9 threads, 44.8 GB

The first pass on the guides of 0.25 left these violations:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4596      0   3029      0    747      0    444      0
    EOL                  0   6723      0   3845      0   2972      0    901      0    178      0     49
    Metal Spacing      270   3810      0  10547      0   3322      0    999      0    469      0     82
    Short                0  14572   1190   8851    308   8970    337   2884    172   1954     78    351
    eolKeepOut           0  29793      0  12442      0  17878      0   5177      0   1130      0    168

Most markers of that pass still lie in the central band, x from 80 to 160 um and y from 40 to 120 um, up to 7,900
in a 20 um square, with a few hundred in each square elsewhere. The detours of the reduced global route cost
timing on its estimate (setup -804.3 ps), which the repair stage on the routed wires has to win back.
The memory of the router does not follow the violations: both probes peaked at 44 to 45 GB, as R17 did.

A second pass was tried on the routed database of the 0.25 probe, in a new session. The router stopped in its
first pass with DRT-1231 on six register inputs that nothing had changed:

.. code-block:: text

    [ERROR DRT-1231] Pin u_gstate.g_group\[17\].head_flags_q\[2\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_framer0.waiting_frame\[214\]$_DFF_P_/D does not have access point

With those nets' wires removed, a second ``detailed_route`` in the same session started with 16.7 GB held
against 4.8 GB in a fresh one, and stood at 37.4 GB at 20% of the pass, so it was stopped. The repair stage
therefore routes in sessions of its own (``eco_route.tcl``), each of which removes the wires of the nets that a
DRT-1231 stop names and hands over to the next, five at the most.

4. Placement density
====================

The placer fills each bin up to its target density, and the free rows hold the cells with their one-site padding
at 0.67 (GPL-0019), so at the target of 0.75 the central band was packed to 0.75 while the rest stayed lower.
Padding only the slot-state cells (``set_placement_padding -instances``, three sites each side) left the global
placement unchanged to the last cell, so the placer does not read it. The flow of commit b7588ad, with a target
of 0.70 (its placement script run as a scratch copy before the commit, otherwise equal), then ran from the R16
floorplan through placement, the tree stage and the global route in a build folder of its own. One
detailed-route pass ran on its guides in a scratch session, with the stage's settings but one pass on 9
threads. The table below compares it with the 0.75 runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target 0.75
     - Target 0.70
   * - Setup after the tree stage's repair, placement estimate (ps)
     - -67.6 (195 endpoints)
     - -84.4 (431 endpoints)
   * - Hold buffers
     - 6,970
     - 7,600
   * - Cells with taps, area (um2)
     - 116,739, 16,474
     - 117,528, 16,553
   * - Global route, 0.25, ten passes
     - 6,084 overflow, 1,812,520 um
     - 2,733 overflow, 1,820,800 um
   * - Setup and hold on the global route (ps)
     - -804.3, -493.9 SS
     - -420.9, -475.7 SS
   * - First detailed-route pass
     - 162,298 violations
     - 130,133 violations, 30 min on 9 threads, 44.9 GB

The first pass on these guides left 130,133 violations, a fifth fewer than at 0.75, with eolKeepOut on M2
(26,758) and shorts on M2 (11,693) the largest kinds.

A global route of the run 1 tree database with reductions graded by layer (0.35 on M2, 0.3 on M3, 0.25 on M4
and M5, 0.2 on M6 and M7, ten passes) overflowed 7,309 edges against 6,084 at 0.25 throughout, so the flat
setting was kept. A heavier grading (0.45 on M2) was stopped before it ended.

The layout after the one pass on the guides of 0.70 is ``runs/images/r19_probe_route.png`` (power nets hidden).

The hold misses on the global route lie at slot registers whose clock net from the gate's buffer took a detour
(``g_slot[435].next_q[7]``, capture clock at about 770 ps against about 420 ps in the placement estimate), and the
longest clock reaches 872 ps. The reduction that keeps the detailed router closer to the global route also sends
clock nets round the band, so the clock nets need to be routed ahead of the rest, which no run has tried yet.

The repair session of the new stage (``eco.tcl`` of commit 4f462e7) ran on the routed database of the 0.25
probe of run 1, in a folder of its own, and wrote its repaired database in 40 minutes. Its report:

.. code-block:: text

    Before repair, extracted wires of 5_route.odb
    func   setup SS        -878.3    -411437.8     4169
    func   hold SS         -553.4     -62128.6     2056
    After repair, before detailed route (changed nets without wire parasitics)
    func   setup SS        -542.6    -358865.8     3110
    func   hold SS         -405.1      -1874.0      154
    cells new, resized or moved       11644
    nets without wires                 6708

Its route sessions ran later through the Makefile's loop, in a scratch copy of that loop. The first session
stopped with DRT-1231 on the same six register inputs after 20% of its first pass (28 minutes), removed the wires
of five nets and ended with status 3. The second passed 20% without DRT-1231, stood at 45 GB at about a quarter
of its pass, and was stopped to free the machine, so no route session has finished.

5. Clock slew behind the gate buffers
====================================

The trial that chose the buffer at the middle judged slew with ``report_check_types -max_slew``, which printed
no clock pin, and the sizing loop took the largest gate without a word where no size met the limit. A warning
added there showed 54 gates over 75 ps in the tree stage of run 2, the group state's retire gates of 26 registers
over 120 to 170 um (up to 147 ps). The limit for a gate without a tree is now 16 registers (commit 65e170d), and
the tree stage on the run 2 placement then gave:

.. code-block:: text

    [INFO FLW-0046] 576 clock gates without a tree, 87 clock nets with one
    [WARNING FLW-0048] 33 clock gates keep the largest size with their registers over 75.0 ps of slew
    [INFO RSZ-0032] Inserted 7484 hold buffers.
    func   setup SS         -81.4      -8766.1      402

The 33 are slot gates whose registers spread furthest (half-perimeter 120 to 143 um), up to 106 ps at SS. They
break the 75 ps of the tree stage and, at sign-off, likely the 60 ps at TT. The global route and detailed-route
figures above come from the limit of 32 and were not run again.

6. Not checked
==============

No run of this record went past the first detailed-route pass, and none of it ran from a clean checkout or
through sign-off, so the figures above are estimates of the flow, and the pending rows keep R18's sign-off
figures. The clock balance raises the fabric and APB insertion delays to about 390 ps at SS, over the project's
350 ps target in ``make check-clocks``, which the clk tree misses already. Shift hold is repaired nowhere in the
flow: the stages read one mode a session, and reading the shift constraints on top of func stopped OpenROAD
with an abort in the timer's threads. The slot registers' spread, the cause behind the clock wire, is left as
placed. No route session of the repair stage has finished, though one hand-over after DRT-1231 worked. The hold repair of
that stage left 154 endpoints at up to -405 ps on the probe's database, where the clock detours of the reduced
global route dominate. Why it stopped there was not traced.
