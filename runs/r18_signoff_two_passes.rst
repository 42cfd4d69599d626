==================================================
R18 Sign-Off Run after Two Detailed-Route Passes
==================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 911366b with an empty build folder, on the same machine and
thread counts as R17. Every stage up to the global route gave R16's and R17's figures again. The detailed router
was bounded with ``-droute_end_iter 1``, which it read as the last pass counted from zero, so it ran two passes.

2. Detailed route
=================

The second pass took longer than the first and removed 9% of the violations:

.. code-block:: text

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 459860 violations.   elapsed time = 00:32:27, memory = 46339.30 (MB).
        Completing 80% with 437991 violations.   elapsed time = 01:01:42, memory = 46562.21 (MB).
    [INFO DRT-0199]   Number of violations = 432214.
    [INFO DRT-0267] cpu time = 14:04:20, elapsed time = 02:23:54, memory = 43996.61 (MB), peak = 47598.17 (MB)

.. list-table::
   :header-rows: 1

   * - Kind
     - After pass 1 (R17)
     - After pass 2
   * - Short
     - 178,097
     - 162,385
   * - End-of-line keep-out
     - 176,169
     - 164,705
   * - Metal spacing
     - 47,083
     - 42,498
   * - End of line
     - 36,007
     - 33,500
   * - Cut spacing table
     - 26,631
     - 28,109
   * - Recheck, corner spacing and others
     - 11,444
     - 1,017
   * - Total
     - 475,431
     - 432,214

The peak of 47.6 GB passed the machine's 47 GB of memory, and a 16 GB swap file added during the pass kept the
router running. No antenna violation was found (``check_antennas``), but the kit's technology file has no antenna
rule, so that check judged nothing.

3. Flow timing
==============

The final stage's own report, on its extraction of the routed wires, read:

.. code-block:: text

    mode   check       slack (ps)     TNS (ps)  failing
    func   setup SS        -484.6    -204070.8     3344
    func   hold SS         -113.8      -2592.0      879
    func   hold FF         -118.3     -11249.9      879

against -220.6 ps of setup and -94.5 ps of hold at FF on the global-route estimate of the same database (R16).
The clock insertion reached 798.7 ps at a slot-state register, against 582.9 ps on that estimate. The route stage
repairs nothing, so every miss of the placement and tree stages' estimates reaches sign-off as it is.

4. Sign-off
===========

The sign-off command ran on the final database and GDS of this run. Each check's result, as it printed it:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - placement, size, structure, design, grid, bench, crossings, coverage, equiv, macros, gatesim (24 of 24
       items, on the synthesized and the final netlist), mutants, rtl
   * - Failed only on a pending row under which nothing failed any more
     - power, parasitics, corners, sdc, constrained, exceptions
   * - Open (every miss on a pending row)
     - routing, lvs, electrical, slack, clocks, ir, record
   * - Failed
     - drc (no row listed it)
   * - Not applicable
     - frozen, rebuilt, antenna, lock (the clone has no locked copy beside it; CI compares it)

The verdict line:

.. code-block:: text

    SIGNOFF FAIL figbird_rce (not signed off): 14 passed; failed: power, drc, corners, parasitics, sdc,
    constrained, exceptions; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

The six rows under which nothing failed are removed from ``signoff/pending``, and drc has a row of its own.

The figures behind the misses:

