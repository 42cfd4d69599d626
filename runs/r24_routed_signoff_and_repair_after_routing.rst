==================================================
R24 Routed Sign-off and the Repair after Routing
==================================================

1. Run 1: the committed scripts to sign-off
===========================================

``make route``, then ``make eco final gds`` and ``make signoff``, ran in the main build folder at commit 4f5d0f5
(scripts of 7f0f353), alone on the machine but for one testbench job. Floorplan, placement and the tree stage were
kept from R23 T6, since their inputs were unchanged. The global route stage ran again (its script was tidied in
7f0f353) and gave T6's figures to the last digit: setup +5.2 ps at SS, hold +22.1 ps at SS and +6.9 ps at FF, no
overflow on any layer.

The placed drop estimate of this placement (``flow/scripts/ir_estimate.tcl``, 191.4 mW) read 2.34% on VDD and
2.04% on VSS, within the 2.4% limit, where T2's placement had read 2.84% on VDD.

The detailed route took 1 h 06 min on fourteen threads (peak 47.3 GB) and ended after its tenth pass with no
violation, where R21 had stopped at 236 after twelve:

.. list-table:: Detailed-route violations after each pass, run 1
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 81,157
     - 27,750
     - 25,558
     - 2,264
     - 439
     - 205
     - 148
     - 69
     - 69
     - 0
   * - Time (min)
     - 16.6
     - 17.4
     - 13.8
     - 7.9
     - 2.1
     - 1.0
     - 1.0
     - 0.8
     - 0.9
     - 0.8

The repair stage (threshold swaps for setup, 1,063 cells) and the final stage followed. The sign-off command
passed 22 checks and read routing, LVS, DRC and IR drop clean; those four failed only on their pending rows, which
are now removed. The layout is ``runs/images/r24_run1_final.png``.

.. list-table:: Sign-off of run 1 against R21
   :header-rows: 1

   * - Check
     - R21
     - R24 run 1
   * - Setup, func at SS
     - -522.1 ps, 899 endpoints
     - -104.8 ps, 271 endpoints (TNS -6.2 ns)
   * - Hold, func at FF
     - -137.9 ps, 277 endpoints
     - -6.1 ps, 11 endpoints
   * - Hold, shift at FF
     - -139.8 ps
     - -31.9 ps, 48 endpoints
   * - clk port-register skew at SS
     - 262.4 ps
     - 85.8 ps (16 of 1,645 registers), 50.8 ps at FF
   * - Clock-pin slew at TT
     - 464.3 ps, 605 pins
     - 95.4 ps, 69 of 19,658 pins
   * - Slew pins over 320 ps at SS
     - 1,719 (worst 931.4 ps), 6 capacitance
     - 457 (worst 486.3 ps), no capacitance
   * - Route violations, shorts
     - 236, 41
     - 0, 0
   * - LVS
     - 24 shorts
     - clean
   * - DRC (87 windows)
     - 4 markers
     - 0
   * - Worst static drop at TT
     - 3.48% VSS
     - 1.54% VDD, 1.45% VSS
   * - Power at TT
     - 110.1 mW
     - 116.7 mW

The own checks of ``make signoff`` passed for scan (16 chains traced and shifted on the final netlist), four-state
outputs, cells (SLVT 18.99%) and the routed database, and failed for clocks: clk skew 161.7 ps at SS and 95.8 ps at
FF against 60 ps (R21: 347.4 and 263.4 ps), clk insertion 430.0 to 591.8 ps at SS against 350 ps (R21: 325.0 to
672.4 ps), fab_clk and apb_clk insertion 493.0 and 480.1 ps on average; every clock slew is within its limit.

2. The routed wires against the global route's estimate
=======================================================

Setup moved from +5.2 ps on the global route's estimate to -118.1 ps on the extracted wires (1,105 endpoints),
where the sign-off notes of the kit describe routed setup as 20 to 45 ps better than the global route. The worst
path is the stamp slot's broadcast to the 512 slots: ``u_slot_state.stamp_slot_q[3]`` drives an inverter and a
chain of six BUFx16f repeaters, each driving 53 to 80 loads, to ``g_cluster[27].g_slot[3].skip_q[5]``. Read on both
parasitics (rising data at the repeaters, slew and delay at each repeater input in ps):

.. list-table:: Repeater inputs on the worst path, global route estimate and extracted
   :header-rows: 1

   * - Pin
     - Slew, estimate
     - Slew, extracted
     - Wire delay, estimate
     - Wire delay, extracted
   * - wire3284/A
     - 133.1
     - 215.2
     - 39.4
     - 70.3
   * - load_slew3283/A
     - 141.3
     - 270.2
     - 43.0
     - 89.0
   * - wire3282/A
     - 111.9
     - 177.7
     - 27.9
     - 51.7
   * - skip_q[5]/D
     - 104.1
     - 201.8
     - 24.5
     - 64.1

