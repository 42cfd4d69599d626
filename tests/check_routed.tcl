# ==============================================================================
# check_routed.tcl : routing layers, macros and pins of the final block
# ==============================================================================

# Signals on M2 to M7, with M1 only where a wire meets a cell pin. M8 and M9
# carry VDD and VSS only.
set signal_layers {M2 M3 M4 M5 M6 M7}
set power_layers  {M8 M9}
set power_nets    {VDD VSS}

# ------------------------------------------------------------------------------
# Floorplan items
# ------------------------------------------------------------------------------

# The floorplan check reads the database and judges macros, pins and chains.
# Its lines are kept aside and only the macro and pin items are taken over,
# because the utilization it checks counts the fillers after routing.
if {![info exists ::env(CHECK_SETTINGS)]} {
    set ::env(CHECK_SETTINGS) Makefile
}
if {![file exists $::env(CHECK_DB)]} {
    puts "FAIL  database: $::env(CHECK_DB) is missing"
    puts "routed check: 0 passed, 1 failed"
    exit 1
}
namespace eval floorplan {
    variable lines {}
    proc puts {args} {
        variable lines
        lappend lines [lindex $args end]
    }
    proc exit {args} {
        return -code return
    }
    source tests/check_floorplan.tcl
}

source [file join [file dirname [info script]] checks.tcl]

set taken 0
foreach line $floorplan::lines {
    if {[regexp {^(PASS|FAIL)  ((macro|journal bank|pins)[^:]*): (.*)$} $line -> verdict item - detail]} {
        check $item [expr {$verdict eq "PASS"}] $detail
        incr taken
    }
}
check "floorplan items" [expr {$taken >= 10}] "$taken macro and pin items taken from tests/check_floorplan.tcl"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Layers that a wire shape touches: its own, or both ends of a via
proc shape_layers {shape layer} {
    if {![$shape isVia]} {
        return [list [$layer getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set length     [dict create]
set vias       [dict create]
set off_layer  {}
set loose_m1   {}
set unrouted   {}
set routed     0
set iterator   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set piece      [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    incr routed

    set pins ""
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape  [$piece cget -shape]
            set layers [shape_layers $shape [$piece cget -layer]]
            if {[$shape isVia]} {
                dict incr vias [join $layers /]
            } else {
                dict incr length [lindex $layers 0] [expr {max([$shape getDX], [$shape getDY])}]
            }
            foreach name $layers {
                if {$name ni $signal_layers && $name ne "M1"} {
                    lappend off_layer "[$net getName] on $name"
                }
            }
            if {$layers eq "M1"} {
                if {$pins eq ""} {
                    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
                }
                set touching 0
                foreach box $pins {
                    if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax] &&
                        [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
                        set touching 1
                        break
                    }
                }
                if {!$touching} {
                    lappend loose_m1 [$net getName]
                }
            }
        }
    }
}

puts [format "%-6s %14s" layer "signal wire (um)"]
foreach name [lsort -dictionary [dict keys $length]] {
    puts [format "%-6s %14.1f" $name [um [dict get $length $name]]]
}
puts [format "%-6s %14s" via count]
foreach name [lsort -dictionary [dict keys $vias]] {
    puts [format "%-6s %14d" $name [dict get $vias $name]]
}

check "routed nets" [expr {$routed > 0 && $unrouted eq {}}] \
    [expr {$unrouted eq {} ? "$routed signal nets routed" : "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] nets without a wire, first [lindex $unrouted 0]"}]
check "signal layers" [expr {$routed > 0 && $off_layer eq {}}] \
    [expr {$routed == 0 ? "no routed net" : $off_layer eq {} ? "signal wires on M1 to M7 only" : "[llength $off_layer] shapes off M1 to M7, first [lindex $off_layer 0]"}]
check "M1 at pins" [expr {$routed > 0 && $loose_m1 eq {}}] \
    [expr {$routed == 0 ? "no routed net" : $loose_m1 eq {} ? "every M1 shape of a signal wire touches a pin of its net" : "[llength $loose_m1] M1 shapes away from the pins, first on [lindex $loose_m1 0]"}]

# ------------------------------------------------------------------------------
# Power layers
# ------------------------------------------------------------------------------

set strays {}
set straps [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach name $layers {
                if {$name ni $power_layers} continue
                if {[$net getName] ni $power_nets} {
                    lappend strays "[$net getName] on $name"
                } else {
                    dict incr straps "[$net getName] $name"
                }
            }
        }
    }
}
set found [lsort [dict keys $straps]]
check "M8 and M9 power only" [expr {$strays eq {} && [llength $found] == 4}] \
    [expr {$strays eq {} ? "shapes on M8 and M9: [join [lmap key $found {format "%s %d" $key [dict get $straps $key]}] {, }]" : \
        "[llength $strays] shapes of other nets, first [lindex $strays 0]"}]

finish routed
