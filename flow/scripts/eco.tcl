# ==============================================================================
# eco.tcl : timing repair and reroute of the routed database
# ==============================================================================

source flow/scripts/stage.tcl

# ECO_SKIP_DETAIL=1 stops before the detailed route, which needs about 45 GB
# on this design. The database is then written as 5_2_eco_nodrt.odb and the
# stage fails, so that an unrouted result never stands for 5_2_eco.odb.
set skip_detail 0
if {[info exists ::env(ECO_SKIP_DETAIL)] && $::env(ECO_SKIP_DETAIL) ne ""} {
    if {$::env(ECO_SKIP_DETAIL) ni {0 1}} {
        utl::error FLW 70 "ECO_SKIP_DETAIL must be 0 or 1, not '$::env(ECO_SKIP_DETAIL)'"
    }
    set skip_detail $::env(ECO_SKIP_DETAIL)
}

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

set input $::env(PNR_DIR)/5_route.odb
if {![file exists $input]} {
    utl::error FLW 71 "routed database $input is missing"
}
read_db $input
set block [ord::get_db_block]

# An unrouted database would leave every net to the detailed router.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    utl::error FLW 72 "$input holds no detailed routing"
}

set ::clock_tree_built 1
read_constraints func
set_rc
set_dont_use $::env(DONT_USE_CELLS)

extract_corners $::env(PNR_DIR)/5_route.spef

# Slack lines as report_slack writes them
proc slack_lines {file} {
    report_slack $file func
    set channel [open $file r]
    set lines [read -nonewline $channel]
    close $channel
    return $lines
}

set report $::env(PNR_DIR)/reports/[expr {$skip_detail ? "5_2_eco_nodrt" : "5_2_eco"}].rpt
set slack_before [slack_lines $report]

# ------------------------------------------------------------------------------
# State before repair
# ------------------------------------------------------------------------------

# The threshold flavours of a cell share one layout, so a swap between them
# keeps its wires.
proc footprint {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
    return $cell
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The resizer times the nets that it changes without wire parasitics
# (EST-0027), and every other net on the extraction.
global_route -start_incremental

repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin 0 -max_iterations 200 -verbose

# Hold repair that runs out of buffers keeps what it inserted.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose} message]} {
    if {$message ne "RSZ-0060"} {
        error $message
    }
    utl::warn FLW 73 "hold repair stopped at its buffer limit (RSZ-0060)"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that kept their footprint are locked, so that only new and resized
# cells move. Unlocked, legalization of a trial's hold buffers moved 41,145
# cells of the routed design.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [footprint $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 74 "$changed cells new, resized or moved, [dict size $touched] nets changed, $unwired of them lose their wires"

global_route -end_incremental -verbose
global_connect
check_supplies $block

# ------------------------------------------------------------------------------
# Unrouted result
# ------------------------------------------------------------------------------

# Slack before and after, then the counts of the round
proc write_report {file before after counts} {
    set channel [open $file w]
    puts $channel [join [list {*}$before "" {*}$after "" {*}$counts] \n]
    close $channel
}

if {$skip_detail} {
    write_db $::env(PNR_DIR)/5_2_eco_nodrt.odb
    set slack_after [slack_lines $report]
    write_report $report \
        [list "Before repair, extracted wires of 5_route.odb" $slack_before] \
        [list "After repair, before detailed route (changed nets without wire parasitics)" $slack_after] \
        [list [format "%-30s %8d" "cells new, resized or moved" $changed] \
              [format "%-30s %8d" "nets without wires" $unwired] \
              [format "%-30s %8s" "detailed route" skipped]]
    utl::error FLW 75 "detailed route skipped (ECO_SKIP_DETAIL=1): 5_2_eco_nodrt.odb written, 5_2_eco.odb not"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Threads, layers and the bound of two passes are those of the route stage.
proc route_detail {} {
    set_thread_count 6
    detailed_route \
        -output_drc           $::env(PNR_DIR)/reports/5_2_eco_drc.rpt \
        -output_maze          $::env(PNR_DIR)/logs/5_2_eco_maze.log \
        -drc_report_iter_step 1 \
        -droute_end_iter      1 \
        -verbose              1
}

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. That net loses its wires too and the
# route runs again, up to five times. The names are taken from the router's
# own lines. The unchanged R19 probe database stopped so after five minutes,
# on one register input.
set retried {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_detail} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$message ne "DRT-1231"} {
        error $message
    }
    if {$attempt == 5} {
        utl::error FLW 79 "detailed route stopped with DRT-1231 five times"
    }
    set found {}
    foreach line [split $route_log \n] {
        if {![regexp -nocase {DRT-1231|access point} $line]} continue
        foreach token [regexp -all -inline {\S+} [regsub -all {[(),;'"]} $line " "]] {
            set token [string trimright $token .]
            set net [$block findNet $token]
            if {$net eq "NULL" && [string first / $token] > 0} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $found} {
                lappend found [$net getName]
            }
        }
    }
    if {[llength $found] == 0} {
        utl::error FLW 76 "detailed route stopped with DRT-1231 and its lines name no signal net"
    }
    foreach name $found {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    lappend retried {*}$found
    utl::info FLW 77 "detailed route stopped with DRT-1231; [llength $found] nets lose their wires and the route runs again: [join $found { }]"
}
set violations [detailed_route_num_drvs]
utl::info FLW 78 "detailed route leaves $violations violations"

check_antennas -report_file $::env(PNR_DIR)/reports/5_2_eco_antennas.rpt
write_db $::env(PNR_DIR)/5_2_eco.odb

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
extract_corners $::env(PNR_DIR)/5_2_eco.spef
set slack_after [slack_lines $report]
write_report $report \
    [list "Before repair, extracted wires of 5_route.odb" $slack_before] \
    [list "After detailed route, extracted wires of 5_2_eco.odb" $slack_after] \
    [list [format "%-30s %8d" "cells new, resized or moved" $changed] \
          [format "%-30s %8d" "nets without wires" $unwired] \
          [format "%-30s %8d" "nets unwired after DRT-1231" [llength $retried]] \
          [format "%-30s %8d" "detailed route violations" $violations]]
