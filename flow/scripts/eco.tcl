# ==============================================================================
# eco.tcl : threshold swaps on the routed database
# ==============================================================================

source flow/scripts/stage.tcl

# ECO_STEP: choose (the swaps, timed on the extracted wires) or apply (the
# swaps on the routed database as read, to 5_2_eco)
set step   $::env(ECO_STEP)
set input  $::env(PNR_DIR)/5_route.odb
set swaps  $::env(PNR_DIR)/5_2_eco_swaps.txt
set report $::env(PNR_DIR)/reports/5_2_eco.rpt

if {![file exists $input]} {
    utl::error FLW 71 "routed database $input is missing"
}
read_db $input
set block [ord::get_db_block]

# The threshold flavours of a cell share one layout, so a swap between them
# keeps its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} cell
    return $cell
}

# Slack lines as report_slack writes them
proc slack_lines {file} {
    report_slack $file func
    set channel [open $file r]
    set lines [read -nonewline $channel]
    close $channel
    return $lines
}

# ------------------------------------------------------------------------------
# Swaps chosen
# ------------------------------------------------------------------------------

# Setup is repaired by threshold swaps alone, which keep every cell's layout
# and so every wire. A repair with buffers and new sizes needs the changed
# nets routed again, and the detailed router then passed 57 GB on the
# routed design and was stopped by the kernel (R21).
#
# The repair runs in a session of its own, whose database is not kept. With
# no incremental global route open, the global router's callback on a swapped
# cell crashed (signal 11 in grt::GlobalRouter::addDirtyNet), and with one
# open, the wires of the 7,660 nets at swapped cells were taken off (R21).
if {$step eq "choose"} {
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
    set slack_before [slack_lines $report]

    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [$inst getMaster]
    }

    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -setup_margin 0 \
        -max_iterations 200 -verbose

    # The swap may also pick a cell of another layout where the same flavour
    # is barred (the hold buffers' HB*xp67 cells). Those swaps are dropped.
    set chosen  {}
    set dropped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        set before [dict get $masters_before $name]
        if {[$inst getMaster] eq $before} continue
        if {[footprint [$inst getMaster]] ne [footprint $before]} {
            incr dropped
            continue
        }
        lappend chosen "$name [[$inst getMaster] getName]"
    }
    set channel [open $swaps w]
    puts $channel [join $chosen \n]
    close $channel

    set channel [open $report w]
    puts $channel [join [list \
        "Before repair, extracted wires of 5_route.odb" $slack_before "" \
        [format "%-30s %8d" "threshold swaps chosen" [llength $chosen]] \
        [format "%-30s %8d" "swaps to another layout dropped" $dropped] ""] \n]
    close $channel
    exit
}

# ------------------------------------------------------------------------------
# Swaps applied
# ------------------------------------------------------------------------------

set db      [ord::get_db]
set channel [open $swaps r]
set applied 0
foreach line [split [read -nonewline $channel] \n] {
    lassign $line name cell
    set inst   [$block findInst $name]
    set master [$db findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL" || [footprint $master] ne [footprint [$inst getMaster]]} {
        utl::error FLW 80 "swap line '$line' names no instance and cell of one layout"
    }
    $inst swapMaster $master
    incr applied
}
close $channel

# Every net keeps its wires.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
if {$unwired > 0} {
    utl::error FLW 82 "$unwired nets have no wires after the swaps"
}
utl::info FLW 74 "$applied cells swapped to another threshold flavour, every wire kept"

write_db $::env(PNR_DIR)/5_2_eco.odb

# The swaps leave the wires as extracted.
set ::clock_tree_built 1
read_constraints func
set_rc
read_spef -corner slow $::env(PNR_DIR)/5_route.spef
read_spef -corner fast $::env(PNR_DIR)/5_route.spef
set slack_after [slack_lines $::env(PNR_DIR)/reports/5_2_eco_after.rpt]
set channel [open $report a]
puts $channel [join [list "After the threshold swaps, same wires" $slack_after] \n]
close $channel
