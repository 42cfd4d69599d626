# ==============================================================================
# route.tcl : global route, repair on its parasitics, detailed route
# ==============================================================================

source flow/scripts/stage.tcl

# ROUTE_STEP: split (4_cts to 5_0_split), global (5_0_split to 5_1_grt) or
# detail (5_1_grt to 5_route)
set step $::env(ROUTE_STEP)
read_db $::env(PNR_DIR)/[dict get {split 4_cts global 5_0_split detail 5_1_grt} $step].odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints func
set_rc
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Clock leaf nets
# ------------------------------------------------------------------------------

# Clock leaf nets over 45 ps at SS on the placement estimate get a second
# driver (clock_split.tcl). The route raises the estimate's slews: R26's
# sign-off read 149.2 ps at TT against the 60 ps limit, where the tree
# stage's estimate of the same netlist reads 86.2 ps at most (R28). The step
# runs in a session of its own, since the global route's repair stopped with
# EST-0104 (inconsistent parasitics state) after a placement estimate in the
# same session.
if {$step eq "split"} {
    source flow/scripts/clock_split.tcl
    split_clock_leaves 45 3
    detailed_placement
    global_connect
    check_supplies $block
    write_db $::env(PNR_DIR)/5_0_split.odb
    exit
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if {$step eq "global"} {
    # The kit's reduction of 0.25 on every layer, with up to 30 overflow
    # passes. On R28's trees ten passes left an overflow of 30 in 20 gcells,
    # 14 of them at the south table's north-east corner, and twenty left
    # none; the first route's setup went from -214.5 to -42.5 ps with them.
    # With no reduction the global route fitted the central band on paper,
    # and the first detailed-route pass left 293,293 violations, against
    # 162,298 on the guides of this setting (R19). Heavier reductions on M2
    # and M3 overflowed more. The clock nets lose their non-default rule
    # first: the overflow passes dropped it a few nets at a time.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    pin_access

    # Each incremental route reroutes the nets that the repair or the
    # legalization changed. With -allow_congestion it keeps whatever
    # overflow they make: after the repair R27's guides overflowed by 188
    # where its first route had 30, and by 177 without the repair's slew
    # margin (R28). Without it the router also rips up and reroutes the nets
    # over each overflowing edge, and stops with GRT-0232 if the overflow
    # stays; the stage then warns and goes on with the route as the router
    # left it, a path that R28's trials never took, so its state there is
    # untested. The repair's own incremental routes keep -allow_congestion,
    # so that no repair stops on an overflow.
    proc route_changed {} {
        global_route -start_incremental
        detailed_placement
        if {[catch {global_route -end_incremental -resistance_aware} message]} {
            utl::warn FLW 162 "incremental route left overflow: $message"
        }
        grt::set_allow_congestion 1
    }

    # Resistance-aware layer assignment moves long nets to the upper layers:
    # on the trees of R20 it took the overflow from 3,124 edges to 1,697 and
    # hold on this estimate from -103.6 to -34.3 ps at SS (R21).
    global_route \
        -allow_congestion \
        -resistance_aware \
        -congestion_iterations   30 \
        -congestion_report_file  $::env(PNR_DIR)/reports/5_1_grt_congestion.rpt \
        -verbose
    estimate_parasitics -global_routing
    report_slack $::env(PNR_DIR)/reports/5_1_grt_first.rpt func

    # Repair on the global route's wires. The tree stage repairs on the
    # placement's Steiner estimate, which misses the detours: on R22 run 5
    # the route left 598 slew misses and -201.4 ps of setup, where the tree
    # stage had read -158.9 ps. Each incremental route reroutes only the
    # nets that the repair or the legalization touched, in under a minute.
    # Extracted slews come out above this estimate: at the 494 pins over the
    # limit after R24's detailed route, where the global route had shown one,
    # they were 1.32 times the estimate at the median and 1.44 at the 90th
    # percentile. The repair therefore aims 25% under the limit.
    proc repair_hold_route {} {
        set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
        unset_dont_use $hold_cells
        if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose} message]} {
            utl::warn FLW 46 "hold repair on the global route stopped: $message"
        }
        set_dont_use $hold_cells
    }

    repair_design -slew_margin 25
    route_changed
    estimate_parasitics -global_routing
    repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin 5 -max_iterations 300 -verbose
    repair_hold_route
    route_changed

    # The nets of the repair's new buffers have no route of their own until
    # the next incremental route, and some detour there (R23); its rip-up
    # reroutes other nets too. On R28's trees the second setup repair ended
    # at +5.1 ps, and its incremental route left -237.1 ps over 7 endpoints
    # and -6.2 ps of hold at FF. Setup and hold are repaired on the new wires
    # and the changes routed again, for at most three rounds, until both are
    # met on this estimate.
    set round 0
    while 1 {
        estimate_parasitics -global_routing
        set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
        set hold  [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                             [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
        utl::info FLW 163 [format "global route, round %d: setup %.1f ps at SS, hold %.1f ps" $round $setup $hold]
        if {($setup >= 0 && $hold >= 0) || $round == 3} break
        incr round
        if {$setup < 0} {
            repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin 5 -max_iterations 300 -verbose
        }
        if {$hold < 0} {
            repair_hold_route
        }
        route_changed
    }
    check_placement -verbose

    # The guides are those of the first route with the changed nets, and
    # the nets over any edge that they overflowed, routed again. A route
    # that leaves overflow writes the congestion report, so the file left is
    # the last such route's, and a stage with none leaves no file. A full
    # route of the repaired netlist took setup from -19.3 to -233.4 ps on
    # this estimate, since other nets then detoured around the south table
    # (R23), so the repair is kept on the route that it was made for.

    # The kit's technology LEF has no antenna rules, so there is nothing for
    # repair_antennas to act on. The check still runs after detailed routing.
    write_guides $::env(PNR_DIR)/route.guide
    write_db $::env(PNR_DIR)/5_1_grt.odb

    estimate_parasitics -global_routing
    report_slack $::env(PNR_DIR)/reports/5_1_grt.rpt func
    report_clock_skew >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    report_check_types -max_slew -max_capacitance -max_fanout >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router peaks at about 45 GB whatever its thread count (6, 10 and 14
# threads tried), so it runs alone. On the layout of R20 its passes went
# from 104,065 violations to 8,045 in four, 294 in twelve (1 h 30 min) and
# 149 in sixteen (2 h 06 min); the last passes took 6 to 15 minutes each,
# mostly on one or two threads, for 5 to 25% fewer violations. The route
# stage stops after ROUTE_PASSES.
# The router counts its last pass from zero.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc           $::env(PNR_DIR)/reports/5_route_drc.rpt \
    -output_maze          $::env(PNR_DIR)/logs/5_route_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter      [expr {$::env(ROUTE_PASSES) - 1}] \
    -verbose              1

check_antennas -report_file $::env(PNR_DIR)/reports/5_route_antennas.rpt
write_db $::env(PNR_DIR)/5_route.odb
