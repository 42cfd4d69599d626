# ==============================================================================
# clock_split.tcl : split the clock leaf nets whose sinks lie too far apart
# ==============================================================================

# A leaf net's slew is set by its wire: the tree builder's clusters of up to
# 40 um left a BUFx12 driving 13 sinks over 42 x 20 um at 86.2 ps at TT on
# the placement estimate, against the 60 ps limit, and at 89.6 ps at SS, so
# the corner hardly matters (R28). A net whose worst clock-pin slew at SS is over the limit
# gets a second driver of the driver's own cell, fed from the same net as
# the driver, so the sinks keep their tree level. The sinks are cut at the
# median along the longer side of their box, and each driver stands at the
# centre of its half. Nets still over the limit are split again, for at
# most the given rounds. Legalization is left to the caller.

proc split_clock_leaves {limit rounds} {
    set block  [ord::get_db_block]
    set split  0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        # Clock nets over the limit, with their worst sink slew
        set over [dict create]
        foreach pin [all_registers -clock_pins] {
            set slew 0.0
            foreach property {slew_max_rise slew_max_fall} {
                set value [get_property $pin $property]
                if {$value ne "" && $value ne "INF"} {
                    set slew [expr {max($slew, $value)}]
                }
            }
            if {$slew <= $limit} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {![dict exists $over $net] || [dict get $over $net] < $slew} {
                dict set over $net $slew
            }
        }
        set count 0
        dict for {net slew} $over {
            if {[split_clock_net $block $net $round]} {
                incr count
            } else {
                utl::warn FLW 161 [format "clock net %s at %.1f ps is not split: one sink, or no buffer drives it" \
                    [$net getName] $slew]
            }
        }
        utl::info FLW 160 "clock split round $round: [dict size $over] nets over $limit ps, $count split"
        incr split $count
        if {$count == 0} break
    }
    return $split
}

proc split_clock_net {block net round} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        return 0
    }
    set input  [$inst findITerm A]
    set source [$input getNet]
    if {$source eq "NULL"} {
        return 0
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    set kept   [lrange $sorted 0 [expr {$half - 1}]]
    set moved  [lrange $sorted $half end]

    set name     "[$inst getName]_split$round"
    set new_inst [odb::dbInst_create $block $master $name]
    set new_net  [odb::dbNet_create $block "[$net getName]_split$round"]
    $new_net setSigType CLOCK
    [$new_inst findITerm A] connect $source
    [$new_inst findITerm Y] connect $new_net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach {buffer group} [list $inst $kept $new_inst $moved] {
        set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
    }
    return 1
}
