=====================================
R02 First Placement at 943 ps
=====================================

1. Run
======

The netlist of ORFS synthesis at commit 706b921 (83,298 cells with the registered APB response, GROUPS = 32) went through ``make floorplan``
and then a quick placement outside the committed flow, to see the timing before the placement stage was
settled: global placement without timing drive at a target density of 0.65, the partial pin-channel
blockages lifted, ``repair_design``, detailed placement, ``repair_timing -setup -repair_tns 50`` and detailed
placement again, timed in the ``func`` mode at the slow corner with placement parasitics and ideal clocks.
It ran in about 10 minutes on 8 threads.

.. image:: images/r02_place.png
   :width: 600

2. Figures
==========

The table below gives the figures before and after the timing repair.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cell area (um2)
   * - after ``repair_design``
     - -882
     - -2,851
     - not timed
     - 20,109
   * - after ``repair_timing``
     - -376
     - -1,837
     - +1.7
     - 20,196

Die 230.47 x 172.80 um, core 220.54 x 168.48 um, utilization 52.93% with taps at the floorplan (from
``1_floorplan.log``). Repair inserted 2,262 buffers and resized 147 cells.

3. Diagnosis
============

More than 5,000 endpoints fail. The worst path of each family, from the report of the placed database:

.. code-block:: text

   -376  u_gstate.refill_slot -> slot lookup (512) -> every group's head_flags_q, succ_flags_q
   -358  u_retx.bank_slot -> bank arbitration -> u_deptab, u_journal addr_in and ce_in, free_slot
   -357  u_deptab read data -> u_retx.pending
   -354  u_gstate count_q -> retire round robin -> oldest_seq_q, length_q, head_q, u_retire.queue
   -332  u_slot_alloc.ready_count -> u_slot_state next_q and its clock-gate enables
   -332  u_ack.tag_q -> slot lookup (512) -> u_ack.candidate_q
   -322  u_tscan.bank_slot -> u_tscan.bank_slot
   -280  u_intake.lookup_group -> u_slot_state clock-gate enables
   -259  u_ack.ack_slot -> u_slot_state.acked

The worst path has 26 cells after its launching flop, of which 9 are buffers on selects that fan out to 32 groups or 512 slots. Every
family is about a third over the period, so the tools cannot close it: the RTL needs registered selects,
split 512-way reductions and macro read data registered before use.

4. Not checked
==============

Clocks were ideal, so no clock skew or insertion delay is in these figures. The ``shift`` and ``mbist`` modes
and hold at the fast corner were not timed in this run.
