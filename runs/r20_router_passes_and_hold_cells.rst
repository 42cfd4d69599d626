==============================================================
R20 Router Passes, the Gate-Buffer Pile, Delay Cells, Clock Layers
==============================================================

1. Detailed-route passes
========================

No earlier run had gone past two detailed-route passes, so whether the router converges on this layout was not
known. The tree stage of commit 65e170d ran on the R19 run 2 placement, the global route of the committed flow
followed, and the detailed router then ran with the stage's settings but on 10 threads and a bound of 16 passes,
in a scratch session of its own folder. Its global route:

.. code-block:: text

    Total          5099314       2679725           52.55%            13 /  5 / 2752
    [INFO GRT-0018] Total wirelength: 1821144 um
    func   setup SS        -658.7    -100135.0     1812
    func   hold SS         -718.0     -42901.6     1827

The passes went as the following table gives. The session was stopped in the seventh pass, to free the memory for
the runs below.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time on 10 threads
     - Memory
   * - 0
     - 130,741
     - 26 min
     - 44.5 GB peak
   * - 1
     - 68,558
     - 29 min
     - 47.5 GB peak, swap in use
   * - 2
     - 65,477
     - 28 min
     - 45.8 GB
   * - 3
     - 36,684
     - 28 min
     - 45.3 GB
   * - 4
     - 31,136
     - 22 min
     - 43.4 GB
   * - 5
     - 28,153
     - 18 min
     - 40.9 GB

After the fifth pass nothing was left outside a block of about 70 by 40 um in the central band. The router's
report counted its markers in 10 um squares as follows (x from 70 um at the left, rows from y = 90 um down to
y = 50 um, every square outside them held fewer than 25):

.. code-block:: text

    y 90     0   19   62   30  106  109   16    0
    y 80    11  355  367  134 1396  948   33    1
    y 70   228 1848 2352  895 3337 3534  231   22
    y 60   158  898 1195  497 2065 2203  204    0
    y 50   150  382  398  127  584  838   10    0

.. code-block:: text

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0   1332      0    764      0    155      0     81      0
    EOL                756      0    791      0    764      0    295      0     84      0     24
    Metal Spacing      555      0   1399      0    540      0    252      0     98      0     24
    Short             2395    257   2078     50   2076     64    533     18    263     10     28
    eolKeepOut        2955      0   2701      0   4613      0   1523      0    425      0     78

The router therefore converges everywhere but in that block, where the last three passes took off 10 to 15% each.

2. Cause: the gate buffers' pile
================================

The cells in the 600 um2 from x = 110 to 140 um and y = 60 to 80 um, at the placement and after the tree stage:

.. list-table::
   :header-rows: 1

   * - Cells
     - 3_place
     - 4_cts
   * - slot-state registers
     - 679, 247.5 um2
     - 679, 247.5 um2
   * - logic
     - 600, 71.5 um2
     - 585, 69.7 um2
   * - clock gate buffers (``BUFx12f``)
     - none
     - 413, 108.4 um2
   * - hold buffers
     - none
     - 313, 22.8 um2
   * - other buffers and taps
     - 212, 33.7 um2
     - 210, 33.0 um2
   * - filled
     - 59%
     - 80%

Each slot's eleven registers stand side by side across the slot state, with the select logic of their bits, so
the middles of all 512 slots lie on one or two vertical lines. The tree stage put each slot gate's buffer there,
after placement, and legalization stacked 413 of the 512 in that block, the fullest 10 um square at 97%. The
gates themselves stand at x = 70 to 110 um, by their enable logic.

The tree stage is unchanged in what it builds, but the buffers are now inserted in the placement stage, before
global placement, so that the placer spreads them with the cells around them (``place.tcl``, commit of this
record). A gate left without one still gets it at its registers' middle in the tree stage.

3. Clock layers and the global router
=====================================

The hold misses on the global route's estimate lie at slot registers whose clock comes 350 to 600 ps late at FF.
The platform's layers run from 12 ohm/um (M6, M7) to 46 ohm/um (M2), and the guides of such a clock net reached
down to M2 and M3. Global routes of the same tree database (pass 1 above) with other settings gave:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Wire (um)
     - Setup, hold SS on its estimate (ps)
     - Time
   * - committed, clock nets on M2 to M7
     - 2,752
     - 1,821,144
     - -658.7, -718.0
     - 11 min
   * - clock nets on M4 to M7
     - 7,675 (M4 4,422, M6 1,769)
     - 1,820,656
     - -500.3, -325.7
     - 11 min
   * - ``-use_cugr``, clock nets on M2 to M7
     - 155,571 by its own count (64,499 nets)
     - 2,013,727
     - -495.7, -725.9
     - 37 s

