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

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if {$step eq "global"} {
    # With a reduction of 0.25 on every layer (or 0.45 on M2 and 0.35 on M3)
    # the router stopped on one overfull edge (GRT-0228, 3,433 of 3,300), and
    # with 0.10 it spent over 40 minutes in overflow passes, dropping the double
    # spacing of clock nets a few at a time, the slot state's gated clocks
    # first. The placed design routed with no reduction and no overflow, so
    # there is none here, and the clock nets lose their non-default rule first.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    pin_access

    # The overflow passes ran at one to two minutes each after the first ten,
    # so the router stops after five and leaves what overflow remains to the
    # detailed router. Repair after the tree is done in the tree stage for the
    # same reason: each incremental route here is as slow.
    global_route \
        -allow_congestion \
        -congestion_iterations   5 \
        -congestion_report_file  $::env(PNR_DIR)/reports/5_1_grt_congestion.rpt \
        -verbose

    # The kit's technology LEF has no antenna rules, so there is nothing for
    # repair_antennas to act on. The check still runs after detailed routing.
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

# In the first pass of the R16 database (R17, 6 threads, 47 GB machine) the
# router's count of violations moved in four steps, at 30, 60, 80 and 100%,
# and its memory rose with each step rather than with the routes: 31 GB at
# 30 and 40%, 35.5 GB at 60 and 70%, 42 GB at 80 and 90%, 44.8 GB at its
# peak. The pass took 65 minutes and left 475,431 violations. Ten passes at
# that pace would not end within the time that sign-off needs, so the stage
# is bounded. The bound counts passes from zero: with 1, the router runs the
# first two (R18). What they leave stands in the report and in the sign-off
# list.
set_thread_count 6
detailed_route \
    -output_drc           $::env(PNR_DIR)/reports/5_route_drc.rpt \
    -output_maze          $::env(PNR_DIR)/logs/5_route_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter      1 \
    -verbose              1

check_antennas -report_file $::env(PNR_DIR)/reports/5_route_antennas.rpt
write_db $::env(PNR_DIR)/5_route.odb
