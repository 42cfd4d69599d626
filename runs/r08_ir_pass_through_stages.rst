=============================================
R08 IR Estimate of R07 and the Stage Straps
=============================================

1. Run
======

``make ir`` ran on the placed database of R07 (commit 691e72c, die 236.25 x 177.12 um), with the 20 bumps of
the new floorplan as the only sources and the flow's power at TT with the default activity. It read over the
limit:

.. code-block:: text

   cell power, default activity    144.00 mW
   macro power, estimate            28.40 mW
   total                           172.40 mW
   worst drop VDD                   19.30 mV   2.76% of 0.70 V
   worst drop VSS                   17.10 mV   2.44% of 0.70 V

2. Diagnosis
============

The worst VDD node lay at (66.2, 162.3) um, inside the north stage of the pass-through bus (58.3 to 76.3 um
by 162.0 to 175.0 um) and 2 um from the VDD bump at (68.1, 163.6). The grid step kept M5 and M7 straps out of
the whole corridor column, stages included, to leave those tracks to the bus. The 288 stage flops and their
buffers therefore hung on M1 and M2 rails fed only from the straps beside the column.

3. Fix
======

The keep-out of ``flow/scripts/pdn.tcl`` now spans only the channel between the two stages, so the stages get
the same straps as the rest of the core. To measure the fix without a new placement, the grid of the R07
placement was torn up and built again with the changed script, and the same estimate was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 grid
     - Stages strapped
   * - Worst drop VDD
     - 2.76%
     - 1.57%
   * - Worst drop VSS
     - 2.44%
     - 1.47%
   * - Limit
     - 2.40%
     - 2.40%

4. Not checked
==============

No floorplan or placement has yet been run with the changed grid, so the figure comes from a grid rebuilt on
an existing placement. The straps take about a tenth of the M5 and M7 tracks over the stages, and routing of
the bus through them is untried. Power is still the flow's estimate with the default activity, not the sign-off
``ir`` check at the peak workload.
