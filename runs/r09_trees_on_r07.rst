================================
R09 Clock Trees on the R07 Netlist
================================

1. Run
======

``make cts`` with the tree stage of commit b3661c4 (bounded setup repair, hold repair capped at a fifth of the
instances) ran on the R07 placement (RTL 691e72c). The grid change of R08 came after it, so this database is not
what the committed flow now builds. The same placement was also given the clock-gate cloning of R06 (variant C),
stopped after the trees.

2. Figures
==========

The table below follows the tree stage step by step, with R06 on the R04 netlist for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (R04 netlist)
     - R09 (R07 netlist)
   * - Setup WNS, trees built, before repair (ps)
     - -479
     - -310
   * - Setup TNS, trees built, before repair (ns)
     - -287
     - -41
   * - Setup WNS after setup and hold repair (ps)
     - -484 (no setup repair)
     - -99.8
   * - Failing setup endpoints
     - 3,504
     - 93
   * - Hold endpoints found, hold buffers inserted
     - 12,541, 4,368 (cap reached)
     - 11,156, 12,056
   * - Hold WNS at SS / FF after repair (ps)
     - -57.3 / -50.8
     - -48.2 / -53.9
   * - clk skew, latest register (ps)
     - 255, 495
     - 273, 524
   * - Instances
     - 111,823 cells
     - 116,792

Variant C on this placement gave -335 ps, -72.5 ns, a skew of 216 ps and 6,017 hold endpoints before repair,
against -310 ps, -40.7 ns, 274 ps and 7,044 for the committed settings, so the flow keeps them.

3. Diagnosis
============

The worst paths after repair are the chained link read of the successor lookup (``u_gstate.refill_slot``, -99.8
ps, against -17.0 ps with ideal clocks in R07) and the chain-gate enables of the group slices
(``u_gstate.g_group[21].u_chain_gate.u_icg/ENA``, -74.6 ps). The hold misses left are at the
journal macros' data pins (``u_journal.u_bank0_m2/wd_in[6]``, -54 ps), where the repair met its margin and left
1,774 endpoints. The tree has the shape found in R06: the gated branches are deeper than the free ones, and
85 delay buffers that balance them push the free registers to 524 ps, so a gate's clock pin is reached about
260 ps before the registers that drive its enable.

4. Not checked
==============

Global routing of this database left 5,571 overflowing edges after five passes (39.7% usage), more than R06,
with the 12,056 hold buffers in place. The detailed router reached 80% of its first pass after 40 minutes with
393,694 violations and 44.5 GB of memory, and was stopped before the machine ran out of memory. Setup in
``shift`` and ``mbist`` after the trees, and hold in ``shift``, were not reported.
