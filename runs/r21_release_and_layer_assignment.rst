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

3. Clean-checkout run and the repair stage
==========================================

``make signoff`` was started in a fresh clone of commit 90ab148 with an empty build folder, on the thread counts
of the Makefile (8, and 14 for the detailed router). Placement and the tree stage gave R20 run 5's figures again
(setup -50.4 ps, hold +6.8 ps at FF after the tree stage). The global route took 18 minutes and the twelve
detailed-route passes 1 h 54 min, with a peak of 46.6 GB:

.. code-block:: text

    passes 0 to 11: 104,065  43,730  39,997  9,022  4,054  2,518  1,556  1,035  797  655  404  236
    [INFO DRT-0267] cpu time = 20:05:57, elapsed time = 01:54:33, memory = 35474.52 (MB), peak = 46583.40 (MB)

The second pass left three violations more than in R20 run 5 (43,727), so the router is not exactly repeatable at
14 threads, and from there the counts differ. The 236 left after twelve passes are 69 metal spacing, 77
end-of-line keep-out, 43 shorts, 18 end-of-line spacing, 13 cut spacing, 15 rechecks and one cut short.

The repair stage of that commit repaired the extracted routed database as planned:

.. list-table:: Repair with buffers on the routed wires (repair stage of 90ab148)
   :header-rows: 1

   * - Step
     - Result
   * - Before repair
     - setup -551.3 ps (2,758 endpoints), hold -144.9 ps at FF (281)
   * - Slew and capacitance
     - 569 slew and 7 capacitance misses, 611 buffers, 37 cells resized
   * - Setup
     - 2,703 cells resized (2,144 by threshold flavour alone), 25 cloned, -376.7 ps and 672 endpoints after
   * - Hold
     - 415 endpoints, 451 buffers, -107.3 ps at FF at two endpoints after (RSZ-0064)
   * - Wires
     - 1,511 cells new, resized or moved, 2,968 nets changed, 1,880 of them without wires

Its detailed route of those nets never finished. The first pass, which on the routed design read every net's
wires as they stood, counted 2,778,945 violations at 30% of the die and printed 8,871 marker warnings, and the
kernel stopped the router 25 minutes in, with 41.5 GB in memory and 16 GB in swap:

.. code-block:: text

        Completing 30% with 2778945 violations.
    Out of memory: Killed process 30833 (openroad.bin) total-vm:59500100kB, anon-rss:41529236kB
    make: *** [Makefile:181: build/pnr/5_2_eco.odb] Error 137

A scratch global route of 4.4 GB ran beside it at the time. The route stage's router on the same design peaked at
46.6 GB, so the repair stage's route of a routed design needed at least 11 GB more than a route from the guides,
and the count of the first pass shows that the router did not take the existing wires as they were meant.

The repair stage now swaps threshold flavours alone (``repair_timing -sequence vt_swap``), which keeps every cell's
layout and so every wire, and hold is not repaired after routing. Four faults came up on the way, each in a run
of the stage from the same routed database:

.. list-table:: Faults of the threshold-swap repair
   :header-rows: 1

   * - Run of the stage
     - What stopped it
     - Mend
   * - swaps, no incremental global route
     - signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``
     - incremental global route opened around the repair
   * - with the incremental global route
     - the layout check (FLW-0080): the swap gave the hold buffer ``hold6364`` a cell of another layout, since
       its own faster flavours are barred
     - such swaps are dropped (four)
   * - same, closed with ``-end_incremental``
     - the stage passed, but sign-off read 7,660 of 109,833 nets open (``input1/A on M1 ... does not reach port
       ack_grp[0]``): each was a net at one of the 2,572 swapped cells, and none had a wire left in the database
     - the wire check (FLW-0082) added
   * - same, left open
     - FLW-0082: the same 7,660 nets without wires
     - the swaps are chosen in one session and applied in another
   * - two sessions
     - passed: 2,572 swaps applied to the routed database as read, every wire kept
     - \-

A session that only reads the routed database and swaps a cell's master kept the wires of its nets, so the swaps
are chosen by the repair in a session whose database is dropped, written to a list, and applied in a second
session that loads no router. The repair took setup from -551.3 to -522.1 ps and the failing endpoints from
2,758 to 889 (TNS -191.4 to -82.2 ns), on the extraction of the unchanged wires. The clone was moved to each
mended commit in turn, and ``make signoff`` went on from the repair stage, its stamps keeping every earlier stage
as built.

The first sign-off run on the final stage's outputs stopped in every check that reads the final netlist:

