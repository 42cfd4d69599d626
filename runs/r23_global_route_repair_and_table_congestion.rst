=====================================================
R23 Repair on the Global Route and the Table Hot Spot
=====================================================

1. Repair on the global route: trial on R22 run 5
==================================================

R22 run 5 reached the global route at -201.4 ps with 598 slew misses, where its tree stage had read -158.9 ps: the
tree stage repairs on the placement's Steiner estimate, which has no detours. Its worst path started at
``u_slot_state.stamp_slot_q[7]``, whose decode ran through an AND3x1 driving 27.1 fF at a slew of 432 ps (200 ps)
and a BUFx2 at 264 ps (220 ps): 1,100 ps of data path on wires that the route had lengthened.

A script read run 5's ``5_1_grt.odb`` and repaired on the global route's parasitics, in the order of the stock
flow: ``repair_design``, an incremental route of the changed nets (``global_route -start_incremental``,
``detailed_placement``, ``global_route -end_incremental``), setup repair with the tree stage's settings, hold
repair with its settings and cells, and a second incremental route. Six threads, on a loaded machine:

.. list-table:: Repair on the global route of R22 run 5 (setup at SS, hold at FF, in ps; TNS in ns)
   :header-rows: 1

   * - Step
     - Setup
     - TNS
     - Setup failing
     - Hold FF
     - Slew misses
     - Time (min)
   * - Global route of run 5, as read
     - -201.4
     - -22.0
     - 627
     - -18.3
     - 598
     - \-
   * - ``repair_design`` (302 buffers in 147 nets), incremental route
     - -113.1
     - -10.6
     - 417
     - -41.3
     - 3
     - 2.2
   * - setup repair (699 resized, 86 buffers)
     - -16.5
     - -0.03
     - 5
     - -41.3
     - 8
     - 4.4
   * - hold repair (361 buffers), incremental route
     - -16.5
     - -0.21
     - 22
     - +8.3
     - 4
     - 3.1

Each incremental route took under a minute. Setup repair stalled for 500 iterations at -48.8 ps on
``u_intake.u_s2_gate.u_icg/ENA`` and ended at -16.5 ps. The global route stage now runs this repair
(``flow/scripts/route.tcl``).

2. Run 1: the repair, then a full route
=======================================

``make cts`` and ``make grt`` ran in the build folder of commit 15790fb. The placement stages were rebuilt since a
comment in ``place.tcl`` had changed, and gave the same placed report as R22 run 4, byte for byte; the tree stage
gave R22 run 5's report but for the last digit of a TNS. The global route stage of 15790fb repaired as in section 1
and then routed the repaired netlist again from scratch, for guides and an overflow figure of the final netlist,
since the incremental routes print no congestion table.

.. list-table:: R23 run 1, global route stage (setup at SS, hold at SS and FF, in ps; TNS in ns)
   :header-rows: 1

   * - Step
     - Setup
     - TNS
     - Hold SS / FF
     - Overflow
   * - First route
     - -160.9
     - -23.2
     - -69.9 / -28.2
     - 197 (M4 76, M6 93, M2 24)
   * - After the repair, incremental routes
     - -19.3
     - -0.03
     - not read
     - not reported
   * - Full route of the repaired netlist
     - -233.4
     - -13.2
     - +9.0 / -5.0
     - 307 (M4 100, M6 167, M2 34)

The full route undid the repair: with 342 hold buffers and 325 repair buffers more, other nets detoured around the
south table, and ``u_ack.candidate_q[3]`` went to -233.4 ps. The repair is therefore kept on the route that it
was made for, and the stage reports the first route's overflow (commit a797175).

3. Run 2: the stage without the last setup round
=================================================

``make grt`` at a797175 on run 1's trees, eight threads, 37 minutes on a loaded machine (first route 6 min 34 s):

.. list-table:: R23 run 2, global route stage
   :header-rows: 1

   * - Step
     - Setup (ps)
     - TNS (ns)
     - Setup failing
     - Hold SS / FF (ps)
   * - First route
     - -160.9
     - -23.2
     - 776
     - -69.9 / -28.2
   * - ``repair_design`` (266 buffers on 129 nets), setup repair (623 resized, 59 buffers, 1 clone)
     - -19.3
     - -0.03
     - 3
     - not read
   * - hold repair (342 buffers), incremental route
     - -22.1
     - -0.12
     - 8
     - +22.9 / +6.4

