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

proc flavour {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> name]} {
        return ""
    }
    return $name
}

# The cell one flavour slower (step -1) or faster (step 1) in the order RVT,
# LVT, SLVT, none past either end or where the libraries lack it
proc other_flavour {master step} {
    set index [lsearch {R L SL} [flavour $master]]
    if {$index < 0} {
        return ""
    }
    set next [lindex {R L SL} [expr {$index + $step}]]
    if {$next eq ""} {
        return ""
    }
    set cell "[footprint $master]_ASAP7_75t_$next"
    if {[get_lib_cells -quiet */$cell] eq ""} {
        return ""
    }
    return $cell
}

# Pins over the slew limit, as report_check_types lists them
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set lines [split [utl::teeStringEnd] \n]
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins [get_pins $pin]
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        utl::error FLW 84 "[llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
    }
    return $pins
}

proc pin_by_name {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 85 "pin $name found [llength $pin] times"
    }
    return $pin
}

# Driving cell pin of a pin's net, none for a port
proc driver_of {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    if {[$pin is_driver]} {
        return $pin
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[$other is_driver]} {
            return $other
        }
    }
    return ""
}

# Slack lines as report_slack writes them, then the pins over the slew limit
proc slack_lines {file} {
    report_slack $file func
    set channel [open $file r]
    set lines [read -nonewline $channel]
    close $channel
    return [format "%s\n%-6s %-9s %12d" $lines func "slew pins" [sta::max_slew_violation_count]]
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
    # is barred (the hold buffers' HB*xp67 cells). Those swaps are undone.
    set dropped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        set before [dict get $masters_before $name]
        if {[footprint [$inst getMaster]] ne [footprint $before]} {
            replace_cell $name [$before getName]
            incr dropped
        }
    }

    # Hold by slower flavours
    # A hold miss left by the route is mended by moving a cell of its data
    # path to the next slower flavour, RVT being the slowest. A cell moves
    # only while its setup slack at SS keeps the guard, so that no setup
    # path is lost for a hold path.
    set hold_target  5
    set setup_guard  30
    set hold_moves   0
    for {set round 1} {$round <= 30} {incr round} {
        # Path objects go stale once a cell changes, so the drivers along
        # each path are taken by name first. The path's pins run from the
        # endpoint back into the launching clock tree, which is left alone.
        set paths {}
        foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
                         -group_path_count 20000 -endpoint_path_count 1] {
            set drivers {}
            foreach pin [[$end path] pins] {
                if {[sta::is_clock $pin]} break
                if {![$pin is_top_level_port] && [$pin is_driver]} {
                    lappend drivers [get_full_name $pin]
                }
            }
            lappend paths $drivers
        }
        set moved 0
        set touched [dict create]
        foreach drivers $paths {
            set best ""
            set best_slack $setup_guard
            foreach name $drivers {
                set pin  [pin_by_name $name]
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[dict exists $touched [$inst getName]]} {
                    set best ""
                    break
                }
                set cell [other_flavour [$inst getMaster] -1]
                if {$cell eq ""} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "INF" && $slack > $best_slack} {
                    set best       $inst
                    set best_cell  $cell
                    set best_slack $slack
                }
            }
            if {$best eq ""} continue
            dict set touched [$best getName] 1
            replace_cell [$best getName] $best_cell
            incr moved
        }
        incr hold_moves $moved
        if {$moved == 0} break
    }

    # Slew by faster drivers
    # A driver whose net breaks the slew limit moves to the next faster
    # flavour while its hold slack at FF keeps the guard.
    set hold_guard   10
    set slew_moves   0
    foreach pin [slew_violators] {
        set driver [driver_of $pin]
        if {$driver eq "" || [sta::is_clock $driver]} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        set cell [other_flavour [$inst getMaster] 1]
        if {$cell eq ""} continue
        set slack [get_property $driver slack_min]
        if {$slack ne "INF" && $slack < $hold_guard} continue
        replace_cell [$inst getName] $cell
        incr slew_moves
    }

    set chosen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        if {[$inst getMaster] eq [dict get $masters_before $name]} continue
        lappend chosen "$name [[$inst getMaster] getName]"
    }
    set channel [open $swaps w]
    puts $channel [join $chosen \n]
    close $channel

    set channel [open $report w]
    puts $channel [join [list \
        "Before repair, extracted wires of 5_route.odb" $slack_before "" \
        [format "%-30s %8d" "threshold swaps chosen" [llength $chosen]] \
        [format "%-30s %8d" "swaps to another layout undone" $dropped] \
        [format "%-30s %8d" "cells slowed for hold" $hold_moves] \
        [format "%-30s %8d" "drivers sped up for slew" $slew_moves] ""] \n]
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
    # Register names hold escaped brackets, which a list split would take off.
    if {![regexp {^(\S+) (\S+)$} $line -> name cell]} {
        utl::error FLW 81 "swap line '$line' is not an instance and a cell"
    }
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
