===============================================
R11 Clock Trees with Scan Chains Reordered
===============================================

1. Run
======

``make cts`` ran on the R10 placement (RTL 691e72c, flow of commit 8dd7609 in the end) first with the tree stage of R09, then in four variants
that each changed one thing, judged after the trees and before repair. The last variant is the committed
stage, and its database is the one routed in R12.

2. Diagnosis
============

The tree stage of R09 on the R10 placement ended with setup at -111.6 ps (113 endpoints) and hold at -107.0 ps
at FF with 1,867 endpoints left after 11,953 hold buffers. The repair stalled at a journal input:

.. code-block:: text

    final |  0 | 11953 |  0 | +3.8% | -78.788 | -30091.201 | u_journal.u_bank0_m0/wd_in[6]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two causes were found in the hold endpoints of the tree database at FF (6,611 failing before repair). First,
each SRAM clock pin hung on a leaf net at the end of a long wire:

.. code-block:: text

     5   77.13   94.20   47.36  480.19 ^ clkbuf_leaf_40_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                221.39   92.41  572.60 ^ u_journal.u_bank0_m0/clk (fakeram_256x64)

so the macro was clocked 92 ps after the leaf's registers with 221 ps of slew. Second, 5,300 of the failing
endpoints were scan inputs (3,523 in the slot state alone). The chains were stitched by location before the
trees, so a hop passed between clock leaves at almost every flop (13,061 of the 18,035 hops), and a hop that
captures on a later branch than it launches from fails hold at FF. Even between leaves of equal nominal arrival,
the 5% derate on the clock paths below their common point costs about 20 ps, which is more than the margin of a
scan hop (clock-to-QN 31 ps against 7 ps of hold and 8 ps of uncertainty).

3. Fix
======

Each SRAM now has a BUFx12 of its own beside its clock pin, fed from the net that drives the nearest leaf buffer.
After the trees are legalized, ``flow/scripts/scan_order.tcl`` traces the chains, puts the core-domain flops of
all chains in one order and cuts it into the chains' lengths again. The order takes the leaves from the latest
clock arrival at the fast corner to the earliest, in 10 ps bins, in a nearest-neighbour walk within a bin, and
the flops of a leaf together. The two small domains are reordered within their own segments, and no segment ends
on a synchronizer's first stage. ``repair_design`` then buffers the scan nets that jump across the core (109
buffers in 39 nets).

The table below follows the variants on one placement. Hold is counted at FF before repair.

.. list-table::
   :header-rows: 1

   * - Variant
     - Hops between leaves
     - Hold endpoints failing
     - Scan inputs among them
   * - R09 stage
     - 13,061
     - 6,611
     - 5,300
   * - SRAM buffers, chains reordered leaf by leaf within each segment
     - 5,494
     - 3,901
     - 2,940
   * - same, leaves in 15 ps bins of slow-corner arrival
     - 5,494
     - 3,800
     - 2,693
   * - same, leaves in 10 ps bins of fast-corner arrival
     - 5,494
     - 3,909
     - 2,802
   * - core flops of all chains in one order (committed)
     - 1,854
     - 1,639
     - 520

The slow-corner order helped little because the clock gates are RVT and the tree buffers SLVT, so the two
corners order the leaves differently. The first attempt at the bins read the arrivals before legalization and
found every slot's leaf within 452 to 464 ps, against 460 to 525 ps once the buffers were legalized, so the
order is now taken after ``detailed_placement``.

4. Figures
==========

The table below gives the tree stage before and after, both after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09 stage on the R10 placement
     - R11
   * - Setup WNS, func, SS (ps)
     - -111.6
     - -113.8
   * - Setup TNS, func, SS (ns)
     - -3.52
     - -3.63
   * - Failing setup endpoints
     - 113
     - 119
   * - Hold WNS, SS / FF (ps)
     - -58.5 / -107.0
     - +11.9 / +4.8
   * - Hold buffers
     - 11,953 (repair stopped)
     - 4,506 (repair met its 10 ps margin)
   * - SRAM clock arrival and slew, ``u_bank0_m0``, SS (ps)
     - 572.6, 221.4
     - 501.5, 25.8
   * - Instances after the stage
     - 116,643
     - 109,323

The scan shift check (``make check-scan``) passed on the netlist of the reordered tree database: 16 chains, 65
bits each, 34 items.

5. Not changed
==============

Setup is as before. The clock gates of the group slices are reached at about 275 ps and the free registers at
about 489 ps, after six delay buffers that balance them against the deepest gated branches, so a gate enable
launched from a free register loses about 214 ps. The worst path is ``u_gstate.refill_line_q[3]`` to
``u_gstate.g_group[21].u_chain_gate.u_icg/ENA`` (-377 ps before repair). ``clk`` setup skew reads 255 ps.
Setup in ``shift`` and ``mbist`` after the trees was not reported.
