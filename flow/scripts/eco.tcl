# ==============================================================================
# eco.tcl : timing repair and reroute of the routed database
# ==============================================================================

source flow/scripts/stage.tcl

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

set report $::env(PNR_DIR)/reports/5_2_eco.rpt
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

# Hold repair that runs out of buffers keeps what it inserted. It may use
# the kit's delay cells, as in the tree stage.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose} message]} {
    if {$message ne "RSZ-0060"} {
        error $message
    }
    utl::warn FLW 73 "hold repair stopped at its buffer limit (RSZ-0060)"
}
set_dont_use $hold_cells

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
# Repaired database
# ------------------------------------------------------------------------------

# The detailed route runs in sessions of its own (eco_route.tcl): after a
# stop with DRT-1231, a second detailed_route in the same session started
# with 12 GB of the first still held (R19).
write_db $::env(PNR_DIR)/5_2_eco_repaired.odb

set slack_after [slack_lines $report]
set channel [open $report w]
puts $channel [join [list \
    "Before repair, extracted wires of 5_route.odb" $slack_before "" \
    "After repair, before detailed route (changed nets without wire parasitics)" $slack_after "" \
    [format "%-30s %8d" "cells new, resized or moved" $changed] \
    [format "%-30s %8d" "nets without wires" $unwired]] \n]
close $channel
