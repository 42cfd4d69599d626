# ==============================================================================
# clock_slew.tcl : clock-pin slew at the typical corner, by the net that
#                  drives the pins
# ==============================================================================

# CLOCK_SLEW_DB: database; CLOCK_SLEW_WIRES: placement, global_routing (the
# guides stored in the database) or a SPEF file; CLOCK_SLEW_LIMIT: ps
# (default 60, the sign-off limit at the typical corner). Prints every net
# with a register or macro clock pin over the limit, worst first: its driver,
# sinks, pins over the limit, worst slew and the net's bounding box.

# CLOCK_SLEW_CORNER: the corner read (default typical, the sign-off's corner
# for this limit; slow or fast for a comparison)
set ::env(SESSION_CORNER) [expr {[info exists ::env(CLOCK_SLEW_CORNER)] ? $::env(CLOCK_SLEW_CORNER) : "typical"}]
source [file join [file dirname [info script]] session.tcl]
open_stage $::env(CLOCK_SLEW_DB)
set block [ord::get_db_block]
# The fitted signal wire of the later stages (set_rc in stage.tcl)
stage_rc 4.457E-02 2.252E-01

set wires $::env(CLOCK_SLEW_WIRES)
switch $wires {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef $wires }
}
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock pins of registers and macros, by the net that drives them
set pins  [all_registers -clock_pins]
set nets  [dict create]
set db_nets [dict create]
set total 0
set over  0
set worst 0.0
foreach pin $pins {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF"} {
            set slew [expr {max($slew, $value)}]
        }
    }
    incr total
    set sta_net [get_nets -of_objects $pin]
    set net [get_full_name $sta_net]
    if {![dict exists $nets $net]} {
        dict set nets $net [list 0 0 0.0]
        dict set db_nets $net [sta::sta_to_db_net $sta_net]
    }
    lassign [dict get $nets $net] sinks high top
    incr sinks
    if {$slew > $limit} {
        incr high
        incr over
    }
    dict set nets $net [list $sinks $high [expr {max($top, $slew)}]]
    set worst [expr {max($worst, $slew)}]
}

set rows {}
dict for {net entry} $nets {
    lassign $entry sinks high top
    if {$high == 0} continue
    set dbnet  [dict get $db_nets $net]
    set driver [$dbnet getFirstOutput]
    set cell   [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set box    [$dbnet getTermBBox]
    lappend rows [list $top $net $cell [$dbnet getITermCount] $sinks $high \
        [format "%.1f %.1f %.1f %.1f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
puts [format "clock pins %d, over %.1f ps at %s: %d, worst %.1f ps (%s)" $total $limit $::env(SESSION_CORNER) $over $worst $wires]
puts [format "%-8s %-40s %-22s %6s %6s %6s  %s" "worst" "net" "driver" "pins" "sinks" "over" "box (um)"]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row top net cell count sinks high box
    puts [format "%-8.1f %-40s %-22s %6d %6d %6d  %s" $top $net $cell $count $sinks $high $box]
}
