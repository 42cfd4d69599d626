# ==============================================================================
# views_abstract.tcl : LEF abstract of the final block
# ==============================================================================

set_thread_count $::env(THREADS)

read_db $::env(PNR_DIR)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [expr {double([$tech getDbUnitsPerMicron])}]
set lef   $::env(VIEWS_DIR)/$::env(DESIGN).lef

set obstructed   {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The abstract writer turns the whole special wiring of VDD and VSS into pin
# shapes, rails and via stacks included. Only the M8 and M9 straps, which the
# bumps land on, are kept for the pins, in this session alone. Everything
# below them is inside the M1 to M7 obstructions.
foreach name {VDD VSS} {
    set net    [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni $supply_layers} continue
            lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        odb::dbSBox_create $wire {*}$strap STRIPE
    }
    utl::info FLW 210 "$name: [llength $straps] straps on [join $supply_layers { and }] kept as pin shapes"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every occupied layer is obstructed over the whole die. Of these, only M1 to
# M7 are kept: M8 and M9 hold nothing but the supply pins, and the implant
# layers mean nothing to a router.
write_abstract_lef -bloat_occupied_layers $lef.full

set input  [open $lef.full]
set output [open $lef w]
set in_obstruction 0
set keep 1
while {[gets $input line] >= 0} {
    if {[regexp {^  OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $obstructed}]
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $lef.full

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The abstract is read back and held to the database: size, every signal pin
# on its layer and box, supply pins on M8 and M9 only, and one obstruction
# over the die on each of M1 to M7.
set die  [$block getDieArea]
set size [format "%g BY %g" [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]]

# One pass over the lines: the size, each pin's layers and rectangles, and
# the obstruction layers with their rectangles
set pins        {}
set obstruction {}
set section     ""
set layer       ""
set file [open $lef]
while {[gets $file line] >= 0} {
    if {[regexp {^  SIZE (.*) ;$} $line -> written]} {
        continue
    } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
        set section pin
        dict set pins $name {use "" rects {}}
    } elseif {[regexp {^  OBS$} $line]} {
        set section obstruction
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {$section eq "pin" && [regexp {USE (\S+) ;} $line -> use]} {
        dict set pins $name use $use
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "obstruction"} {
            dict set obstruction $layer {}
        }
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$section eq "pin"} {
            dict update pins $name pin { dict lappend pin rects [list $layer $x0 $y0 $x1 $y1] }
        } elseif {$section eq "obstruction"} {
            dict lappend obstruction $layer [list $x0 $y0 $x1 $y1]
        }
    }
}
close $file

set errors {}
if {![info exists written] || $written ne $size} {
    lappend errors "size is '[expr {[info exists written] ? $written : {none}}]', the die $size"
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend errors "$name is missing"
        continue
    }
    set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / $scale}
    }]]
    set rects [dict get $pins $name rects]
    if {[llength $rects] != 1} {
        lappend errors "$name has [llength $rects] shapes"
        continue
    }
    set got [lindex $rects 0]
    if {[lindex $got 0] ne [lindex $want 0]} {
        lappend errors "$name is on [lindex $got 0], placed on [lindex $want 0]"
        continue
    }
    foreach a [lrange $got 1 end] b [lrange $want 1 end] {
        if {abs($a - $b) > 0.5 / $scale} {
            lappend errors "$name is at [lrange $got 1 end], placed at [lrange $want 1 end]"
            break
        }
    }
}

foreach name {VDD VSS} use {POWER GROUND} {
    if {![dict exists $pins $name]} {
        lappend errors "supply pin $name is missing"
        continue
    }
    if {[dict get $pins $name use] ne $use} {
        lappend errors "$name is USE [dict get $pins $name use], not $use"
    }
    set layers [lsort -unique [lmap rect [dict get $pins $name rects] { lindex $rect 0 }]]
    if {$layers ne $supply_layers} {
        lappend errors "$name has shapes on [join $layers {, }], expected [join $supply_layers { and }]"
    }
}

if {[dict size $pins] != [llength [$block getBTerms]] + 2} {
    lappend errors "[dict size $pins] pins, expected [llength [$block getBTerms]] ports and two supplies"
}

set outline [list 0 0 {*}[lindex [split $size] 0] [lindex [split $size] 2]]
if {[dict keys $obstruction] ne $obstructed} {
    lappend errors "obstructions on [join [dict keys $obstruction] {, }], expected [join $obstructed {, }]"
}
dict for {layer rects} $obstruction {
    if {$rects ne [list $outline]} {
        lappend errors "$layer is obstructed by $rects, not the die"
    }
}

if {[llength $errors] > 0} {
    foreach error $errors {
        utl::warn FLW 211 $error
    }
    utl::error FLW 212 "[llength $errors] faults in the abstract $lef"
}
utl::info FLW 213 "$lef: $size um, [expr {[dict size $pins] - 2}] signal pins as placed, VDD and VSS on\
                   [join $supply_layers { and }], obstructions on [join $obstructed {, }]"