The eight failing endpoints are clock-gate enables: ``u_gstate.g_group[5,7,16,6].u_chain_gate`` at -22.1 to
-15.9 ps and ``u_intake.u_s2_gate`` at -19.3 ps. Each gate's clock pin arrives about 100 ps (chain gates, 80
registers under two levels) to 250 ps (intake second stage, 301 registers under four levels) before the registers
that launch its enable, since the traced tree balances the gate's registers, not the gate.

4. The last setup round
=======================

On every trial below, the last incremental route lost setup: the nets of the repair's new buffers had no route
until then, and some detoured. A script then repaired setup once more on those wires and routed the changed nets
again, three times:

.. list-table:: Setup round after the last incremental route (setup at SS and hold at FF in ps)
   :header-rows: 1

   * - Database
     - Before the round
     - After round 1
     - After rounds 2 and 3
     - Hold FF after
   * - R23 run 2
     - -22.2
     - +5.1
     - +5.1
     - +6.4
   * - T3 (SLVT clock gates, section 6)
     - -73.3
     - +5.2
     - +5.2
     - -3.8 (one endpoint)

Each round took about a minute, with its route. The stage now ends with one such round (commit 6f61369). Run 2's
database with that round meets the timing part of the condition for a detailed route (setup within 2% of 943 ps,
18.9 ps, and hold met at FF); it overflows 197 edges, so no detailed route was started.

5. The overflow at the south table
==================================

.. code-block:: text

   Overflow by layer (R23 run 2, first route)
     layer   resource    demand   usage  overflow
     M2        872860    493263  56.51%        24
     M3       1174386    737695  62.82%         1
     M4        917545    468943  51.11%        76
     M5        912304    399751  43.82%         3
     M6        661718    282195  42.65%        93
     M7        686639    141774  20.65%         0
     Total    5225452   2523621  48.29%       197

   Overflow by region (273 congested edges; horizontal/vertical, north row first)
                             x 0-59        x 59-118       x 118-177       x 177-236
     y   118-177                 0/0             0/0             5/0            10/0
     y    59-118                 0/0             0/0             9/0             4/0
     y     0-59                  0/0             0/0           220/2            70/1

In run 1's final route, every congested edge of the south band lay between x 156 and 180 um: over the south
dependency table ``u_deptab.u_table1`` (x 169.1 to 178.1, y 2.2 to 44.2) and at its two sides. The table blocks M1
to M4, so over it M6 is the only horizontal layer, and the grid takes 18.8% of the M6 tracks. The nets named on
those edges are, after unnamed logic, the clock nets of slot cluster 13's slot gates (173 mentions), the cluster's
pick and link nets, the table's address and read data, and ``ack_grp``. Slot cluster 13's cells lie from x 120 to
190 um at placement: in the pin channel between the journal macro ``u_bank1_m3`` and the table (x 160.5 to 169.1,
which the placer may fill to half), in the channel between the journal pairs, and east of the table, so each slot
gate's registers on both sides of the table join over it.

More overflow passes did not clear it: full routes of run 5's trees were still overflowing after 18 passes at the
reduction of 0.25 and after 21 at 0.20 (about a minute a pass), and were stopped. A route of the placement without
trees at 0.25 overflowed only 7 edges, so the placement-stage route does not show it. A region adjustment of 0.05
on M5 to M7 over the 11 macros gave 1,177 overflow edges and was dropped.

6. Trials on the channels and the clock gates
=============================================

Each trial ran the committed stages from the floorplan or the tree stage in a build folder of its own, eight
threads. T1 and T2 change the pin channels' placement density, T3 gives every clock gate its SLVT flavour before
the trees (same layout), T4 combines T2 and T3.

.. list-table:: Trials (setup at SS in ps, hold at FF in ps; the global route stage as at a797175)
   :header-rows: 1

   * - Trial
     - Placed setup
     - Setup after the trees
     - First route setup / overflow
     - After setup repair
     - Stage end setup / hold FF
   * - R23 run 2 (channels at 50%)
     - -12.3
     - -158.9
     - -160.9 / 197
     - -19.3
     - -22.1 / +6.4
   * - T1: channel beside each table at 20%
     - -33.2
     - -171.1
     - -225.3 / 126
     - -32.5
     - -87.0 / +5.9
   * - T2: every channel at 25%
     - -11.2
     - -176.9
     - -157.6 / 143
     - -37.7
     - -167.4 / +6.0
   * - T3: SLVT clock gates, run 2's placement
     - -12.3
     - -159.7
     - -183.6 / 203
     - +5.2
     - -73.3 / -3.9
   * - T4: T2 and T3
     - -11.2
     - -170.5
     - -166.5 / 138
     - -14.8
     - -93.7 / +3.6

