# ==============================================================================
# eco.tcl : threshold swaps on the routed database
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

set cells_before   [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is repaired by threshold swaps alone, which keep every cell's layout
# and so every wire. A repair with buffers and new sizes needs the changed
# nets routed again, and the detailed router then passed 57 GB on the
# routed design and was stopped by the kernel (R21). The incremental global
# route must be open while cells are swapped, or the swap callback of the
# global router crashes (signal 11 in grt::GlobalRouter::addDirtyNet). It is
# never closed, since closing it took the wires off the 7,660 nets at
# swapped cells (R21).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -setup_margin 0 -max_iterations 200 -verbose

# ------------------------------------------------------------------------------
# Wires kept
# ------------------------------------------------------------------------------

# The swap may also pick a cell of another layout where the same flavour
# of the cell is barred (the hold buffers' HB*xp67 cells). Those cells get
# their own master back.
set db       [ord::get_db]
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [footprint $inst]} {
        $inst swapMaster [$db findMaster [dict get $masters_before $name]]
        incr reverted
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        utl::error FLW 79 "repair added $name, whose nets have no wires"
    }
    lassign [dict get $cells_before $name] cell location orient
    if {$cell ne [footprint $inst] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        utl::error FLW 80 "repair changed the layout of $name"
    }
    if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
        incr changed
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        utl::error FLW 81 "repair changed the pins of net $name"
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unwired
    }
}
if {$unwired > 0} {
    utl::error FLW 82 "$unwired nets lost their wires in the repair"
}
utl::info FLW 74 "$changed cells swapped to another threshold flavour, $reverted swaps to another layout undone, every wire kept"

write_db $::env(PNR_DIR)/5_2_eco.odb

set slack_after [slack_lines $report]
set channel [open $report w]
puts $channel [join [list \
    "Before repair, extracted wires of 5_route.odb" $slack_before "" \
    "After threshold swaps, same wires" $slack_after "" \
    [format "%-30s %8d" "cells swapped" $changed] \
    [format "%-30s %8d" "swaps to another layout undone" $reverted]] \n]
close $channel