Data arrival rose from 1,241.5 to 1,475.3 ps, while the capture clock stayed within 5 ps. The totals of these nets
agree (wire3284's net: 18.8 against 23.1 fF and 6.68 against 6.82 kohm), so the difference is the topology: the
routed tree reaches the next repeater, one of 60 loads, over a longer resistive path than the estimate's tree. Over
all nets, the extracted capacitance was 0.79 times the estimate below 2 fF and 1.24 to 1.28 times above 10 fF.

The same cause shows in the slew. Of the 494 pins over the limit on the extracted wires, the global route had shown
one; at those pins the extracted slew was 1.32 times the estimate at the median (1.20 at the 10th percentile, 1.44
at the 90th), and the estimate had read 215 to 372 ps there.

A second part of the worst path is clock skew: the launching register hangs on the clk register tree behind the
eight delay buffers (clock at 546 ps), the capturing register on a slot gate's branch (462 ps), so the path gives
up 84 ps that the balance of the gated against the free branches was meant to return.

3. Hold and slew by threshold flavour after routing
===================================================

The repair stage swapped cells between threshold flavours for setup only, since a flavour swap keeps the layout and
every wire, while the buffered repair's reroute needs more memory than the machine has (R22). It now also mends
hold and slew the same way. For each hold miss at FF within 5 ps, a cell of the data path moves to the next slower
flavour while its setup slack at SS stays above 30 ps; the driver of each pin over the slew limit moves to the next
faster flavour while its hold slack at FF stays above 10 ps. The clock network is left alone. The swap list's names
are now read with their escaped brackets, which a list split had taken off (FLW-0080 stopped the first trial on
``u_ack.seq_q\[4\]$_DFF_P_``).

On run 1's routed database, in a folder of its own:

.. list-table:: Repair after routing on run 1's database (extracted wires, func)
   :header-rows: 1

   * - Figure
     - Routed
     - Setup swaps only (run 1)
     - With hold and slew swaps
   * - Setup at SS (ps), failing endpoints
     - -118.1, 1,105
     - -104.8, 258
     - -104.8, 257
   * - Hold at FF (ps), failing endpoints
     - -6.1, 14
     - -6.1, 14
     - -0.4, 1
   * - Cells swapped
     - \-
     - 1,063
     - 1,172 (65 for hold, 67 for slew)

Run 3 is the committed stage (83732d3) on run 1's routed database in the main build. It chose the same 1,172
swaps and read the same slack, with 284 slew pins left of 494. The sign-off command ran on its final layout with
``--only slack,electrical`` (the other checks not run; the swaps touch no clock cell and no wire):

.. list-table:: Sign-off of slack and electrical rules, run 1 and run 3
   :header-rows: 1

   * - Check
     - Run 1
     - Run 3
   * - Setup, func at SS
     - -104.8 ps, 271 endpoints
     - -104.8 ps, 270 endpoints
   * - Hold, func at FF
     - -6.1 ps, 11 endpoints
     - met
   * - Hold, shift at FF
     - -31.9 ps, 48 endpoints
     - -31.9 ps, 36 endpoints
   * - Slew pins at SS, TT, FF
     - 457, 22, 13
     - 284, 22, 13 (worst unchanged at 486.3 ps)

Commit 5457031 later folded the stage's two flavour maps and their library checks into one lookup; it gives the
same decision as 83732d3 for each of the libraries' 639 masters, so run 3's figures stand for it. The worst slew
pins are unchanged; why their drivers were not swapped (hold slack under the guard, SLVT already, or
no faster cell) was not traced.

In the choosing session the worst setup slack read -1,284 ps after the hold swaps, although no path was found
below -500 ps; the figures above are from the applying session, which reads the database and the extracted wires
afresh. The stage's new checks FLW-0081, FLW-0084 and FLW-0085 were each seen to stop a session on a bad input: a
swap line of three words, a slew report whose lines were withheld while 425,855 pins were counted over a 5 ps limit,
and an unknown pin name. A flavour swap cannot close the shift-mode hold misses: their paths (``u_apb_regs.u_handshake.target_request``
to ``gcfg_wr_data``, a NAND2 and an OA21 already in RVT) lose 32 ps because the shift clock reaches the APB tree
about 70 ps before the clk register tree at FF, while the two trees are balanced at SS.

4. Run 2: slew margin on the global route
=========================================

The global route stage repairs slew with no margin, so the nets that the route lengthens break the limit after
routing. Run 2 repaired them to 65% of the limit (``repair_design -slew_margin 35``), which the measured 1.44 at
the 90th percentile asks for, from run 1's tree database in a build folder of its own (commit 8ec30cf, reverted
in 2822509):

