# ==============================================================================
# place.tcl : placement, scan stitch, repair and placed timing
# ==============================================================================

source flow/scripts/stage.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# PLACE_STEP: global (to 2_gplace), detail (to 3_place), report (timing of
# 3_place in the mode TIMING_MODE) or congestion (global route of 3_place).
set step $::env(PLACE_STEP)
set mode [expr {$step eq "report" ? $::env(TIMING_MODE) : "func"}]

read_db $::env(PNR_DIR)/[dict get {global 1_floorplan detail 2_gplace report 3_place congestion 3_place} $step].odb
set block [ord::get_db_block]

read_constraints $mode
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The core was sized at 53% with the macros, where the free rows held the
# cells and their one-site padding at 0.67, and the target density sits just
# above that. The netlist of R22 fills the frozen core to 55.4%. At 0.75 the placer filled the central band to the target, and the
# global route after the trees overflowed 6,084 edges there, against 2,733
# at 0.70 (R19). Placement is not timing-driven: its virtual repair took
# over 40 minutes a call at 83,000 cells, and timing is repaired after
# legalization. The scan chains are stitched by location once the flops
# have settled.
if {$step eq "global"} {
    buffer_ports

    global_placement -routability_driven \
        -density                    0.70 \
        -pad_left                   1 \
        -pad_right                  1

    set ::env(SCAN_CHAINS_FILE) $::env(PNR_DIR)/scan_chains.txt
    source flow/scripts/scan_stitch.tcl

    # The pin channels were kept half free for global placement. The detailed
    # placer reads every placement blockage as a full one, so the partial ones
    # are lifted first, and the room left in the channels serves the hold
    # buffers later. Legalized here, so the first placement is judged cell by
    # cell.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }
    detailed_placement
    check_placement -verbose
    check_supplies $block

    # The database is kept for inspection even when a check below fails.
    write_db $::env(PNR_DIR)/2_gplace.unchecked.odb

    # An endpoint that only a set_max_delay bounds (an asynchronous input)
    # has a path in report_checks, and counts as constrained.
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::teeStringEnd]
    set loose {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set escaped [string map {[ \\[ ] \\]} $name]
        set object  [expr {[string match */* $name] ? [get_pins $escaped] : [get_ports $escaped]}]
        utl::redirectStringBegin
        report_checks -through $object -path_delay max -format end
        if {![regexp {slack|MET|VIOLATED} [utl::redirectStringEnd]]} {
            lappend loose $name
        }
    }
    if {$loose ne {}} {
        utl::error FLW 33 "[llength $loose] unconstrained endpoints, first [lindex $loose 0]"
    }

    file rename -force $::env(PNR_DIR)/2_gplace.unchecked.odb $::env(PNR_DIR)/2_gplace.odb
    exit
}

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

if {$step eq "detail"} {
    # scan_en is held by case analysis in every mode, and repair_design leaves
    # a constant net alone, which left its 17,900 loads on one wire. The
    # analysis is lifted while the nets are repaired.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design
    detailed_placement
    read_constraints func

    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap -repair_tns 50
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    global_connect
    check_supplies $block
    foreach net {VDD VSS} {
        check_power_grid -net $net -dont_require_terminals
    }

    write_db $::env(PNR_DIR)/3_place.odb

    save_image -width 1600 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(PNR_DIR)/reports/3_place.png

    exit
}

# ------------------------------------------------------------------------------
# Placed congestion
# ------------------------------------------------------------------------------

# A global route of the placed design, not kept in the database
if {$step eq "congestion"} {
    save_image -width 1600 \
        -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(PNR_DIR)/reports/3_place_congestion.png

    utl::teeFileBegin $::env(PNR_DIR)/reports/3_place_congestion.rpt
    global_route -allow_congestion -verbose \
        -congestion_report_file $::env(PNR_DIR)/reports/3_place_overflow.rpt
    utl::teeFileEnd
    exit
}

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

# Setup at the slow corner, hold at both
estimate_parasitics -placement

set report $::env(PNR_DIR)/reports/3_place_$mode.rpt
set slow   [sta::find_scene slow]
set fast   [sta::find_scene fast]
set lines  [list [format "%-6s %-9s %12s %12s" mode check "slack (ps)" "TNS (ps)"]]
foreach {check scene bound} [list "setup SS" $slow max "hold SS" $slow min "hold FF" $fast min] {
    set slack [expr {[sta::worst_slack_scene $scene $bound] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene $bound] * 1e12}]
    lappend lines [format "%-6s %-9s %12.1f %12.1f" $mode $check $slack $tns]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -scenes slow -path_delay max -group_path_count 5 -format end   >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end   >> $report
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -scenes fast -path_delay min -fields {slew capacitance fanout} >> $report

# The clock nets have no tree yet, so most of these are theirs.
set checks $::env(PNR_DIR)/reports/3_place_${mode}_checks.rpt
report_check_types -violators -scenes slow  > $checks
report_check_types -violators -scenes fast >> $checks
