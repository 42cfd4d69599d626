# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

# The flow's scan_replace fails on this kit, so each DFFHQN (or DFFLQN) is
# rebuilt here as the SDFH (or SDFL) of the same drive and Vt, under its own
# name, on its own nets, with SE on scan_en. Both have only QN, and QN = !D
# while SE is 0. SI stays open until the chains are stitched after placement.

set swap_block  [ord::get_db_block]
set swap_enable [[$swap_block findBTerm scan_en] getNet]
if {$swap_enable eq "NULL"} {
    utl::error FLW 110 "scan_swap: port scan_en has no net"
}

set swap_counts [dict create]
foreach inst [$swap_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|ASYNC_DFF)} $master]} {
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
        utl::error FLW 111 "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
    set twin_master [[ord::get_db] findMaster SDF$edge${drive}_$flavour]

    # Everything that the floorplan may already have given the flop
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set group  [$inst getGroup]
    set keep   [$inst isDoNotTouch]
    set nets   [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $swap_block $twin_master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $swap_enable
    $twin setOrient $orient
    $twin setOrigin {*}$origin
    $twin setPlacementStatus $status
    $twin setDoNotTouch $keep
    if {$group ne "NULL"} {
        $group addInst $twin
    }

    dict incr swap_counts "$master -> [$twin_master getName]"
}

# Nothing but scan flops may be left
set swap_total 0
dict for {pair count} $swap_counts {
    puts [format "scan_swap: %6d  %s" $count $pair]
    incr swap_total $count
}
foreach inst [$swap_block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        utl::error FLW 112 "scan_swap: [$inst getName] is still a [[$inst getMaster] getName]"
    }
}
if {$swap_total == 0} {
    utl::error FLW 113 "scan_swap: the netlist holds no flop to swap"
}
puts "scan_swap: $swap_total flops swapped"
