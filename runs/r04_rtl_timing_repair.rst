=====================================
R04 RTL Timing Repair of the Engine
=====================================

1. Run
======

The RTL of commit 4589cfb went through ``make place``, the same stages as R03: ORFS synthesis, floorplan with
scan swap, global placement, scan stitch, repair and detailed placement, timed from ``3_place.odb`` with
placement parasitics and ideal clocks. The bench passed all twelve runs on this RTL, and the sign-off mutant
check caught 26 of 30 and 18 of 20.

.. image:: images/r04_place.png
   :width: 600

2. Changes
==========

R03 failed at 9,616 endpoints, all in a few RTL structures, each about a third over the period. The changes
below each take one of them apart.

.. list-table::
   :header-rows: 1

   * - Path in R03
     - Worst (ps)
     - Change
   * - successor lookup into every group's head and second-slot flags
     - -375
     - lookup result registered and handed to its group a cycle later, with a waiting mark for a second retire
   * - retire round robin into the groups' sequence, length and error fields
     - -354
     - log-depth search, a copy of the pointer in the group-state file, each group steps its own fields
   * - retransmit slot into the bank arbitration and the macro pins
     - -358
     - next pending slot picked a cycle ahead, open bit registered
   * - table read data into the pending map
     - -357
     - age compare registered, read dropped if the slot closed meanwhile
   * - allocator into the tail link and its 512 clock-gate enables
     - -332
     - stamp, tail and link registered, link written a cycle after the stamp
   * - ack tag into the open-slot lookup
     - -332
     - lookup split into a word of eight and a bit, group decoded before the input register
   * - stamp group into the group selects
     - -280
     - intake hands a registered one-hot group select

3. Figures
==========

The table below compares R03 with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Synthesized cells
     - 84,311
     - 89,459
   * - Instances after repair
     - 86,592
     - 92,636
   * - Setup WNS, func, SS (ps)
     - -374.9
     - -186.0
   * - Setup TNS, func, SS (ns)
     - -1,574
     - -135
   * - Failing endpoints after repair
     - 9,616
     - 2,627
   * - Hold WNS at SS / FF (ps)
     - -5.7 / -8.1
     - +2.0 / -4.9
   * - Scan chains
     - 16 of 1,058 to 1,059
     - 16 of 1,079 to 1,080
   * - Die (um), utilization with taps
     - 230.47 x 172.80, 52.93%
     - 233.17 x 174.96, 52.95%

4. What remains
===============

The worst endpoints now start at ``u_gstate.refill_slot``: the successor lookup inside ``rce_slot_state`` still
makes two 512-way selects in a row (the next slot, then that slot's written and acked bits). The next group is
the retire valid, which reaches all 32 groups through a long buffer tree, then the stamp decision of the intake
and the ack window arithmetic. Each needs one more register stage or a select prepared a cycle ahead. Run to
run, the quick placements of the three parts of this change moved by up to 100 ps, so single-path figures
below that are not telling.

5. Not checked
==============

The global-route congestion report came out empty, as in R03. Clock trees, the IR drop and the ``shift`` and
``mbist`` modes of this netlist were not timed in this record; ``mbist`` times the same paths as ``func``.
