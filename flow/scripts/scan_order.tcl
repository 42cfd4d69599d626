# ==============================================================================
# scan_order.tcl : scan chains reordered by clock leaf after the trees
# ==============================================================================

# A chain stitched by location passes between leaves of the clock tree at
# almost every hop, so each hop carries the skew between two branches and
# needs hold buffers. Once the trees exist the core-domain flops of all
# chains are split into one region of the core for each chain, and each
# region is put in order leaf by leaf, so that a leaf's flops mostly stay
# together. Ordered as one pool over the whole core, the chains crossed it
# between arrival bins and added 112 mm of scan wire (R19). The flops of the
# smaller domains that head two chains are reordered within their segment.
# Chains keep their lockups and lengths. The clocks must be propagated and
# the parasitics estimated.

proc order_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Scan loads of a net, through any buffer that repair has put in
proc order_scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend loads [list lockup $inst]
        } elseif {[order_is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[order_scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

proc order_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Nearest-neighbour walk over items {object x y} from a point
proc order_walk {items here} {
    set order {}
    while {[llength $items] > 0} {
        set best     0
        set distance 1e18
        set index    0
        foreach item $items {
            set d [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
            if {$d < $distance} {
                set distance $d
                set best     $index
            }
            incr index
        }
        set item  [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set here [lrange $item 1 2]
    }
    return $order
}

# Earliest arrival over both corners, that is, at the fast one
proc order_arrival {flop} {
    get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise
}

proc order_segment {flops} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # Leaves are taken from the latest clock arrival to the earliest, in bins
    # of 10 ps at the fast corner, so that a hop between leaves never
    # captures more than a bin later than it launches. The slow corner's
    # order differs, since the clock gates are RVT and the buffers SLVT.
    set bins [dict create]
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach flop $members {
            lassign [order_location $flop] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $members]
        set bin   [expr {int(floor([order_arrival [lindex $members 0]] / 10.0))}]
        dict lappend bins $bin [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
    }

    set here  [order_location [lindex $flops 0]]
    set order {}
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
        foreach leaf [order_walk [dict get $bins $bin] $here] {
            set items  [lmap flop [dict get $leaves $leaf] {list $flop {*}[order_location $flop]}]
            set walked [order_walk $items $here]
            lappend order {*}$walked
            set here [order_location [lindex $walked end]]
        }
    }
    return $order
}

# Hops whose two flops hang on different leaves
proc order_crossings {segments} {
    set count 0
    foreach segment $segments {
        set previous ""
        foreach flop [lindex $segment 0] {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr count
            }
            set previous $leaf
        }
    }
    return $count
}

# One region for each chain, found by halving the flops at the median of the
# longer side, with the chains' lengths as the counts
proc order_regions {flops lengths} {
    if {[llength $lengths] == 1} {
        return [list $flops]
    }
    set half   [expr {[llength $lengths] / 2}]
    set first  [tcl::mathop::+ {*}[lrange $lengths 0 [expr {$half - 1}]]]
    set points [lmap flop $flops {list $flop {*}[order_location $flop]}]
    set xs     [lmap point $points {lindex $point 1}]
    set ys     [lmap point $points {lindex $point 2}]
    set wide   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall   [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points] {
        lindex $point 0
    }]
    return [concat \
        [order_regions [lrange $sorted 0 [expr {$first - 1}]] [lrange $lengths 0 [expr {$half - 1}]]] \
        [order_regions [lrange $sorted $first end] [lrange $lengths $half end]]]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set order_block [ord::get_db_block]
set chains {}
for {set chain 0} {[$order_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net      [[$order_block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {}
    set flops    {}
    for {set hop 0} {1} {incr hop} {
        if {$hop > 100000} {
            utl::error FLW 131 "scan_order: chain $chain does not end"
        }
        set loads [order_scan_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 132 "scan_order: chain $chain has [llength $loads] scan loads on [$net getName]"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "flop"} {
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "lockup"} {
            lappend segments [list $flops [$object findITerm D]]
            set flops {}
            set net [[$object findITerm Q] getNet]
        } else {
            # The port buffer, if the flow put one in, stays at the port.
            set entry  $object
            set driver [[$object getNet] getFirstOutput]
            if {$driver ne "NULL" && [order_is_buffer [$driver getInst]]
                && [[$object getNet] getITermCount] == 1} {
                set entry [[$driver getInst] findITerm A]
            }
            lappend segments [list $flops $entry]
            break
        }
        if {$net eq "NULL"} {
            utl::error FLW 133 "scan_order: chain $chain breaks at [$object getName]"
        }
    }
    lappend chains $segments
}
if {$chains eq {}} {
    utl::error FLW 134 "scan_order: the design has no scan_in port"
}

# Arrivals that are all equal mean clocks that are not propagated.
set arrivals {}
foreach segments $chains {
    foreach segment $segments {
        lappend arrivals [order_arrival [lindex $segment 0 0]] [order_arrival [lindex $segment 0 end]]
    }
}
if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] < 1.0} {
    utl::error FLW 136 "scan_order: every clock arrival is the same, so the clocks are not propagated"
}

set before 0
foreach segments $chains {
    incr before [order_crossings $segments]
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# The last segment of every chain is in the core domain.
set pool    {}
set lengths {}
foreach segments $chains {
    set flops [lindex $segments end 0]
    lappend pool {*}$flops
    lappend lengths [llength $flops]
}
set ordered_pool {}
foreach region [order_regions $pool $lengths] {
    lappend ordered_pool {*}[order_segment $region]
}
set pool $ordered_pool

set ordered {}
set taken   0
foreach segments $chains length $lengths {
    set new_segments {}
    foreach segment [lrange $segments 0 end-1] {
        lassign $segment flops entry
        lappend new_segments [list [end_off_synchronizer [order_segment $flops]] $entry]
    }
    set piece [lrange $pool $taken [expr {$taken + $length - 1}]]
    incr taken $length
    lappend new_segments [list [end_off_synchronizer $piece] [lindex $segments end 1]]
    lappend ordered $new_segments
}

# Each segment keeps the net that fed its first scan input.
set starts {}
foreach segments $chains {
    lappend starts [lmap segment $segments {[[lindex $segment 0 0] findITerm SI] getNet}]
}

set old_nets {}
foreach segments $ordered nets $starts {
    foreach segment $segments net $nets {
        lassign $segment flops entry
        foreach flop $flops {
            set pin [$flop findITerm SI]
            lappend old_nets [[$pin getNet] getName]
            $pin disconnect
        }
    }
}
foreach segments $ordered nets $starts {
    foreach segment $segments net $nets {
        lassign $segment flops entry
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        lappend old_nets [[$entry getNet] getName]
        $entry disconnect
        $entry connect $net
    }
}

# Buffers that fed only a scan input now drive nothing.
set removed 0
while {$old_nets ne {}} {
    set next {}
    foreach name [lsort -unique $old_nets] {
        set net [$order_block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getBTermCount] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![order_is_buffer [$driver getInst]]} continue
        set inst [$driver getInst]
        lappend next [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set old_nets $next
}

set after 0
foreach segments $ordered {
    incr after [order_crossings $segments]
}
utl::info FLW 135 "scan_order: [llength $chains] chains, hops between clock leaves $before before and $after after, $removed buffers removed"
