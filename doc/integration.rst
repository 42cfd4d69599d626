=============================
Figbird-RCE Integration Notes
=============================

1. Block
========

Figbird-RCE is delivered as one flat hard block in the ASAP7 PDK. It sits between the controller's write path on
its west edge and the transport block on its east edge, and a neighbour's 288-bit pass-through bus crosses it from
north to south. Signals use M2 to M7. M8 and M9 carry power only, and the block is fed from its own bumps on a
50 um pitch. Derived from the first synthesis at 32 groups, the core is 221.0 by 168.5 um and the die 230.5 by
172.8 um (Figbird-RCE Specification, section 9.1). The final size is fixed at RTL freeze. Ports and registers are
given in the Figbird-RCE Interface document, and the design in the Figbird-RCE Specification.

2. Clocks and Resets
====================

The chip must provide the clocks and resets in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Provide
     - Notes
   * - ``clk``
     - 943 ps
     - core clock, from the west edge
   * - ``fab_clk``
     - 1.0 ns
     - fabric clock of the pass-through bus, asynchronous to the others, from the north edge
   * - ``apb_clk``
     - 10 ns
     - APB clock, asynchronous to the others, from the west edge
   * - ``rst_n``, ``fab_rst_n``, ``apb_rst_n``
     - active low
     - asserted asynchronously, released in any order, each at least its minimum length (Figbird-RCE
       Specification, section 6.3)

In scan shift all three clock ports carry the 100 MHz tester clock as one synchronous clock, and ``scan_en`` is 1.
In functional and BIST operation ``scan_en`` must be 0.

An APB reset alone returns RETRY and TIMEOUT to their reset values under a running core, while the core expects
them to change only when no line is held. The APB reset should therefore be asserted together with the core
reset, or while no line is held.

3. Port Budgets
===============

Each interface may use the external delay given in the port budget table of the Figbird-RCE Specification,
section 7, counted from the mean clock arrival at the block's port registers. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. The ack inputs leave the block the least time,
so the transport must not take more than its share there.

No path runs from an input port to an output port, which the scan shift mode needs, since it gives every port half
of the tester period on each side. For this reason the APB response comes from registers. An access to an
APB-domain register ends after one wait state, and a write to it takes effect at the end of the cycle in which
``apb_pready`` is 1. An access to a core-domain register holds ``apb_pready`` low while the request crosses to the
core and back, about three APB cycles and a few core cycles, and ends one APB cycle later. The bus master must
accept wait states on every access.

4. Pin Edges and Order
======================

The pin edges and layers are given in the Figbird-RCE Specification, section 9.4. Within an edge each interface
is grouped, and its bits are in order. The pass-through pins lie within the 18 um corridor, in the same bit order
on the north and south edges, so the neighbour's bus runs straight through. The exact positions are written by the
flow as the pin-order file of the hand-off.

5. Transport Obligations
========================

The engine relies on the transport block for the following:

* It echoes the tag, group and sequence number of each line unchanged on the ack channel of the link that carried
  the line.
* It presents at most one ack or nak a channel in each cycle, and expects no backpressure.
* It discards a line whose beats stop before ``lnk_eop``, which a core reset can cause.
* It delivers every ack and nak of a line, duplicates included, within the drain time (DRAIN x 16 core cycles) of
  the line's last beat.
* It delivers them within 65,024 core cycles (61 us) as well. A group can stamp 65,024 lines in that time, after
  which a stale ack's sequence number can fall in the group's window again.
* It accepts a retransmitted line (``lnk_retry`` = 1) that the peer may already hold, and the peer keeps one copy
  for each group and sequence number.

6. Software Bring-Up
====================

After power-up, software must bring the block up in the following order:

1. Release the three resets after their minimum lengths.
2. Read ID, and read CONFIG to learn GROUPS (32).
3. Write DRAIN with a drain time longer than the transport's longest ack delay. Until this write the intake stays
   closed and acks are dropped, and the drain is counted from it.
4. Write RETRY and TIMEOUT if the reset values do not suit.
5. Write GCFG of every group in use. Every group is disabled until its settings word is written.
6. Wait until ENGINE[10] reads 0, and start traffic.

After a core reset alone, DRAIN is kept and the drain runs by itself. Every group is disabled, so step 5 must be
repeated, and writes that were in flight must be sent again because they get no completion. After an APB reset,
steps 3 and 4 must be repeated, or the next core reset will keep the intake closed.

A failed group is cleared by a write of its number to GCLEAR. The clear takes effect once the group holds no lines,
and GSTAT shows whether it is still pending.

7. Memory BIST
==============

BIST runs March C- on all 11 macros in 2,562 core cycles. Software runs it in the following order:

1. Stop traffic and wait until ENGINE[9:0] reads 0 and ENGINE[11] reads 1.
2. Write 1 to BIST_CTRL.
3. Read BIST_STATUS until bit 1 (done) is set. If bit 2 (refused) is set instead, a line was still held and the
   start must be repeated.
4. Read the fail bits BIST_STATUS[14:4], one a macro.
5. Write GCFG of every group in use, because BIST leaves every settings word at zero.

The macro contents are lost by a BIST run, and GCFG accesses fail while it runs.

8. Hand-Off Views
=================

``make views`` builds the hand-off views listed in the following table from the final routed database. None has
been built yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - final layout
   * - netlist
     - scan-inserted Verilog netlist of the final layout
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing models at the slow and fast corners, each written in its own session
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the ``func``, ``shift`` and ``mbist`` modes
   * - IR map
     - static drop of each rail at the peak workload
   * - pin order
     - position, edge and layer of every pin, for the neighbours on each edge
   * - scan chains
     - chains with their length, clock domains and polarity