.. code-block:: text

    ERROR rtl  ... final.v:393248: ERROR: Cannot add cell `\balance_apb_clk_0' because a signal with the same
    name was already created

The clock balance of the tree stage names each of its buffers' output nets after the buffer, which the database
allows and Verilog does not. The final stage of the sign-off run renamed such a net with a suffix (``_net``).
After the run, the clock balance names its stages' input nets apart (``_in``), and the final stage instead stops
on a net named like an instance (FLW-0090), which it did on the 21 nets of this run's repaired database. The
tree stage rerun with the new names on this run's placement gave the same report (setup -50.4 ps, hold +6.8 ps
at FF, 4,657 hold buffers) and no net named like an instance.

4. Wire estimate of the tree stage
==================================

The routed wire runs 1.2 times the half-perimeter on average (section 1), and the tree stage repairs on a
placement estimate. Three scratch runs of the tree stage on the placement of the clean-checkout run scaled the
signal wire's resistance and capacitance per micron by 1.2 for some of its steps, and each was routed globally
with the layer assignment of section 2.

.. list-table:: Tree stage with the signal wire estimate scaled by 1.2, then the global route (estimate)
   :header-rows: 1

   * - Scaled for
     - Tree stage setup (ps)
     - Setup SS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - Overflow
   * - nothing (R21 run 2)
     - -50.4
     - -365.0
     - -77.8
     - -34.3 / -66.6
     - 1,697
   * - the whole stage
     - -131.1 (scaled)
     - -262.3
     - -44.3
     - -84.6 / -74.4
     - 1,573
   * - setup repair
     - -53.0
     - -317.5
     - -57.5
     - -45.3 / -63.6
     - 1,413
   * - net repair after the scan order, and setup repair
     - -49.0
     - -381.6
     - -69.2
     - -74.8 / -97.8
     - 1,540

Scaled for the whole stage, the net repair buffered 515 nets with 1,063 buffers (24 with 82 unscaled), and the
clock-gate sizing split 14 gates, six of which stayed over the clock slew limit (FLW-0048). Scaled for the net
repair and the setup repair alone, the same 1,062 buffers went in, but setup on the global route came out 16.6 ps
worse than with no scaling. The gain of the first run therefore does not come from the buffers, and these
figures move by 50 ps or more with details of the trees that the scaling changes. None of the three is taken into
the flow.

5. Sign-off verdict
===================

With the repair and final stages mended, ``make signoff`` (commit d62170a in the clone) ran the repair stage,
the final stage and the stream-out in 19 minutes, the sign-off command in 60 and the own checks in 12, and ended
at 05:17 after starting at 23:04 the day before. The command's verdict:

.. code-block:: text

    SIGNOFF OPEN figbird_rce (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read no lock beside the clone's folder and was not applicable there. The following table gives
the failed checks against R18's run after two detailed-route passes.

.. list-table:: Failed sign-off checks, R18 and R21
   :header-rows: 1

   * - Check
     - R18 (two passes)
     - R21 (twelve passes, threshold swaps)
   * - routing
     - 137,949 shorts and markers under 37 rules and layers
     - 221 markers under 19 rules and layers, 41 shorts, no open
   * - lvs
     - 1,167 shorts
     - 24 shorts
   * - drc
     - 18 rules in the deck's 87 windows
     - M4.S.2 alone, 4 markers
   * - slack
     - setup -484.6 ps (3,382 endpoints), hold -118.3 ps at FF (490), shift hold -389.8 ps
     - setup -522.1 ps (899), hold -137.9 ps at FF (277), shift hold -139.8 ps at FF, pulse width -4.0 ps
   * - clocks
     - port skew 71.9 ps at SS, clock-pin slew 451.2 ps at TT at 2,210 pins
     - port skew 262.4 ps at SS, clock-pin slew 464.3 ps at TT at 605 pins
   * - electrical
     - 2,559 pins over the slew limit at SS, 6 over capacitance
     - 1,719 over the slew limit (worst 931.4 ps), 6 over capacitance
   * - ir
     - VSS 4.06%
     - VSS 3.48% at the same spot (66.4, 162.0 um)

The own checks passed scan (16 chains shifted on the final netlist, 34 items), the four-state outputs (8),
the SLVT share (18.91% of 108,725 cells) and the routed layers (23), and failed the clock check: clk skew
347.4 ps at SS and 263.4 ps at FF against 60 ps, insertion 325.0 to 672.4 ps at SS against 350 ps, 68 tree pins
over the 320 ps slew limit (worst 517.5 ps at ``clkbuf_leaf_18_u_intake.s3_gated_clk``, the leaf of the net of
section 1), and ``fab_clk`` and ``apb_clk`` insertion at 369.8 and 367.9 ps on average. ``runs/signoff.csv``
holds the command's figures of this run.

6. Not checked
==============

The layer-assigned global route of section 2 has no detailed route yet, so its effect on the router's
convergence and on the routed timing is not known. The buffered repair's route was not tried with more swap
space or fewer threads, and why its first pass counted 2.8 million violations on a routed design was not traced.
The routed skew of the gated trees and the electrical misses were not repaired. The check that the repair stage
stops on lost wires (FLW-0082) was seen to fail on the 7,660 unwired nets of the third repair run. In the apply
session, FLW-0080 now checks each line of the swap list, and was seen to fail on a list with one line that swaps
``input1`` from ``BUFx2`` to ``BUFx4`` (``swap line 'input1 BUFx4_ASAP7_75t_SL' names no instance and cell of one
layout``), while the list of the sign-off run applied again gave its 2,572 swaps and -522.1 ps. The checks of
the apply session on net pins and of the repair session on added cells could not be reached through the list or
the repair's flags, and were removed after the sign-off run.
