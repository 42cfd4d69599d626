=====================================================
R17 First Detailed-Route Pass from a Clean Checkout
=====================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit e3d7e07 with an empty build folder. Synthesis, floorplan,
placement, trees and global route took 41 minutes and gave R16's figures to the last digit: setup -82.2 ps
(129 endpoints, TNS -2,291.3 ps) and hold +17.6 ps at SS and +2.0 ps at FF after the trees, and a global
route of 660 overflowing edges and 1,823,716 um. The detailed router then ran on 6 threads with at most ten
passes, as the route stage of that commit asked.

2. First pass
=============

Unlike R13 and R16, which were stopped at 30%, the first pass ran to its end:

.. code-block:: text

    Completing 10% with 0 violations.       elapsed time = 00:03:46, memory = 14514.45 (MB).
    Completing 20% with 0 violations.       elapsed time = 00:10:07, memory = 24233.92 (MB).
    Completing 30% with 134597 violations.  elapsed time = 00:14:46, memory = 31253.50 (MB).
    Completing 40% with 134597 violations.  elapsed time = 00:21:24, memory = 31058.23 (MB).
    Completing 50% with 134597 violations.  elapsed time = 00:27:32, memory = 34278.77 (MB).
    Completing 60% with 251836 violations.  elapsed time = 00:33:00, memory = 35584.45 (MB).
    Completing 70% with 251836 violations.  elapsed time = 00:42:34, memory = 35496.03 (MB).
    Completing 80% with 366252 violations.  elapsed time = 00:48:20, memory = 41943.03 (MB).
    Completing 90% with 366252 violations.  elapsed time = 00:57:55, memory = 42174.43 (MB).
    Completing 100% with 464013 violations. elapsed time = 01:04:37, memory = 44060.75 (MB).
    [INFO DRT-0199]   Number of violations = 475431.
    [INFO DRT-0267] cpu time = 06:20:19, elapsed time = 01:04:44, memory = 44065.11 (MB), peak = 44807.66 (MB)

The count of violations moves in four steps, and memory rises with each step and then stays level (31 GB at
30 and 40%). The extrapolation of R13, 7 to 10 GB for each tenth of the pass and a pass that would not end, was
wrong: it read the first quarter's rise as a rate. The peak, 44.8 GB of the machine's 47, leaves no room for a
second job beside the router.

The violations after the pass, by kind and layer, as the router printed them:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      8      0      6      0      7      0      1      0      0      0      0
    Cut Spacing          0      0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0  13542      0   9489      0   2021      0   1579      0
    EOL                  0  12840      0  12296      0   6557      0   3099      0    811      0    404
    Metal Spacing      318   9338      0  23558      0   8029      0   3618      0   1768      0    454
    Recheck             35   4932      0   3896      0   1592      0    688      0    245      0     30
    Rect Only            0      0      0      2      0      0      0      0      0      0      0      0
    Short                0  53670   6215  52652   1565  36904   1687  14758    622   7866    460   1698
    eolKeepOut           0  55705      0  40970      0  51585      0  20481      0   6042      0   1386

Shorts (178,097) and end-of-line keep-out violations (176,169) make three quarters of the count. They lie on
every layer from M2 to M7, not only on M2 and M3, where the central band crowds the global route: 4.3
violations a net after the first pass. The wire reached 1,621,788 um with 1,844,782 vias.

3. Decision
===========

The second pass started at 65 minutes. Ten passes at that pace could not end in the time left for the rest of
the flow and the sign-off run, so this run was stopped in its second pass, and the route stage was bounded with
``-droute_end_iter 1`` (commit 911366b), meant as one pass. The bound counts from zero, so the stage runs two
passes (R18). The violations that they leave go to sign-off as they are, and each check that they break stands
in ``signoff/pending``. R18 is the sign-off run of that commit.

4. Global-route trials
======================

Two trials of the global route stage ran on the R16 tree database (scratch scripts, five overflow passes each,
one change each), to judge at global route what the next run should change:

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 stage
     - Clock nets on M4 to M7
     - Reduction 0.15 on M2 and M3
   * - Overflowing edges
     - 660
     - 2,492
     - 4,518
   * - Usage, wirelength
     - 38.6%, 1.82 m
     - 38.5%, 1.82 m
     - 42.9%, 1.88 m
   * - Setup on the global-route estimate (ps)
     - -220.6 (1,017)
     - -253.5 (1,167)
     - -282.4 (1,152)
   * - Hold at FF on the global-route estimate (ps)
     - -94.5 (1,233)
     - -55.7 (213)
     - -108.7 (1,073)

With the clock nets kept on M4 to M7, whose resistance is near the M5 figure that the tree stage estimates
with, the hold misses fell from 1,233 to 213 endpoints, and the overflow rose fourfold. Neither trial was
taken into the flow.

5. Not checked
==============

Whether later passes converge, and how fast, is not known: no second pass ended. Which of the violations come
from the crowded central band and which from the router's first-pass habits was not separated; the DRC report
of this run was not written, since the run was stopped before its end.