Clock nets keep to M4 and above from this record on (``CLOCK_MIN_LAYER`` in the Makefile), which halves the hold
miss on the estimate at the cost of more overflow on M4. The CUGR router counts overflow in its own way and took
11% more wire; no detailed-route pass was run on its guides, so it was not taken.

4. Placement padding
====================

The placer's log showed that the routability mode had no room: with one site of padding a side the cells filled
the target density of 0.70 exactly, its fillers ran out, and it ended with GPL-0089 (could not reach target) at a
weighted congestion of 1.090. Without padding the cells fill 61% and the mode has room. That placement (build
folder of its own, then the tree stage and the global route with clock nets on M4 and above) ended at 1.121, and
its global route overflowed 16,863 edges with setup at -1,295.6 ps on the estimate (a deptab address path through
the detours), against 7,675 with padding. The padding stays.

5. Delay cells for hold
=======================

Every hold buffer of the tree stage was a ``BUFx2``: 7,484 of them, 2,358 ending at slot-state scan inputs and
2,142 driving another hold buffer. The synthesis list bars the kit's ``HB1xp67`` to ``HB4xp67`` delay cells with
every xp cell. Freed for the hold repair alone, on the same placement and trees:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - Setup after repair (ps)
     - Hold FF (ps)
   * - ``BUFx2`` only (commit b0cd892)
     - 7,562
     - -81.4, 385 endpoints
     - +1.2
   * - delay cells freed
     - 4,364 (``HB4xp67`` almost all)
     - -81.2, 390 endpoints
     - +5.0

The second run stopped after its report, on a script edited while it ran, so its database was not kept. The same
setting in the placement without padding gave 4,326 hold buffers, 4,322 of them ``HB4xp67``.

6. Gate buffers placed with the cells
=====================================

Four ways of placing the gate buffers were run from the floorplan through the tree stage and the global route, in
build folders of their own, each with the delay cells for hold and clock nets on M4 and above. The fullest 10 um
square of the central band is taken from the placed database, or from the tree stage's where the buffers come
there.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Fullest square
     - Split in the tree stage, left over 75 ps
     - Setup after the tree stage (ps)
     - Global route overflow
     - Setup, hold SS on its estimate (ps)
   * - at the registers' middle in the tree stage (section 2)
     - 97% (4_cts)
     - 33, none
     - -81.2
     - 7,780
     - -403.9, -346.3
   * - inserted before global placement, left where it put them
     - 93% (4_1_tree)
     - 493, none
     - -105.6
     - 10,650
     - -440.7, -250.5
   * - then moved among their registers and split above 60 um, legalized
     - 95%
     - not run
     - not run
     - not run
     - not run
   * - the same, placed again with the buffers free
     - 63%
     - 335, 207
     - -55.9
     - 18,110
     - -674.9, -261.3
   * - the same, placed again with the buffers held (committed)
     - 64%
     - 6, none
     - see section 7
     - see section 7
     - see section 7

Placed by wirelength alone, a buffer stands at the edge of its registers' box nearest its gate, since anywhere
inside the box the net's half-perimeter is the same, so its far registers see its slew. Moved among its registers
after placement, it makes the columns again, which the legalizer cannot spread (the third row). The incremental
placer skipped a database whose cells were all placed (GPL-0156), so the buffers were unplaced for the fourth row,
and drifted back toward their gates. In the last row the buffers are held (FIRM) while the placer runs again from
the placement as it stands (``-skip_initial_place``), so that the other cells make room, and are then legalized
with the rest (18.2 um of displacement at most, 0.2 um on average).

7. The committed flow from the floorplan
========================================

