=================================================
R06 First Clock Trees and Route of the R04 Netlist
=================================================

1. Run
======

The R04 netlist went through the new stages of commits 8360b81 to c1fac71: placement with ``scan_en``
buffered, ``make cts`` (trees, SRAM clock pins hung on the register tree, constraints read again, hold repair),
``make grt``, ``make route``, ``make final`` and ``make gds``. The clock-tree settings were also tried in three
variants on the same placement, each stopped after the trees, before any repair.

2. Placement
============

The placed global route warned ``[WARNING GRT-0281] Net scan_en has a large fanout of 17922 terminals``. The
scan enable is held by case analysis in every mode, and ``repair_design`` leaves a constant net alone, so it had
no buffer at all. The place stage now lifts the case analysis while the nets are repaired (3,652 buffers in 620
nets, ``scan_en`` among them). Placed setup was -183.6 ps, as in R04.

3. Clock trees
==============

After the trees, setup fell from -184 ps to -484 ps and 3,504 endpoints failed. The tree report showed why:

.. code-block:: text

    Clock clk
     495.42 source latency u_gstate.g_group[27].count_q[1]$_SDFF_PP0_/CLK ^
    -246.21 target latency u_intake.u_s1_gate.u_icg/CLK ^
     254.95 setup skew

The clock gates' clock pins are reached at about 250 ps, and a gate that drives 258 to 323 registers (intake
stages, framers, retransmit line) has a tree of three buffer levels below it, about 170 ps with the gate. The
tree builder balances the free registers to those gated branches with 71 delay buffers, so free registers sit at
about 490 ps, and every gate enable launched from them loses about 240 ps. The worst paths were the group
enables of ``rce_gstate`` and the successor lookup. The variants, on one placement, before repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ns)
     - clk skew (ps)
     - Hold failing
   * - A: committed settings
     - -479
     - -287
     - 255
     - not counted
   * - B: ``-no_insertion_delay``
     - -411
     - -510
     - 261
     - 7,234
   * - C: gates over 32 sinks cloned by location (48 gates, 256 clones, ``flow/scripts/clone_gates.tcl``)
     - -545
     - -421
     - 188
     - 5,548

B leaves the gated registers late instead, which fails more paths. C cuts the gated branches, and with them the
skew and the latest insertion (439 ps), but its worst path became the intake stage-1 enable, which then drove
16 clones. A stayed in the flow, and the cloning script is kept for the next tree study but not sourced.

Setup repair in the tree stage stalled at -221.7 ps on ``u_gstate.refill_slot`` for 800 iterations and was
stopped, so the stage repairs hold only. It found 12,541 endpoints (with a 15 ps margin) and inserted 4,368 hold
buffers, and left -57.3 ps at SS and -50.8 ps at FF, at a scan-in pin of the slot state.

4. Global route
===============

The first global route stopped at an overfull edge with the platform's reduction of 0.25 on every layer, and
with 0.45 on M2 and 0.35 on M3:

.. code-block:: text

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (204, 136) usage=3433 limit=3300

With 0.10 it spent over 40 minutes in overflow passes, each dropping the double spacing of a few clock nets,
the slot state's gated clocks first. The stage now routes with no reduction, takes the non-default rule off
the clock nets, and stops after five overflow passes, leaving 3,577 overflowing edges (at most 6 on one edge,
36.5% usage) to the detailed router.

5. Detailed route
=================

The detailed router (8 threads, 30 passes at most) reached 60% of its first pass after 26 minutes, with
252,806 violations and 36 GB of memory, and was stopped:

.. code-block:: text

    Completing 60% with 252806 violations.
    elapsed time = 00:26:21, memory = 35881.12 (MB).

At that pace each pass takes about 45 minutes, so the run could not end in the time left. The netlist was the
R04 one, whose placed global route already needed 50 overflow passes (13 minutes) to reach no overflow. The
R07 netlist routed globally at placement in about a minute, with no overflow, and replaces it for the next
attempt.

6. Not checked
==============

No database was routed, so fill, GDS and every sign-off check of the layout have no result from this run. The
own checks ran on ``4_cts.odb`` only: 16 chains shifted in the gate-level simulation, every control output known
after reset, SLVT 17.31% of cells, and ``clk`` outside the project's skew target (130.5 ps at SS as the spread
of all register arrivals) and insertion target (397 to 527 ps against 350 ps).