.. list-table:: Global route stage, run 1 and run 2
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - ``repair_design``: slew misses found, buffers
     - \-
     - 605, 1,148 in 561 nets (+0.7% area)
   * - Setup at SS, stage end (ps)
     - +5.2
     - +5.2
   * - Hold at SS and FF, stage end (ps)
     - +22.1, +6.9
     - +27.4, -2.9 (one endpoint)
   * - Overflow of the first route
     - 0
     - 0

The detailed route of run 2 took 1 h 06 min (peak 47.4 GB) and did not end clean: its twelve passes left 87,042,
30,553, 28,170, 2,827, 808, 403, 236, 192, 131, 90, 54 and 26 violations. Of the 26, 18 lie in one spot near
(178.4, 83.5 um), east of the slot array, with four more at (52.1, 73.4 um): eight metal spacing, nine end-of-line
keep-out, three end-of-line spacing, four cut spacing and two shorts, on M2 to M4. The repair stage and the final
stage followed with the committed scripts of 83732d3.

.. list-table:: Repair stage, run 1 and run 2 (extracted wires, func)
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup at SS as routed (ps), failing endpoints
     - -118.1, 1,105
     - -117.9, 893
   * - Hold at FF as routed (ps), failing endpoints
     - -6.1, 14
     - -9.4, 14
   * - Slew pins as routed
     - 494
     - 50
   * - Setup after the swaps (ps), failing, TNS (ns)
     - -104.8, 258, -6.2 (setup swaps only)
     - -109.6, 197, -4.7
   * - Hold at FF after the swaps (ps), failing
     - -6.1, 14 (setup swaps only); -0.4, 1 (with hold swaps, section 3)
     - -8.3, 1
   * - Slew pins after the swaps
     - \-
     - 12
   * - Cells swapped (setup, hold, slew)
     - 1,063, 0, 0
     - 1,048 in all, 86 for hold, 6 for slew

The margin took the routed slew misses from 494 to 50, and the swaps took them to 12. Setup at the worst endpoint is
unchanged, since the stamp slot's chain is the same. The one hold miss left is a path whose cells have no setup
slack to give or are RVT already.

The sign-off command ran on run 2's final layout with ``--only slack,clocks,electrical`` and, apart, with ``--only
routing,lvs,drc``; the other checks were not run on it.

.. list-table:: Sign-off checks of run 2 against run 1
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
   * - Setup, func at SS
     - -104.8 ps, 271 endpoints, -6.2 ns
     - -109.6 ps, 201 endpoints, -4.7 ns
   * - Hold, func at FF
     - -6.1 ps, 11 endpoints
     - -4.8 ps, 1 endpoint (``scan_in[4]`` into a scan input)
   * - Hold, shift at FF
     - -31.9 ps, 48 endpoints
     - -33.8 ps, 39 endpoints
   * - Slew pins at SS, TT, FF
     - 457, 22, 13
     - 12, 7, 0
   * - clk port-register skew at SS
     - 85.8 ps, 16 registers
     - 82.6 ps, 11 registers
   * - Clock-pin slew at TT
     - 95.4 ps, 69 pins
     - 95.0 ps, 55 pins
   * - Routing
     - clean
     - 26 violations, 2 shorts
   * - LVS
     - clean
     - 2 shorts (``_007119_`` to ``table_rdata[60]`` on M3, ``_058538_`` to ``_058573_`` on M4)
   * - DRC (87 windows)
     - 0
     - 4 M4.S.2 markers at (178.2 to 178.7, 83.3 to 84.5 um)

The spot at (178.4, 83.5 um) lies among the dependency table's read-data wires. Since run 2 broke routing, LVS and
DRC, which run 1 passes, the margin was taken out of the flow again (2822509) until its route closes; the repair
stage's hold and slew swaps stay.

5. Not run or left open
=======================

- The stamp slot's broadcast is a serial repeater chain over the whole slot array. Copies of the stamp register per
  slot cluster (RTL), or a tree in place of the chain, would shorten it; neither was tried.
- The global route's estimate of long nets is optimistic by up to 2 times in wire delay; no correction of the
  estimate was tried.
- Shift-mode hold is repaired nowhere in the flow. The APB and clk trees need balancing at FF as well as at SS, or
  the shift paths need hold buffers from a shift-mode session.
- The clk port-register skew (the intake's s2_group registers early) and the clock-pin slew at 69 pins are
  unchanged causes from R23.
- Run 2's detailed route left 26 violations after its twelve passes; more passes or a local reroute of the spot at
  (178.4, 83.5 um) were not tried, and no full sign-off run was made on run 2 (section 4 names the checks that ran).