The flow of commit ac686e8 ran from the floorplan of R16 through the global route in a build folder of its own
(the placement stage's first part as a scratch copy that differed only in a comment). The table compares it with
the run of section 1, which had the tree stage of 65e170d on the R19 run 2 placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Section 1
     - ac686e8
   * - Setup after repair, placed, ideal clocks (ps)
     - -7.1
     - -24.3
   * - Gates split in the tree stage, left over 75 ps
     - 33 (b0cd892), none
     - 6, none
   * - Setup after the tree stage (ps)
     - -81.4, 385 endpoints, TNS -8.1 ns
     - -50.4, 132 endpoints, TNS -1.3 ns
   * - Hold after the tree stage, SS and FF (ps)
     - +12.4, +1.2
     - +16.2, +6.8
   * - Hold buffers
     - 7,562
     - 4,657
   * - Cells with taps, area after the tree stage (um2)
     - 117,519, 16,554
     - 115,044, 16,583
   * - Fullest 10 um square after the tree stage
     - 97%
     - 76%
   * - Global route overflow, wire
     - 2,752, 1,821,144 um
     - 3,124, 1,742,933 um
   * - Setup, hold SS on the global route's estimate (ps)
     - -658.7, -718.0
     - -391.0, -103.6

The split of a gate's registers between two buffers (commit b0cd892) came first, in the tree stage alone, for the
33 slot gates that R19 left over 75 ps: on the R19 run 2 placement it split those 33 and left none over the limit.
The placement stage now calls the same procedure.

8. Detailed-route passes of the committed flow
==============================================

The detailed router ran on the global route of section 7 with the stage's settings, 14 threads and a bound of 16
passes, in a scratch session, alone on the machine except where noted.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time on 14 threads
     - Memory
   * - 0
     - 104,065
     - 16 min
     - 44.8 GB peak
   * - 1
     - 43,727
     - 20 min, CI beside it
     - 46.4 GB peak, swap in use
   * - 2
     - 39,939
     - 15 min
     - 46.7 GB peak
   * - 3
     - 8,045
     - 11 min
     - 40.6 GB
   * - 4 to 7
     - 3,655, 2,120, 1,524, 998
     - 5.0, 3.5, 2.6, 2.5 min
     - 40.2 GB
   * - 8 to 11
     - 719, 592, 383, 294
     - 2.4, 3.1, 3.6, 4.8 min
     - 40.1 GB
   * - 12 to 14
     - 230, 178, 167
     - 6.2, 7.8, 7.7 min
     - 40.1 GB
   * - 15, the last of the bound
     - 149
     - 15 min
     - 40.0 GB

The sixteen passes took 2 h 06 min and left 149 violations, 1,510,531 um of wire, and the database was written:

.. code-block:: text

    Viol/Layer          M2     V2     M3     V3     M4     V4     V5
    CutSpcTbl            0      0      0      8      0      4      1
    EOL                  8      0      1      0      1      0      0
    Metal Spacing        3      0     44      0      1      0      0
    Recheck              4      0      4      0      1      0      0
    Short               16      2     13      0      3      0      0
    eolKeepOut          24      0      2      0      9      0      0

Extracted in a scratch session (``extract_corners`` of the stage procedures, func mode), the routed database gave:

.. code-block:: text

    func   setup SS        -552.7    -192157.8     2757
    func   hold SS         -113.6      -2885.3      284
    func   hold FF         -145.7      -6657.3      284

The worst setup endpoints are the group state's refill registers (``refill_after_q``, ``refill_slot``), behind the
successor lookup of the slot state, and the worst hold endpoints are the intake's third-stage slot registers, whose
gated clock arrives at 706.6 ps at SS against 260.5 ps at a journal macro. The layout picture of this database is
``runs/images/r20_route.png`` (power nets hidden).

Unlike section 1, nothing piled up: after the fourth pass the markers were spread over the central band, up to 1,313
in a 20 um square. The router takes off less with each late pass, and the stage now runs it to its own last pass
or until it is clean (``route.tcl``), on 14 threads, since its memory does not follow the thread count.

The tree stage's check that every gate without a tree drives only the placement stage's buffers (FLW-0050) was
run once on a placement without them (that of section 1), and stopped the stage as it should:

.. code-block:: text

    [ERROR FLW-0050] u_gstate.g_group\[0\].u_limit_gate.u_icg drives u_gstate.g_group\[0\].limit_m1_q\[8\]$_DFF_P_, not a gate buffer of the placement stage

9. Not checked
==============

No run of this record went through the repair stage on the routed wires, the final stage or sign-off, and none ran
from a clean checkout; the routed database of section 8 came from scratch sessions with the committed scripts, and
the route stage's new setting (no bound, 14 threads) has not run inside ``make``. Whether the router would clean
the last 149 violations in more passes is not known. The placement's ideal-clock setup lost 17 ps to the gate
buffers (-24.3 ps against -7.1 ps), still within 5% of the period. The intake's gated clock tree, whose top net
spans about 213 um, was not looked into, nor were the setup paths through the successor lookup. The CUGR router
and the placement without padding were judged at the global route alone.
