# ==============================================================================
# clock_trim.tcl : delay stages ahead of early branches of the clock trees
# ==============================================================================

# The tree builder balances the gated branches against the free ones only
# coarsely: on the routed R24 run 1 the clk registers arrived between 452 and
# 621 ps at SS, and the worst setup paths lost 50 to 84 ps to it (a late
# gated launch against an early free capture, or the reverse). The placed
# estimate of the same tree read every register 33 ps earlier than the
# extraction, with a standard deviation of 9 ps, so the tree can be trimmed
# here.
#
# A register group is the set of registers that one cell of the tree drives.
# Each group below the target arrival needs the difference as extra delay.
# The delay goes in as whole buffer stages, as high in the tree as it can go
# without delaying any group past the target: a cell gets the stages that all
# the groups below it need, and its children share out the rest. Groups at or
# above the target are left alone, and the cells above the root's first
# branch are never delayed. The target is a high percentile of the group
# arrivals, so the few latest groups set it.

set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
if {$trim_master eq "NULL"} {
    utl::error FLW 150 "clock trim: BUFx4_ASAP7_75t_SL is not in the libraries"
}
set trim_percentile 0.90
set trim_passes     2
set trim_limit      8
set trim_slew       50.0

# Buffer, gate or sink
proc trim_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sink
    }
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        return buffer
    }
    return sink
}

proc trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Walks the tree below a net. Fills, per tree cell, its input pin, its
# children (tree cells) and its own register pins.
proc trim_walk {net parent} {
    upvar #0 ::trim_children children ::trim_sinks sinks ::trim_input input
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [trim_kind $inst]
        if {$kind eq "sink"} {
            dict lappend sinks $parent [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        # The SRAMs' own buffers are balanced after the trim, on their own.
        if {[string match clkbuf_ram_* [$inst getName]]} continue
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [trim_output $inst]
        if {$output eq ""} continue
        set name [$inst getName]
        dict lappend children $parent $name
        dict set input $name $iterm
        trim_walk [$output getNet] $name
    }
}

# Mean arrival in ps of each register group at SS
proc trim_groups {} {
    set groups {}
    dict for {cell pins} $::trim_sinks {
        set sum 0.0
        set count 0
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 155 "clock trim: no timing pin $name"
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count > 0} {
            dict set groups $cell [list [expr {$sum / $count}] $count]
        }
    }
    return $groups
}

# The earliest (min) or latest (max) group arrival at or below a cell, in
# ps, or 1e9 and -1e9 for a cell without registers below it
proc trim_extreme {cell bound} {
    upvar #0 ::trim_extremes extremes
    if {[dict exists $extremes $bound $cell]} {
        return [dict get $extremes $bound $cell]
    }
    set value [expr {$bound eq "min" ? 1e9 : -1e9}]
    if {[dict exists $::trim_groups $cell]} {
        set value [lindex [dict get $::trim_groups $cell] 0]
    }
    if {[dict exists $::trim_children $cell]} {
        foreach child [dict get $::trim_children $cell] {
            set value [tcl::mathfunc::$bound $value [trim_extreme $child $bound]]
        }
    }
    dict set extremes $bound $cell $value
    return $value
}

# One stage at a tree cell's input pin, placed on the cell
proc trim_add_stage {iterm name} {
    set block  [ord::get_db_block]
    set inst   [$iterm getInst]
    set parent [$iterm getNet]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::trim_master $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
}

# Top down: a cell takes the stages its whole subtree needs
proc trim_insert {cell above step} {
    set least [expr {max(0.0, $::trim_target - [trim_extreme $cell max])}]
    if {$least >= 1e8} {
        return
    }
    set need [expr {$least - $above}]
    set stages [expr {int(floor($need / $step + 0.3))}]
    set stages [expr {min($stages, $::trim_limit)}]
    if {$stages > 0 && $cell ne $::trim_root} {
        set iterm [dict get $::trim_input $cell]
        for {set index 0} {$index < $stages} {incr index} {
            trim_add_stage $iterm "clktrim_${::trim_count}"
            incr ::trim_count
        }
        set above [expr {$above + $stages * $step}]
    }
    # A cell that drives registers beside later branches gives its own
    # group the rest of its need through stages of its own.
    if {[dict exists $::trim_groups $cell] && [dict exists $::trim_children $cell]} {
        set own [expr {$::trim_target - [lindex [dict get $::trim_groups $cell] 0] - $above}]
        set stages [expr {min(int(floor($own / $step + 0.3)), $::trim_limit)}]
        if {$stages > 0} {
            set first [trim_split_group $cell "clktrim_${::trim_count}"]
            incr ::trim_count
            for {set index 1} {$index < $stages} {incr index} {
                trim_add_stage [$first findITerm A] "clktrim_${::trim_count}"
                incr ::trim_count
            }
        }
    }
    if {[dict exists $::trim_children $cell]} {
        foreach child [dict get $::trim_children $cell] {
            trim_insert $child $above $step
        }
    }
}