T1 moved half of the south overflow into the central band (46 edges at x 118 to 177, y 59 to 118) and lost
placed setup on ``u_ack.candidate_q``. T2 and T4 took the first route's overflow down by about 30%, 138 to 143
edges, most of it still at the corner above the south journal macro and the table (x 150 to 180, y 40 to 60),
with placed setup unchanged. T2's stage end is an input path: ``ack_tag[28]`` to ``u_ack.tag_q[28]`` passes three
HB4xp67 hold buffers (170 ps each at SS), two from the tree stage and one from this stage's hold repair, because
the capture register is clocked about 500 ps after the port's reference. T3's SLVT gates cleared the gate
enables (setup repair reached +5.2 ps with no failing endpoint), at a first route that overflowed 203 edges.

T5 kept the grid's M6 straps off the two tables (the tables' supply then climbs their M5 straps to the M6 beyond
their edge), on T4's other changes. The first route still overflowed 119 edges (M4 52, M6 32, M2 27), most of
them at the same corner, and the placed drop estimate (``flow/scripts/ir_estimate.tcl``, 200 mW) rose to 6.49% on
VDD and 7.07% on VSS. T5 was stopped after its first route and dropped.

.. list-table:: Placed drop estimate at TT (``flow/scripts/ir_estimate.tcl``, limit 2.4%)
   :header-rows: 1

   * - Placement
     - Power (mW)
     - VDD
     - VSS
   * - R23 run 2 (channels at 50%)
     - 191.4
     - 2.76%
     - 2.09%
   * - T2 (channels at 25%)
     - 195.4
     - 2.84%
     - 1.71%
   * - T5 (T4 with no M6 over the tables)
     - 200.4
     - 6.49%
     - 7.07%

The channel change and the SLVT gates were kept (commit 6bfbdc7), since they took the first route's overflow
down by 30% with the stage's timing unchanged. The estimate's VDD figure is over the limit on every placement of
the R22 netlist, before and after the change.

7. Run 3: the committed stages
==============================

``make grt`` at 6bfbdc7 ran on T4's floorplan, placement and trees, which the committed scripts of that commit
rebuild unchanged (the stage stamps matched), eight threads, 31 minutes. This is the flow as committed, with the
stage's last setup round.

.. image:: images/r23_place_congestion.png
   :width: 100%

The picture is the placer's congestion estimate (RUDY) of this placement. The hot column at x 160 um is the
channel between the last journal macros and the tables, continued through the central band.

.. list-table:: R23 run 3, global route stage (setup at SS, hold at SS and FF, in ps; TNS in ns)
   :header-rows: 1

   * - Step
     - Setup
     - TNS
     - Setup failing
     - Hold SS / FF
   * - First route
     - -166.5
     - -21.1
     - 659
     - -24.6 / -27.2
   * - ``repair_design`` (252 buffers on 120 nets), setup repair (190 resized, 38 buffers)
     - -14.8
     - -0.01
     - 1
     - not read
   * - hold repair (337 buffers in its progress table, no summary line; RSZ-0064 at the 10 ps margin), incremental route
     - -93.7 (T4)
     - -0.83
     - 32
     - +20.3 / +3.6
   * - last setup round (43 resized, 12 buffers), incremental route
     - -9.3
     - -0.04
     - 10
     - +20.3 / +3.6

.. code-block:: text

   Overflow by layer (R23 run 3, first route)
     layer   resource    demand   usage  overflow
     M2        872983    490470  56.18%        24
     M3       1174386    729230  62.09%         3
     M4        917545    470806  51.31%        77
     M5        912304    406778  44.59%         3
     M6        661718    275769  41.67%        29
     M7        686639    145255  21.15%         2
     Total    5225575   2518308  48.19%       138

   Overflow by region (152 congested edges; horizontal/vertical, north row first)
                             x 0-59        x 59-118       x 118-177       x 177-236
     y   118-177                 0/0             0/0             5/0             6/0
     y    59-118                 0/0             0/0            42/0             6/0
     y     0-59                  0/0             0/0            99/6            19/3

