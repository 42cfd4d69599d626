=======================================
R10 Placement on the Strapped Grid
=======================================

1. Run
======

``make place`` and ``make ir`` ran on commit 36c4a01: the RTL of R07 and the grid of R08, whose M5 and M7
straps now cover the two pass-through stages. It confirms on a real placement what R08 measured on a rebuilt
grid.

.. image:: images/r10_place.png
   :width: 600

2. Figures
==========

The table below compares R07 with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R10
   * - Setup WNS, func and mbist, SS (ps)
     - -33.3
     - -7.4
   * - Setup TNS, func, SS (ps)
     - -57
     - -8.3
   * - Failing endpoints after repair
     - 4
     - 1
   * - Setup WNS, shift, SS (ps)
     - +859.3
     - +859.3
   * - Hold WNS at SS / FF, ideal clocks (ps)
     - -8.2 / -8.8
     - -8.0 / -8.8
   * - Instances after repair
     - 100,950
     - 100,900
   * - Placed global route, overflow and usage
     - 0, 31.0%
     - 0, 30.8%
   * - Static IR estimate, VDD / VSS
     - 2.76% / 2.44% at 172.4 mW
     - 1.66% / 1.63% at 177.4 mW

The one failing endpoint is the successor link read (``u_gstate.refill_slot[6]``, -7.4 ps). The scan chains
are unchanged, 16 of 1,127 to 1,128 flops with 2 lockup latches. The slack moved by 26 ps with no change to the
RTL or the placement settings, within the spread of earlier placements.

3. Not checked
==============

No clock tree was built on this placement, and the bus has not been routed through the strapped stages. The IR
figure is the flow's estimate with the default activity.
