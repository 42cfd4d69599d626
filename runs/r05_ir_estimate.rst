===================================
R05 First Static IR Estimate
===================================

1. Run
======

``make ir`` ran ``flow/scripts/ir_estimate.tcl`` on the placed database of R04 (commit 4589cfb, grid of
``flow/scripts/pdn.tcl`` at that commit: M1 and M2 rails, M5 and M6 straps every 2.7 um, M7 every 5.4 um, M8
and M9 straps 1.6 um wide every 5.2 um). The feed points are the 20 bumps of ``build/pnr/bumps.txt``, a 50 um
checkerboard of 10 VDD and 10 VSS pads with rows at 12.5, 62.5, 112.5 and 162.5 um, each given as points on
the M9 straps under its 16 um pad. Power is the flow's estimate at the typical corner (TT, 0.70 V, 25 C) with
the default switching activity, plus the macros at one access a cycle (3.0, 1.8 and 0.8 mW, estimates).

2. Figures
==========

The tool's summary is copied below.

.. code-block:: text

   cell power, default activity    158.00 mW
   macro power, estimate            28.40 mW
   total                           186.40 mW
   worst drop VDD                   11.90 mV   1.70% of 0.70 V
   worst drop VSS                   11.90 mV   1.70% of 0.70 V
   limit                                      2.40% (3% at 1.25 times peak power)

3. Diagnosis
============

At the first grid, with M5 and M6 straps every 5.4 um, the same kind of estimate read 4.5%, most of it in the
rails between straps. Halving the M5 and M6 pitch brought it near 2.4%, and this run on the R04 placement reads
1.70% on both rails, within the 2.4% limit (DR-8). The same estimate on the earlier placement of commit 90fc9df, with M7 straps
every 2.7 um as well, read 2.41% on VDD and 1.74% on VSS at 198 mW, the worst spot in the central band about
41 um from the nearest VDD bump. The figure therefore moves by more than half a point with the placement, and
the margin is not yet established. The default activity gives about three times the plan's 45 mW, so the drop
at the real peak workload should be lower.

4. Not checked
==============

This is the flow's estimate, not the sign-off ``ir`` check: the power is not from the bench's peak workload and
the parasitics are not extracted. The ``power.sources`` list in ``signoff/figbird_rce.toml`` was generated
from an earlier floorplan and must be generated again from this die before the sign-off run. The denser M5
and M6 straps take signal tracks, and routing has not been tried yet.