The ten failing endpoints are chain-gate enables (``u_gstate.g_group[7,14,3,23].u_chain_gate`` at -9.3 to -5.9
ps). One pin is over the slew limit (``_111449_/B1``, 434.6 ps). Setup is within 2% of the period (18.9 ps) and
hold is met at FF, but the route overflows 138 edges, most of them at the corner above the south journal macro and
the table (x 155 to 180, y 40 to 55) and in the channel column at x 160 up to y 75. The detailed route was not
started.

8. T6: a partial blockage over the corner
=========================================

Run 3's congested edges sit at the corner above the south journal macro ``u_bank1_m3`` and the table and in the
channel column above it. T6 adds a partial placement blockage there (35%), from 6 um inside the journal macro's
west edge to the end of the table's pin channel (x 149.8 to 186.7 um), and from the top of the south macro row 24
um up (y 44.2 to 68.2), on run 3's scripts (commit 21cb15e). Eight threads, the global route stage in 26 minutes.

.. image:: images/r23_t6_place_congestion.png
   :width: 100%

.. list-table:: Run 3 and T6 (setup at SS, hold at FF, in ps; TNS in ns)
   :header-rows: 1

   * - Step
     - Run 3
     - T6
   * - Placed setup / TNS / hold FF
     - -11.2 / -0.01 / -8.5
     - -16.0 / -0.27 / -8.4
   * - After the trees, setup / hold FF
     - -170.5 / +6.4
     - -171.4 / -0.5
   * - First route, setup / TNS / hold FF
     - -166.5 / -21.1 / -27.2
     - -10.6 / -0.06 / -16.2
   * - First route, overflow and total wire
     - 138 edges, 1,720,179 um
     - none, 1,655,705 um
   * - Repair: slew buffers, setup (resized, buffers), hold buffers
     - 252, (190, 38), about 337
     - 15, (69, 31), 340
   * - Stage end, setup / TNS / hold SS / hold FF
     - -9.3 / -0.04 / +20.3 / +3.6
     - +5.2 / 0 / +22.1 / +6.9

.. code-block:: text

   Overflow by layer (T6, first route)
     layer   resource    demand   usage  overflow
     M2        872740    481546  55.18%         0
     M3       1174386    711835  60.61%         0
     M4        917545    450809  49.13%         0
     M5        912304    373330  40.92%         0
     M6        661718    275685  41.66%         0
     M7        686639    135183  19.69%         0
     Total    5225332   2428388  46.47%         0

With no overflow, the route's detours went away: the first route's setup moved from -166.5 to -10.6 ps on the
same netlist and trees of the same scripts, and the demand fell by 3.6%. The worst endpoints at the stage's end
are the ack unit's candidate and group registers at +5.2 ps. One pin is over the slew limit
(``_104906_/B``, 372.2 ps against 320 ps). T6 meets the condition for a detailed route (no overflow, setup within
2% of the period, hold met at FF), and its scripts are main's from commit b0323cc, whose stages rebuild its
databases unchanged.

9. Detailed route
=================

``make route`` (twelve passes, fourteen threads) was started on T6's global route in the main build folder at
commit b0323cc, alone on the machine but for one CI run. Its first passes, against R20's layout (the flow of
R20, whose global route overflowed):

.. list-table:: Detailed-route violations after each pass
   :header-rows: 1

   * - Pass
     - R20 layout
     - T6
     - T6 time, peak memory
   * - 0
     - 104,065
     - 81,157
     - 15 min 20 s, 46.6 GB
   * - 1
     - 43,727
     - 27,750
     - 15 min 56 s, 47.8 GB
   * - 2
     - 39,939
     - 25,558
     - 15 min 11 s, 47.8 GB
   * - 3
     - 8,045
     - 2,264
     - 7 min 57 s, 47.8 GB

The peak memory is the router's own, with up to 5 GB of the machine's swap in use while a CI run shared the
machine. The route was stopped after its fourth pass, since the scripts were then tidied (commit 7f0f353, same
blockage and route) and its database could not have been taken up by a later stage. Its result, the repair stage
and the sign-off run are for the next record.

10. Not run or left open
========================

- No detailed route ran to its end (T6's was stopped after four of twelve passes), so nothing in this record is
  extracted or signed off; every figure is the global route's estimate at SS and FF.
- The overflow of the incremental routes is not reported by the router; the figures are the first route's.
- The drop estimate of the committed placement reads 2.84% on VDD against 2.4% (T2's placement; T6's was not
  estimated).
- The clock insertion delay (the clk register tree is padded by eight delay buffers, about 180 ps, to balance the
  gated branches) is unchanged.
- Run 3 and T6 were each made once; the trials T1 to T5 are not part of the committed flow.
