==========
Run Table
==========

Each row is a run that decided something. Slack is the ``func`` mode at the slow corner unless the record says
otherwise, TNS in ns, areas in um2 of standard cells. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - R01 run 1
     - 5cca7a1
     - synthesis, 64 groups, 150,148 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18,494
     - r01_synth_group_count.rst
   * - R01 run 3
     - 1d0dea8
     - synthesis, 32 groups, 84,311 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,851
     - r01_synth_group_count.rst
   * - R02
     - 706b921
     - detailed placement (quick script)
     - -376
     - -1,837
     - +1.7
     - \-
     - \-
     - 20,196
     - r02_first_placement.rst
   * - R03
     - 90fc9df
     - detailed placement, committed flow
     - -375
     - -1,574
     - -8.1 (FF)
     - \-
     - \-
     - 86,592 cells
     - r03_flow_placement.rst
   * - R04
     - 4589cfb
     - detailed placement, committed flow
     - -186
     - -135
     - -4.9 (FF)
     - \-
     - \-
     - 92,636 cells
     - r04_rtl_timing_repair.rst
   * - R05
     - 4589cfb
     - static IR estimate on the R04 placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.70% drop
     - r05_ir_estimate.rst
   * - R06
     - c1fac71
     - clock trees (R04 netlist); detailed route stopped at 60% of the first pass
     - -484
     - -269
     - -50.8 (FF)
     - 3,577
     - 252,806
     - 111,823 cells
     - r06_first_trees_and_route.rst
   * - R07
     - 691e72c
     - detailed placement, committed flow, every mode
     - -33
     - -0.06
     - -8.8 (FF)
     - 0
     - \-
     - 100,950 cells
     - r07_placed_timing_closed.rst
   * - R08
     - 691e72c
     - static IR estimate on the R07 placement, grid rebuilt with strapped stages
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.76% to 1.57% drop
     - r08_ir_pass_through_stages.rst
   * - R09
     - 691e72c
     - clock trees, setup and hold repair (R07 netlist, grid before R08)
     - -99.8
     - -3.2
     - -53.9 (FF)
     - \-
     - \-
     - 116,792 cells
     - r09_trees_on_r07.rst
   * - R10
     - 36c4a01
     - detailed placement on the strapped grid, every mode; IR estimate
     - -7.4
     - -0.008
     - -8.8 (FF)
     - 0
     - \-
     - 100,900 cells, 1.66% drop
     - r10_placement_new_grid.rst
   * - R11
     - 8dd7609
     - clock trees, SRAM clock buffers, scan chains reordered by clock arrival, setup and hold repair
     - -113.8
     - -3.6
     - +4.8 (FF)
     - \-
     - \-
     - 109,323 cells
     - r11_trees_scan_order.rst
   * - R12
     - 8dd7609
     - global route with a 0.25 reduction, twenty overflow passes, stopped
     - -5,181
     - \-
     - \-
     - 308,892
     - \-
     - 109,323 cells
     - r12_global_route_reduction.rst
   * - R13
     - c158682
     - global route without reduction (955 overflow), detailed route stopped at 30% of the first pass
     - -365.6
     - -55.5
     - -105.9 (FF)
     - 955
     - 138,072 at 30%
     - 109,323 cells
     - r13_detailed_route.rst
   * - R14
     - c158682
     - whole sign-off run on the global-route layout of R13, not detail-routed
     - \-
     - \-
     - \-
     - \-
     - drc passed, 87 windows
     - 109,323 cells
     - r14_signoff_dry_run.rst
   * - R15
     - 2a8604f
     - placement and clock trees on the cut-row floorplan, repair; sign-off placement check passed
     - -108.3
     - -5.0
     - +6.6 (FF)
     - 0 (placed)
     - \-
     - 109,364 cells
     - r15_cut_rows.rst
   * - R16
     - 739828e
     - clock trees with BUFx8 roots and BUFx4 cluster buffers, repair, global route
     - -82.2
     - -2.3
     - +2.0 (FF)
     - 660
     - \-
     - 109,380 cells
     - r16_small_clock_roots.rst
   * - R17
     - e3d7e07
     - clean-checkout run to the first detailed-route pass, stopped in the second; global-route trials
     - -82.2
     - -2.3
     - +2.0 (FF)
     - 660
     - 475,431 after the first pass
     - 109,380 cells
     - r17_first_detailed_route_pass.rst
   * - R18
     - 911366b
     - clean-checkout ``make signoff``: two detailed-route passes, fill, GDS, every sign-off check; own checks by hand
     - -484.6
     - -208
     - -118.3 (FF), -389.8 (shift, SS)
     - 660
     - 432,214
     - 109,380 cells, 16,297 um2
     - r18_signoff_two_passes.rst
   * - R19 run 1
     - a856db3, d61b4c5
     - tree stage without trees under the small clock gates, scan regions, clock balance; global route and one detailed-route pass in scratch sessions
     - -67.6
     - -3.5
     - +1.4 (FF), -0.7 (shift, FF)
     - 0 (no reduction), 6,084 (0.25)
     - 162,298 after the first pass
     - 116,739 cells with taps, 16,474 um2 (R16: 115,699, 16,482)
     - r19_gate_buffers_and_guides.rst
   * - R19 run 2
     - b7588ad (tree stage again at 65e170d)
     - placement at a target density of 0.70, tree stage and global route of the committed flow; one detailed-route pass in a scratch session
     - -84.4
     - -10.0
     - +2.5 (FF)
     - 2,733 (0.25)
     - 130,133 after the first pass
     - 117,528 cells with taps, 16,553 um2
     - r19_gate_buffers_and_guides.rst
   * - R20 run 1
     - 65e170d
     - tree stage on the R19 run 2 placement, global route, six detailed-route passes in a scratch session (stopped in the seventh)
     - -81.4
     - -8.1
     - +1.2 (FF)
     - 2,752 (0.25)
     - 28,153 after six passes
     - 117,519 cells with taps, 16,554 um2
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 2
     - ac686e8 without padding
     - placement without padding, tree stage, global route
     - -79.9
     - -4.4
     - 0.0 (FF)
     - 16,863
     - \-
     - 114,139 cells with taps, 16,402 um2
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 3
     - ac686e8, gate buffers left where the placer put them
     - placement, tree stage, global route
     - -105.6
     - -6.9
     - +5.4 (FF)
     - 10,650
     - \-
     - 115,764 cells with taps, 16,652 um2
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 4
     - ac686e8, gate buffers free in the second placement
     - placement, tree stage (207 gates over the clock slew limit), global route
     - -55.9
     - -0.7
     - -5.4 (FF)
     - 18,110
     - \-
     - 115,703 cells with taps, 16,736 um2
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 5
     - ac686e8
     - placement, tree stage and global route of the committed flow; sixteen detailed-route passes and extraction in scratch sessions (setup -552.7, hold -145.7 FF on the routed wires)
     - -50.4
     - -1.3
     - +6.8 (FF)
     - 3,124 (0.25)
     - 104,065 after the first pass, 149 after sixteen
     - 115,044 cells with taps, 16,583 um2
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 6
     - 65e170d, clock nets on M4 to M7
     - global route of the R20 run 1 tree database in a scratch session
     - -500.3 (global route)
     - -115.8
     - -325.7 (SS, global route)
     - 7,675 (0.25)
     - \-
     - as R20 run 1
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 7
     - 65e170d, ``-use_cugr``
     - global route of the R20 run 1 tree database with the CUGR router in a scratch session
     - -495.7 (global route)
     - -310.9
     - -725.9 (SS, global route)
     - 155,571 (its own count)
     - \-
     - as R20 run 1
     - r20_router_passes_and_hold_cells.rst
   * - R20 run 8
     - ac686e8, gate buffers moved among their registers and legalized
     - placement only (stopped before the tree stage, fullest 10 um square 95%)
     - -44.5 (placed)
     - -28.2
     - \-
     - \-
     - \-
     - \-
     - r20_router_passes_and_hold_cells.rst
   * - R21 run 1
     - 90ab148, repair and final stages of d62170a
     - ``make signoff`` from a clean checkout: twelve detailed-route passes, threshold swaps, fill, GDS, sign-off and own checks (SIGNOFF OPEN)
     - -522.1 (sign-off)
     - -83.3
     - -137.9 (FF, sign-off)
     - 3,124 (0.25)
     - 236 after twelve passes; 221 markers and 41 shorts at sign-off
     - 108,725 cells, 16,399 um2
     - r21_release_and_layer_assignment.rst
   * - R21 run 2
     - 90ab148, ``-resistance_aware``
     - global route of the R20 run 5 tree database in a scratch session
     - -365.0 (global route)
     - -77.8
     - -34.3 (SS, global route)
     - 1,697 (0.25)
     - \-
     - as R20 run 5
     - r21_release_and_layer_assignment.rst
   * - R21 run 3
     - 90ab148, ``-resistance_aware -critical_nets_percentage 30``
     - as R21 run 2
     - -371.7 (global route)
     - -69.6
     - -80.5 (SS, global route)
     - 1,378 (0.25)
     - \-
     - as R20 run 5
     - r21_release_and_layer_assignment.rst
   * - R21 run 4
     - 90ab148, ``-critical_nets_percentage 10``
     - as R21 run 2
     - -391.0 (global route)
     - -88.6
     - -103.6 (SS, global route)
     - 3,124 (0.25)
     - \-
     - as R20 run 5
     - r21_release_and_layer_assignment.rst
   * - R21 run 5
     - 90ab148, ``-resistance_aware``, repair with the incremental global route
     - stopped in the first iteration of ``repair_design`` after 30 minutes
     - \-
     - \-
     - \-
     - 1,697 (0.25)
     - \-
     - as R20 run 5
     - r21_release_and_layer_assignment.rst
   * - R21 run 6
     - cc9a266, signal wire estimate x1.2 in the whole tree stage
     - tree stage and global route in scratch sessions
     - -262.3 (global route)
     - -44.3
     - -84.6 (SS, global route)
     - 1,573 (0.25)
     - \-
     - as R21 run 1
     - r21_release_and_layer_assignment.rst
   * - R21 run 7
     - cc9a266, signal wire estimate x1.2 for the setup repair
     - as R21 run 6
     - -317.5 (global route)
     - -57.5
     - -45.3 (SS, global route)
     - 1,413 (0.25)
     - \-
     - as R21 run 1
     - r21_release_and_layer_assignment.rst
   * - R21 run 8
     - cc9a266, signal wire estimate x1.2 for the net repair and the setup repair
     - as R21 run 6
     - -381.6 (global route)
     - -69.2
     - -74.8 (SS, global route)
     - 1,540 (0.25)
     - \-
     - as R21 run 1
     - r21_release_and_layer_assignment.rst
   * - R22 run 1
     - 03abc21, R21 netlist on the new grid and fitted placement wire
     - global route
     - -282.3 (global route; -215.8 after the trees)
     - -78.0
     - -76.0 (FF, global route)
     - 747 (0.25)
     - \-
     - \-
     - r22_causes_grid_and_wire_model.rst
   * - R22 run 2
     - bfdfb7d with the clustered slot links, trees with the clock nets as roots
     - global route
     - -439.1 (global route; -520.8 after the trees)
     - -224.4
     - -52.0 (SS, global route)
     - 5 (0.25)
     - \-
     - 19,851 (synthesis)
     - r22_causes_grid_and_wire_model.rst
   * - R22 run 3
     - as run 2, trees traced through the gates
     - tree stage, repair stopped
     - -377.1 (trees)
     - -159.0
     - \-
     - \-
     - \-
     - 19,851 (synthesis)
     - r22_causes_grid_and_wire_model.rst
   * - R22 run 4
     - 7e55c46 and 923e19a (lookup issue registered, traced trees)
     - tree stage, repair stopped
     - -12.3 (placed); -195.6 (trees)
     - -0.05 (placed)
     - -9.0 (FF, placed)
     - 0 (placed, no reduction)
     - \-
     - 20,263 (synthesis)
     - r22_causes_grid_and_wire_model.rst
   * - R22 run 5
     - 296c2ae (SRAM clocks delayed) on run 4's placement
     - global route
     - -201.4 (global route; -158.9 after the trees)
     - -22.0
     - -18.3 (FF, global route)
     - 187 (0.25)
     - \-
     - 20,263 (synthesis)
     - r22_causes_grid_and_wire_model.rst
   * - R23 trial on R22 run 5
     - 296c2ae trees, repair on the global route (section 1)
     - global route with repair
     - -16.5 (global route)
     - -0.21
     - +8.3 (FF, global route)
     - 187 (0.25, before repair)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 run 1
     - 15790fb (repair on the global route, then a full route)
     - global route
     - -233.4 (global route; -19.3 after the repair)
     - -13.2
     - -5.0 (FF, global route)
     - 307 (0.25)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 run 2
     - a797175 (repair kept on the first route)
     - global route
     - -22.1 (global route); +5.1 with the last setup round of 6f61369
     - -0.12
     - +6.4 (FF, global route)
     - 197 (0.25)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 T1 to T4
     - a797175 with pin channels at 20% or 25%, SLVT clock gates
     - global route
     - -167.4 to -73.3 (stage end); +5.2 (T3 after the last setup round)
     - \-
     - -3.9 to +6.0 (FF)
     - 126 to 203 (0.25)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 T5
     - as T4, no M6 straps over the tables
     - first global route
     - \-
     - \-
     - \-
     - 119 (0.25); drop estimate 6.49% VDD, 7.07% VSS
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 run 3
     - 6bfbdc7 (pin channels at 25%, SLVT clock gates, last setup round)
     - global route
     - -9.3 (global route)
     - -0.04
     - +3.6 (FF, global route)
     - 138 (0.25)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R23 T6
     - 21cb15e, main's scripts at b0323cc (partial blockage over the south table's corner)
     - global route; detailed route stopped after four passes (2,264 violations)
     - -16.0 (placed); +5.2 (global route)
     - 0 (global route)
     - +6.9 (FF, global route)
     - 0 (0.25)
     - \-
     - 20,263 (synthesis)
     - r23_global_route_repair_and_table_congestion.rst
   * - R24 run 1
     - 4f5d0f5 (scripts of 7f0f353)
     - sign-off: routing, LVS, DRC and IR drop clean; slack, clocks and electrical open
     - -104.8 (sign-off, after threshold swaps); -118.1 extracted before them
     - -6.2
     - -6.1 (FF, func); -31.9 (FF, shift)
     - 0 (global route); 0 route violations
     - 0 (87 windows)
     - 18,030 (sign-off)
     - r24_routed_signoff_and_repair_after_routing.rst
   * - R24 run 2
     - 8ec30cf and 83732d3 (slew margin of 35% on the global route, reverted in 2822509)
     - sign-off of slack, clocks, electrical, routing, LVS and DRC; 26 route violations, 2 shorts
     - -109.6 (sign-off, after the swaps); +5.2 (global route)
     - -4.7
     - -4.8 (FF, func); -33.8 (FF, shift)
     - 0 (global route)
     - 4 (87 windows)
     - \-
     - r24_routed_signoff_and_repair_after_routing.rst
   * - R24 run 3
     - 83732d3 (repair stage with hold and slew swaps) on run 1's route
     - sign-off of slack and electrical rules
     - -104.8 (sign-off)
     - -6.2
     - met (FF, func); -31.9 (FF, shift)
     - 0 (global route); 0 route violations
     - 0 (87 windows, run 1)
     - \-
     - r24_routed_signoff_and_repair_after_routing.rst
   * - R25 trial A
     - 8677817 without the leaf sizing, on R24 run 1's placement
     - global route
     - -191.3 (tree stage); +5.3 (global route)
     - 0 (global route)
     - +2.0 (FF, global route); +13.7 (FF, shift, tree stage)
     - 4 (0.25)
     - \-
     - \-
     - r25_clock_trim_and_shift_hold.rst
   * - R25 run 1
     - 8677817 (clock trim, leaf sizing and shift hold repair in the tree stage), on R24 run 1's placement
     - sign-off: DRC and IR drop pass; routing and LVS fail on 19 route violations; slack, clocks and electrical open
     - -79.0 (sign-off, after threshold swaps); -87.3 extracted before them; +5.1 (global route)
     - -6.4
     - met (every mode and corner)
     - 7 (global route); 19 route violations
     - pass
     - 18,154 (sign-off)
     - r25_clock_trim_and_shift_hold.rst
   * - R25 reroute trial
     - 4bba6b0 (reroute of the nets in the route's report, reverted in 8274b6a), on run 1's route
     - detailed route again on the cleared nets; 258 violations after five passes
     - \-
     - \-
     - \-
     - 258 route violations (from 19)
     - \-
     - \-
     - r25_clock_trim_and_shift_hold.rst
   * - R26
     - 8fd1d30 (drain mend, twenty route passes), new run from synthesis and placement
     - sign-off: routing, LVS, DRC and IR drop pass (routing and LVS fail only on their old pending rows); slack, clocks and electrical open; sign-off again at 9488412: SIGNOFF OPEN
     - -83.7 (sign-off, after threshold swaps); -115.4 extracted before them; -69.0 (global route)
     - -22.4
     - met (every mode and corner)
     - 56 (global route); 0 route violations
     - pass
     - 18,171 (sign-off)
     - r26_drain_fix_rebuild.rst
   * - R27 T1 and T3
     - trial floorplans on 0fbe6d0, not committed: the corner blockage at 50% (T1); a 60% band and 45% (T3)
     - placement (T1); first global route (T3)
     - -11.6 and -15.7 (placed); -146.6 (T3, first global route)
     - \-
     - \-
     - 92 (T3, first global route)
     - \-
     - \-
     - r27_corner_density_step_and_slew_margin.rst
   * - R27 (T2)
     - f3df3de (55% band west of the corner blockage, slew margin in the global route's repair), new run from the
       floorplan on R26's netlist
     - detailed route: 467 violations after ten of twenty passes (R26: 49 after seven), stopped before its end,
       databases lost
     - -0.2 (placed); -1.4 (global route)
     - -0.002
     - +0.5 at FF (global route)
     - 30 (first global route), 188 (guides after the repair)
     - not reached
     - \-
     - r27_corner_density_step_and_slew_margin.rst
   * - R28 C, D, E3, E4
     - 16bd070 rebuilt to the tree stage; trials of the global route stage (C: no slew margin; D: 30 passes and
       rip-up; E3, E4: D with the clock split, E4 with repair rounds, the committed stage)
     - global route (C, D); E4 not ended (first repair round); detailed route of D's guides stopped in pass 2
       (46,744 violations after pass 1)
     - -43.0 (C), -237.1 over 7 endpoints (D), stage ends; -49.4 (E4, first route)
     - -2.4 (C), -0.5 (D)
     - +2.9 (C), -6.2 (D) at FF
     - 177 (C), 0 (D) in the guides; 0 on E4's first route
     - \-
     - \-
     - r28_global_route_ripup_and_clock_leaves.rst
