===========================================
R07 Placed Timing Within 5% in Every Mode
===========================================

1. Run
======

The RTL of commit 691e72c went through ``make place`` with the flow of commit c1fac71 (the same placement
stages as R04, with ``scan_en`` buffered): ORFS synthesis, floorplan with scan swap, global placement, scan
stitch, repair and detailed placement, timed from ``3_place.odb`` with placement parasitics and ideal clocks in
each mode. The bench passed all twelve runs on this RTL, the sign-off mutant check caught 30 of 30 and 20 of 20,
and coverage reached 99.8% of lines and 99.75% of branches.

.. image:: images/r07_place.png
   :width: 600

2. Changes
==========

R04 failed at 2,627 endpoints. The table below gives each remaining path, its worst slack in a quick placement
of the R04 RTL (global placement at a density of 0.65, repair and legalization, -166 ps at worst), and its
change.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst (ps)
     - Change
   * - successor lookup, two 512-way selects in series
     - -166
     - a third slot kept per group, its flags and link read in parallel with the lookup
   * - retire valid into the groups, free slot and retire queue
     - -162
     - eligibility and the retransmit hold prepared a cycle ahead, retire room from a register
   * - stamp decision (``go``) into the groups, allocator and slot state
     - -114
     - room below the limit registered per group, sequence number added a stage later
   * - ack window arithmetic
     - -151
     - window test split at bit 10 with a log-depth carry, one-hot update registers
   * - ``s3_slot`` into the acked map
     - -113
     - written and acked flags decoded in two registered parts
   * - core reset across the die
     - -71
     - a tree of registered copies, one per unit

3. Figures
==========

The table below compares R04 with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R07
   * - Synthesized cells
     - 89,459
     - 96,215
   * - Instances after repair
     - 92,636
     - 100,950
   * - Setup WNS, func and mbist, SS (ps)
     - -186.0
     - -33.3
   * - Setup TNS, func, SS (ns)
     - -135
     - -0.057
   * - Failing endpoints after repair
     - 2,627
     - 4
   * - Setup WNS, shift, SS (ps)
     - \-
     - +859.3
   * - Hold WNS at SS / FF (ps)
     - +2.0 / -4.9
     - -8.2 / -8.8
   * - Scan chains
     - 16 of 1,079 to 1,080
     - 16 of 1,127 to 1,128, 2 lockup latches
   * - Die (um), utilization with taps
     - 233.17 x 174.96, 52.95%
     - 236.25 x 177.12, 52.93%
   * - Placed global route, overflow and usage
     - \-
     - 0, 31.0%

The worst setup path is now the oldest sequence number of one group (``u_gstate.g_group[11].oldest_seq_q``) at
-33.3 ps, 3.5% of the period, then the link read of the successor lookup (``u_gstate.refill_slot``) at -17.0 ps.
Hold is checked with ideal clocks here and is repaired after the clock tree.

4. Not checked
==============

The clock trees are not built in this run. R06 showed that the tree costs the clock-gate enables 150 to 250 ps,
because the gates' clock pins are reached that much earlier than the free registers, so setup after the tree is
not predicted by these figures.