.. code-block:: text

    fail setup/func/SS: -0.48463 ns (at least 0), u_gstate.refill_slot[2]$_DFF_P_/QN to
         u_gstate.refill_slot[7]$_DFF_P_/D; 3382 of 37448 endpoints miss
    fail hold/func/FF: -0.11826 ns (at least 0), u_slot_state.g_slot[220].next_q[10]$_DFF_P_/QN to
         u_slot_state.g_slot[66].next_q[1]$_DFF_P_/SI; 490 of 37442 endpoints miss
    fail hold/shift/SS: -0.38981 ns (at least 0), u_apb_regs.drain_written_q$_SDFFE_PP0P_/QN to
         u_apb_regs.u_drain_written_sync.meta_q$_SDFF_PP0_/D; 180 of 37444 endpoints miss
    fail output_hold/shift/SS: -0.30613 ns (at least 0), u_apb_regs.prdata_q[31]$_SDFF_PP0_/QN to apb_prdata[31]
    fail slew/func/TT: 451.23 ps (at most 60), u_slot_state.g_slot[66].next_q[2]$_DFF_P_/CLK; 2210 of 18037 pins over
    fail port_skew/func/SS/clk: 0.071936 ns (at most 0.04715), u_framer2.line[180]$_DFF_P_/CLK at 0.4833, mean 0.5552
    fail slew/func/SS: 2559 pins over; worst u_slot_state.g_slot[41].next_q[0]$_DFF_P_/SI 0.7585 ns (at most 0.32)
    fail shorts: 1167 shorts: pt_in[158] to pt_in[159], VDD to VSS to _000054_ to _000055_, ...
    fail drop/VSS: 4.0576 % (at most 2.4), 28.4 mV at _119683_ (66.366, 162)
    fail rule/M4.S.2: 4067 of 'Min. horizontal spacing between M4 : 40nm' at (137.47, 58.72) ...

The drop analysis read 1.28% (9.0 mV) on VDD and a mean of 2.2 mV on both rails, so the VSS figure is one spot
at the top of the die, not a weak grid. The LVS shorts include one between VDD and VSS. The spot was not traced
further.

Misses in shift mode are new. With one test clock on all three clock ports, the APB registers, whose clock
arrives at 113 ps on average at SS, launch into core registers whose clock arrives at 555 ps, and their outputs
change before the mean arrival (541 ps in shift) that the port budgets count from. The sign-off power is
111.3 mW at the bench's peak workload, 9.1 mW of it in the clock network, with the SRAMs at their estimated
figures.

5. Own checks
=============

The Makefile ran the own checks only after a passing sign-off command, so this run stopped at the command's
verdict (``make: *** [Makefile:193: signoff] Error 1``), after 248 minutes in all. ``make signoff`` now runs them
whatever the verdict. They were run by hand on the same layout (``make own-checks`` in the clone, 11 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - passed, 34 items: each of the 16 chains traced and shifted with 65 bits through 1,127 or 1,128 flops on
       the final netlist
   * - ``check-xprop``
     - passed, 8 items: every control output known in each cycle after reset
   * - ``check-cells``
     - passed: SLVT 17.05% of 109,380 cells
   * - ``check-clocks``
     - failed: clk skew 268.9 ps at SS against 60 ps, insertion 491.8 to 760.7 ps against 350 ps, 10 tree pins
       over the 320 ps slew limit; ``fab_clk`` and ``apb_clk`` met every figure
   * - ``check-routed``
     - passed, 23 items: signal wires on M1 to M7, M8 and M9 power only, macros and pins as planned

6. Repair trial on the routed database
======================================

A scratch script, not part of the flow, tried repair on this run's routed database with its own extraction:
slew and capacitance repair, then setup and hold repair, with every cell that kept its footprint locked while
the new and resized cells were legalized, and the wires removed only from the nets whose pins changed or moved.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew and capacitance repair
     - 838 slew and 10 capacitance misses, 764 buffers, 36 cells resized
   * - Setup repair
     - -484.6 to -279.3 ps, 2,949 to 805 failing endpoints, 2,886 cells resized (2,193 of them by threshold
       flavour alone), 18 cloned
   * - Hold repair
     - 1,387 endpoints, 1,618 buffers, +5.0 ps after
   * - Legalization and wires
     - 2,961 cells placed with the rest locked (max displacement 23.7 um), 3,110 nets without wires
   * - Incremental global route
     - 4,600 nets rerouted, no overflow

The figures after repair are on the extraction of the old wires, and the detailed route of the changed nets was
not run, since a pass takes over an hour at this violation count.

7. Not checked
==============

The run did not record. A second run of the command with ``--record`` on the same layout (38 minutes) gave the
same verdict and figures and wrote ``runs/signoff.csv``, which is committed as the command wrote it, with 18
figures, and the pending row of the record check is removed. The cause of the VSS drop spot, and which clock nets the violations detour, were
not traced.