# One stage between a tree cell and its own registers, placed at their middle
proc trim_split_group {cell name} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $cell]
    set parent [[trim_output $inst] getNet]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::trim_master $name]
    set xs 0
    set ys 0
    set pins [dict get $::trim_sinks $cell]
    foreach pin $pins {
        lassign [split $pin /] owner term
        set iterm [[$block findInst $owner] findITerm $term]
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Top down: a cell whose every group is late by more than a stage moves up
# past the buffer that drives it, onto that buffer's input net. A buffer left
# without loads is removed.
proc trim_hoist {cell parent step} {
    set block [ord::get_db_block]
    if {$parent ni [list port $::trim_root] && [trim_extreme $cell min] < 1e8
        && [trim_extreme $cell min] - $::trim_target > $step
        && [trim_kind [$block findInst $parent]] eq "buffer"} {
        set driver [$block findInst $parent]
        set iterm  [dict get $::trim_input $cell]
        set upper  [[$driver findITerm A] getNet]
        set lower  [$iterm getNet]
        $iterm disconnect
        $iterm connect $upper
        incr ::trim_hoisted
        if {[llength [$lower getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $lower
        }
        return
    }
    if {[dict exists $::trim_children $cell]} {
        foreach child [dict get $::trim_children $cell] {
            trim_hoist $child $cell $step
        }
    }
}

# The next drive strength of a tree cell, or "" at the largest
proc trim_larger {master} {
    set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
        return [lindex $sizes [expr {$index + 1}]]
    }
    if {[regexp {^ICGx(\d+)_ASAP7_75t_SL$} $master -> size] && $size < 4} {
        return ICGx[expr {$size + 1}]_ASAP7_75t_SL
    }
    return ""
}

# A cell whose registers see a slew over the bound at SS takes the next size.
# On R24 run 1 the placed estimate of the clock-pin slew was within 2% of the
# extracted one at the median, but 69 pins of leaves with 15 to 20 registers
# went over 60 ps at TT; 218 of the 228 pins over 65 ps at SS on the
# extracted wires had read over 50 ps on the estimate.
proc trim_resize {bound} {
    set block [ord::get_db_block]
    set resized 0
    dict for {cell pins} $::trim_sinks {
        if {$cell eq "port"} continue
        set worst 0.0
        foreach name $pins {
            set pin [sta::find_pin $name]
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst <= $bound} continue
        set inst   [$block findInst $cell]
        set larger [trim_larger [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr resized
    }
    return $resized
}

proc trim_report {clock label} {
    set values {}
    dict for {cell entry} $::trim_groups {
        lassign $entry arrival count
        for {set index 0} {$index < $count} {incr index} {
            lappend values $arrival
        }
    }
    set values [lsort -real $values]
    set n [llength $values]
    utl::info FLW 151 [format "clock trim: %-7s %s: %d groups, %d registers, group arrivals %.1f / %.1f / %.1f / %.1f ps (least, 10%%, median, most) at SS" \
        $clock $label [dict size $::trim_groups] $n [lindex $values 0] \
        [lindex $values [expr {int($n * 0.1)}]] [lindex $values [expr {$n / 2}]] [lindex $values end]]
    return $values
}

set block [ord::get_db_block]
set ::trim_count 0
foreach clock {clk fab_clk apb_clk} {
    set sources [get_property [get_clocks $clock] sources]
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 152 "clock trim: $clock has no port net"
    }
    # Sizes first, since they change the arrivals that the passes read
    set ::trim_children {}
    set ::trim_sinks    {}
    set ::trim_input    {}
    trim_walk [$port getNet] port
    set resized [trim_resize $trim_slew]
    utl::info FLW 156 "clock trim: $clock, $resized cells sized up for a register slew over $trim_slew ps at SS"
    if {$resized > 0} {
        detailed_placement
        estimate_parasitics -placement
    }

    # Pass 0 moves the late cells up; the later passes add stages.
    for {set pass 0} {$pass <= $trim_passes} {incr pass} {
        set ::trim_children {}
        set ::trim_sinks    {}
        set ::trim_input    {}
            set ::trim_extremes {}
        trim_walk [$port getNet] port
        set roots [dict get $::trim_children port]
        if {[llength $roots] != 1} {
            utl::error FLW 152 "clock trim: the port of $clock drives [llength $roots] tree cells, not one input buffer"
        }
        # The cells above the first branch delay every group alike.
        set ::trim_root [lindex $roots 0]
        while {[dict exists $::trim_children $::trim_root]
               && [llength [dict get $::trim_children $::trim_root]] == 1
               && ![dict exists $::trim_sinks $::trim_root]} {
            set ::trim_root [lindex [dict get $::trim_children $::trim_root] 0]
        }
        set ::trim_groups [trim_groups]
        if {[dict size $::trim_groups] == 0} {
            utl::error FLW 153 "clock trim: no register arrival on $clock"
        }
        set values [trim_report $clock "before pass $pass"]
        if {$pass == 0} {
            set ::trim_target [lindex $values [expr {int([llength $values] * $trim_percentile)}]]
        }
        # A stage's delay at SS, measured on the tree's own buffer with a
        # short wire; the floor keeps whole stages under the target.
        set step 19.0
        set before $::trim_count
        set ::trim_hoisted 0
        set ::trim_extremes {}
        if {$pass == 0} {
            trim_hoist $::trim_root port $step
        } else {
            trim_insert port 0.0 $step
        }
        utl::info FLW 154 [format "clock trim: %-7s pass %d, target %.1f ps, %d stages, %d cells moved up" \
            $clock $pass $::trim_target [expr {$::trim_count - $before}] $::trim_hoisted]
        detailed_placement
        estimate_parasitics -placement
    }
    set ::trim_groups [trim_groups]
    trim_report $clock "after"
}
