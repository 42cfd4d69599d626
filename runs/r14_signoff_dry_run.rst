===========================================
R14 Sign-Off Run on the Global-Route Layout
===========================================

1. Run
======

No database was routed (R13), so the whole sign-off command was run once on what the later stages make of the
global-route database, to find what it refuses before a routed one exists. ``final.tcl`` ran on
``5_1_grt.odb`` of R13 in a scratch folder (fill, database, DEF, netlist, picture, then a stop at the SPEF,
since no net has wires), the GDS was streamed from its DEF by the Makefile's rule, and the command ran with
``signoff run signoff/figbird_rce.toml -D pnr=build/dry``. It took 12 minutes.

2. Verdict
==========

.. code-block:: text

    SIGNOFF FAIL figbird_rce (not signed off): 15 passed; failed: placement, routing, power, lvs, corners,
    parasitics, clocks, electrical, sdc, constrained, exceptions, record; open: ir, slack; not applicable:
    frozen, antenna, rebuilt, levels, faults

The checks that read only the sources or the netlists passed: lock, design, bench, coverage, mutants, size,
structure, crossings, equiv, rtl and gatesim, the last with every bench run on the synthesized netlist and on the
netlist of this database (24 of 24 items). grid, macros and drc passed on this layout (drc ran its deck on 87 of
the die's 432 windows and judged no marker). Every check that times the design stopped at the extraction, which
found no routed net, and so did power and ir. routing and lvs found every signal net open, as expected. record
has no row yet in ``runs/signoff.csv``.

3. Findings
===========

Two failures are faults of the floorplan, not of the missing wires:

.. code-block:: text

    fail taps: 49.626 um (at most 30), from clkbuf_ram_u_journal_u_bank0_m2 at (126.198, 174.69) to a tap;
    35 cells are too far
    fail shorts: 20 shorts: VDD to the obstruction of u_deptab.u_table0 on M2 at 173.593 162.810 um, ...

Both are in the rows of the two pass-through stages. The stage flops were placed before ``tapcell``, which leaves
a row that holds a placed instance uncut (``ODB-0386 ROW_0 contains 13 placed instances and will not be cut``).
Those rows therefore ran across the macros, their rails short the macros' M2 obstructions, and the journal pin
channels in them had no tap nearer than 40 um. The floorplan now cuts the rows at the macros before it places the
stage flops: the warnings are gone, every channel row has a tap at each end, utilization with taps reads 52.94%,
and the placement of the new floorplan (commit of this record) reads -5.5 ps of setup in ``func``, against -7.4 ps
in R10.

4. Not checked
==============

Timing, power, IR drop, the electrical limits and the clock checks have no figure from this run. The layout was
not detail-routed, so the routing, lvs and drc results say nothing of the wires.
