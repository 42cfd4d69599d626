====================================
R03 Placement by the Committed Flow
====================================

1. Run
======

``make place`` at commit 90fc9df ran the committed stages on the ORFS netlist of that commit: floorplan with
the scan swap, global placement driven by routability only, the scan stitch, detailed placement, then
``repair_design``, ``repair_timing -setup -repair_tns 50`` and detailed placement again. Each mode was then timed
from ``3_place.odb`` with placement parasitics and ideal clocks. Global placement took about 3 minutes and the
detail stage about 12, on 8 threads.

.. image:: images/r03_place.png
   :width: 600

2. Figures
==========

The table below copies the head of ``build/pnr/reports/3_place_MODE.rpt``.

.. code-block:: text

   mode   check       slack (ps)     TNS (ps)
   func   setup SS        -374.9   -1573588.6
   func   hold SS           -5.7         -5.7
   func   hold FF           -8.1        -23.2
   mbist  setup SS        -374.9   -1573588.6
   shift  setup SS         851.7          0.0
   shift  hold FF           -8.1        -23.2

``repair_timing`` took the worst slack from -972 ps to -374 ps and left 9,616 failing endpoints, with 4,443
cells resized and 202 buffers inserted. The design holds 86,592 instances after repair. The scan stitch made
16 chains of 1,058 to 1,059 flops with 2 lockup latches.

3. Diagnosis
============

The worst endpoints are the same families as in R02 (``u_gstate`` head and successor flags, the retire round
robin, the bank arbitration and the slot lookups), so the figure is set by the RTL and not by the placement.
The ``mbist`` mode times the same paths as ``func``, because the BIST muxes are switched by a register. The
small hold misses are paths between registers with ideal clocks, which the clock tree and hold repair of the
next stage will change.

4. Not checked
==============

The global-route congestion report of this stage came out empty, so no overflow figure is given. Clock skew,
insertion delay and the IR drop were not measured in this run.
