=============================================
R15 Placement and Trees on the Cut-Row Floorplan
=============================================

1. Run
======

``make place``, ``make check-floorplan``, ``make early`` and ``make cts`` ran on commit 2a8604f, whose floorplan
cuts the rows at the macros before it places the pass-through stage flops (R14). The RTL is that of 691e72c and
the tree stage that of R11.

.. image:: images/r15_place.png
   :width: 600

2. Figures
==========

The table below compares the two floorplans at each stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 and R11
     - R15
   * - Utilization with taps
     - 52.93%
     - 52.94%
   * - ``ODB-0386`` warnings (rows left uncut)
     - 26
     - 0
   * - Placed setup WNS, func and mbist, SS (ps)
     - -7.4
     - -5.5
   * - Placed setup WNS, shift, SS (ps)
     - +859
     - +867
   * - Placed hold WNS, FF (ps)
     - -8.8
     - -5.9
   * - Placed global route, overflow
     - 0
     - 0
   * - Scan hops between clock leaves, before and after reordering
     - 13,061 to 1,854
     - 13,022 to 1,859
   * - Setup WNS after the trees and repair, func, SS (ps)
     - -113.8 (119 endpoints)
     - -108.3 (209 endpoints)
   * - Setup TNS after the trees, func, SS (ns)
     - -3.63
     - -5.03
   * - Hold WNS after repair, SS / FF (ps)
     - +11.9 / +4.8
     - +18.3 / +6.6
   * - Hold buffers
     - 4,506
     - 4,629
   * - Instances after the trees
     - 109,323
     - 109,364
   * - clk setup skew, SS (ps)
     - 255
     - 257

The floorplan check in CI (32 items) and the early sign-off run on the placed database passed. The floorplan
change moves no figure by more than the run-to-run spread of placement, and the trees keep their shape: the
worst setup path is again a group slice's clock-gate enable.

``make grt`` on this database left 1,351 overflowing edges after five passes (40.2% usage, 1.89 m), against 955 in
R13, with setup at -368.5 ps and hold at -49.9 ps at FF (489 endpoints) on the global-route parasitics. The
sign-off routing check on the tree database no longer finds the 20 rail shorts of R14: only the opens of the
unrouted nets and the missing wires remain.

3. Not checked
===============

The new database has not been routed. ``final.tcl`` was run on this tree database in a scratch folder, and the
sign-off command's placement and grid checks passed on it (``--only placement,grid``), so the taps of R14 are
mended and its pending row is gone.
