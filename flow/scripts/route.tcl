# ==============================================================================
# route.tcl : global route, repair on its parasitics, detailed route
# ==============================================================================

source flow/scripts/stage.tcl

# ROUTE_STEP: global (4_cts to 5_1_grt) or detail (5_1_grt to 5_route)
set step $::env(ROUTE_STEP)
read_db $::env(PNR_DIR)/[dict get {global 4_cts detail 5_1_grt} $step].odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints func
set_rc
set_dont_use $::env(DONT_USE_CELLS)

# The platform's own reduction of 0.25 on every layer. With 0.45 on M2 and
# 0.35 on M3 the router stopped (GRT-0228, an edge at 3,428 of 3,300).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

if {$step eq "global"} {
    pin_access
    global_route \
        -congestion_iterations   100 \
        -congestion_report_file  $::env(PNR_DIR)/reports/5_1_grt_congestion.rpt \
        -verbose

    estimate_parasitics -global_routing
    report_slack $::env(PNR_DIR)/reports/5_1_grt_before.rpt func

    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    repair_timing -setup -skip_pin_swap -repair_tns 30 -setup_margin 5 -max_iterations 400 -verbose
    repair_timing -hold  -hold_margin 10 -max_buffer_percent 10 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file  $::env(PNR_DIR)/reports/5_1_grt_congestion_final.rpt

    # The kit's technology LEF has no antenna rules, so there is nothing for
    # repair_antennas to act on. The check still runs after detailed routing.
    check_placement -verbose
    global_connect
    check_supplies $block
    write_guides $::env(PNR_DIR)/route.guide
    write_db $::env(PNR_DIR)/5_1_grt.odb

    estimate_parasitics -global_routing
    report_slack $::env(PNR_DIR)/reports/5_1_grt.rpt func
    report_clock_skew >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/5_1_grt.rpt
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc           $::env(PNR_DIR)/reports/5_route_drc.rpt \
    -output_maze          $::env(PNR_DIR)/logs/5_route_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -drc_report_iter_step 5 \
    -verbose              1

check_antennas -report_file $::env(PNR_DIR)/reports/5_route_antennas.rpt
write_db $::env(PNR_DIR)/5_route.odb
