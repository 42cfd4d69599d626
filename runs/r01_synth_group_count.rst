==========================================
R01 First Synthesis and the Group Count
==========================================

1. Runs
=======

The first syntheses used OpenROAD-flow-scripts with the settings of ``flow/synth/config.mk`` (flat, ASAP7 slow
corner, LVT, RVT and SLVT, empty adder map, ``-noabc`` and the speed ABC script at 943 ps). Figures come from
the flow's ``synth_stat.txt`` and a hierarchical statistics run on the same RTL. The table below gives the three
runs that decided the group count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - GROUPS
     - Cells
     - Logic cells
     - Flops
     - Buffers
     - Cell area (um2)
     - SLVT
   * - 1
     - commit 5cca7a1, first full RTL
     - 64
     - 150,148
     - 130,970
     - 20,697
     - 19,166
     - 18,494
     - 16.0%
   * - 2
     - engine units revised
     - 64
     - 124,144
     - 110,733
     - 20,690
     - 13,399
     - 15,935
     - 18.2%
   * - 3
     - commit 1d0dea8
     - 32
     - 84,311
     - 74,948
     - 16,897
     - 9,351
     - 11,851
     - 16.4%

Cells include the 11 macros. Logic cells leave out buffers and ties, as the sign-off size check counts them.

2. Diagnosis
============

The plan expected about 40,000 synthesized cells and 10,000 more from hold buffers, scan and the clock trees.
Run 1 had three times that. The per-unit statistics of run 2 showed where the cells go:

.. code-block:: text

   unit               cells  flops  area_um2
   u_gstate           39968   6483    5094.0
   u_slot_state       25063   6656    3679.9
   u_ack              19622    255    1978.8
   u_retx             10306    972    1231.3

The group-state file cost about 620 cells a group against the plan's 250, and most of the rest were wide
multiplexers: four ack channels each read 26 bits of their group's state through a 64:1 select and one bit of
slot state through a 512:1 select, and the retire and stamp paths read the same fields again.

3. Fix
======

The group count went to the bottom of its range, 32, since even there the design stayed well above the plan.
The group and slot reads were rewritten as one-hot AND-OR selects, the next sequence number of a group became
oldest plus count instead of a register of its own, and the per-group incrementers were shared. A trial with
only the package parameter changed showed the group count alone is worth 26,283 cells (121,004 to 94,721 in the
hierarchical run). The rewrite brought the flat count to 84,311 (run 3). The bench passed all eleven runs
before and after each step.

4. Outcome
==========

At 32 groups the synthesized netlist is 1.7 times the planned 50,000 instances, and the final count will carry
the hold, scan and clock-tree cells on top of it. By the plan's own rule the planned size is corrected rather
than padded or cut: the specification states the measured size, and the locked ceiling of 100,000 cells for
the synthesized netlist (1.5 times for the size check) still holds. Not checked here: timing of the rewritten
selects, which the placed runs judge.
