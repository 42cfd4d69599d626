=====================================================
R21 Release Run and Resistance-Aware Global Route
=====================================================

1. Where the routed wire goes
=============================

The routed database of R20 run 5 (sixteen detailed-route passes, 149 violations) was read in a scratch session,
and each net's routed length was summed from its wire segments and set against the half-perimeter of its pins.
The sum of the segments, 1,510,531 um, equals the router's own figure. Over the whole block the wire is 1.20
times the half-perimeter (1,255,686 um), but in the central band between the two rows of SRAMs it is 1.3 to 1.5
times, against about 1.1 elsewhere. The following table gives the ratio for nets of 5 um or more, by the 20 um
square that holds the middle of each net's pins (x to the right, y upward, in um).

.. code-block:: text

           0    20    40    60    80   100   120   140   160   180   200   220
     160 1.18  1.14  1.10  1.03  1.09  1.17  1.12  1.22  1.19  1.18  1.16  1.10
     140 1.16  1.17  1.13  1.03  1.24  0.96  1.17  1.12  1.10  1.13  1.23  1.10
     120 1.13  1.22  1.21  1.07  1.37  1.17  1.41  1.14  1.37  1.14  1.15  1.08
     100 1.12  1.16  1.23  1.12  1.17  1.27  1.38  1.41  1.19  1.16  1.16  1.08
      80 1.09  1.10  1.07  1.02  1.22  1.36  1.38  1.39  1.33  1.24  1.19  1.09
      60 1.11  1.19  1.24  1.09  1.09  1.42  1.38  1.30  1.43  1.44  1.19  1.18
      40 1.12  1.30  1.27  1.15  1.12  1.19  1.52  1.41  1.34  1.26  1.19  1.11
      20 1.09  1.36  1.46  1.06  0.94  0.56  0.85  0.82  0.70  1.27  1.25  1.14
       0 1.31  1.16  1.16  1.07  1.20  1.23  1.16  1.28  0.93  1.23  1.21  1.21

Single nets on the worst paths went much further round. The worst setup path (-552.7 ps, from
``u_gstate.refill_slot[3]`` to ``u_gstate.refill_after_q[3]``) lost 328 ps in one stage, an ``OR4x2`` behind a
``BUFx16f`` whose net of seven pins spans 62 um and was routed in 246 um over M2 to M6 (51 fF). The worst hold
path (-145.7 ps at FF, ``u_intake.s2_slot[6]`` to ``u_intake.s3_slot[6]``) is clock skew: the second level of the
intake's third-stage gated tree drives nine leaf buffers over 164 um, was routed in 363 um (81 fF), and its leaf
stage took 204 ps against 45 ps on the tree stage's placement estimate. The same path had +29.9 ps of hold on
that estimate.

.. list-table:: Nets on the worst paths, routed database of R20 run 5
   :header-rows: 1

   * - Net driven by
     - Pins
     - Half-perimeter (um)
     - Routed (um)
     - Layers
   * - ``_101637_`` (setup path)
     - 7
     - 62.0
     - 246.1
     - M2 31, M3 83, M4 69, M5 61, M6 2
   * - ``_102245_`` (setup path)
     - 11
     - 77.7
     - 227.6
     - M2 18, M3 55, M4 89, M5 29, M6 14, M7 23
   * - ``clkbuf_1_0__f_u_intake.s3_gated_clk``
     - 10
     - 164.3
     - 362.7
     - M4 39, M5 114, M6 102, M7 97, M2 and M3 10
   * - ``clkbuf_1_0__f_u_intake.s2_gated_clk``
     - 5
     - 71.9
     - 134.5
     - M4 6, M5 93, M6 34, M2 and M3 2

The 2,757 setup endpoints that failed on that database lie mostly in the group state (1,244 in ``u_gstate.g_group``),
the retransmit pending list (485), the slot state's acknowledged bits (175), the free map (145), and the
acknowledge unit's hot-group register (128). The 280 hold endpoints are the intake's stage registers and the
slot state's slot registers, all behind gated trees.

2. Layer assignment in the global route
=======================================

The global router has a resistance-aware layer assignment (``-resistance_aware``) that moves long nets to the
upper, less resistive layers, and can give the nets of worst slack priority (``-critical_nets_percentage``). Both
were tried on the tree database of R20 run 5 in scratch sessions. These runs read the global-route database of the
first one, with the same cells, and skipped the pin-access step. The run with neither option read that way gave
R20 run 5's figures exactly, so the skip changes nothing.

.. list-table:: Global route of the R20 run 5 trees, on the global route's parasitic estimate
   :header-rows: 1

   * - Options
     - Setup SS (ps)
     - TNS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - Wire (um)
   * - none (R20 run 5)
     - -391.0
     - -88.6
     - -103.6
     - -121.3
     - 3,124
     - 1,742,933
   * - ``-critical_nets_percentage 10``
     - -391.0
     - -88.6
     - -103.6
     - -121.3
     - 3,124
     - 1,742,933
   * - ``-resistance_aware``
     - -365.0
     - -77.8
     - -34.3
     - -66.6
     - 1,697
     - 1,746,892
   * - both, 10%
     - -365.0
     - -77.8
     - -34.3
     - -66.6
     - 1,697
     - 1,746,892
   * - both, 30%
     - -371.7
     - -69.6
     - -80.5
     - -69.4
     - 1,378
     - 1,746,760

The critical-net share of 10% changed nothing, with or without the layer assignment, and 30% traded hold at SS for
less overflow. The layer assignment alone halved the overflow, mostly on M4 (2,031 to 963 edges) and M6 (667 to
91), put 33% more wire on M7, and took 69 ps off the hold miss at SS. The route stage now uses it. No detailed
route has been run on such a global route yet.

A repair on the global route's parasitics, with the incremental global route that keeps them current, was tried
as well (``repair_design`` then ``repair_timing``). It was stopped after 30 minutes still in the first iteration of
``repair_design``, which reroutes each changed net globally before timing it
(``grt::GlobalRouter::updateDirtyRoutes`` under ``rsz::Resizer::resizeToTargetSlew``).
