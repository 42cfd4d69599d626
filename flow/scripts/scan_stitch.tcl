# ==============================================================================
# scan_stitch.tcl : balanced scan chains stitched by location
# ==============================================================================

# Walk back from a clock net through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 120 "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 121 "scan_stitch: clock net [$net getName] is driven by a $master"
        }
    }
    utl::error FLW 122 "scan_stitch: no clock port found within $depth cells"
}

# Order flops in a serpentine over horizontal strips about 4 um tall. The
# number of strips is even, so a chain starts and ends on the same side.
proc serpentine {flops} {
    set points [lmap inst $flops {list $inst {*}[$inst getLocation]}]
    set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
    set count  [llength $points]
    set pitch  [expr {4.32 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set span   [expr {[lindex $points end 2] - [lindex $points 0 2]}]
    set strips [expr {2 * max(1, min(round($span / $pitch / 2.0), $count / 4))}]
    set order  {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set row   [lsort -integer -index 1 [lrange $points $first $last]]
        if {$strip % 2} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap point $row {lindex $point 0}]
    }
    return $order
}

# A buffer that the flow has put on a scan_in port drives the chain.
proc port_buffer_output {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [output_net $inst Y]
        }
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Ports and flops
# ------------------------------------------------------------------------------

set stitch_block [ord::get_db_block]

set chain_count 0
foreach bterm [$stitch_block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr chain_count
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$stitch_block findBTerm $port] eq "NULL"} {
            utl::error FLW 124 "scan_stitch: port $port is missing"
        }
    }
}
if {$chain_count == 0} {
    utl::error FLW 125 "scan_stitch: the design has no scan_in port"
}

set stitch_enable [[$stitch_block findBTerm scan_en] getNet]
set domains       [dict create]
set clock_ports   [dict create]
foreach inst [$stitch_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        utl::error FLW 126 "scan_stitch: [$inst getName] is a $master, not a scan flop"
    }
    if {![string match SDF* $master]} {
        continue
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        [$inst findITerm SE] connect $stitch_enable
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_ports [$clock_net getName]]} {
        dict set clock_ports [$clock_net getName] [clock_port $clock_net]
    }
    dict lappend domains [dict get $clock_ports [$clock_net getName]] $inst
}

# ------------------------------------------------------------------------------
# Chain contents
# ------------------------------------------------------------------------------

# Each smaller clock domain heads a chain of its own, in name order (apb_clk
# heads chain 0, fab_clk chain 1), so no chain changes domain more than once.
# The constraints budget scan_in[0] and scan_in[1] against those two domains.
# The core flops fill the rest of the chains in bands from south to north.
set flop_count 0
set main_domain ""
dict for {domain flops} $domains {
    incr flop_count [llength $flops]
    if {$main_domain eq "" || [llength $flops] > [llength [dict get $domains $main_domain]]} {
        set main_domain $domain
    }
}
set heads [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main_domain]]
if {[llength $heads] > $chain_count} {
    utl::error FLW 127 "scan_stitch: [llength $heads] small clock domains for $chain_count chains"
}

set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set main  [lmap inst [dict get $domains $main_domain] {list $inst {*}[$inst getLocation]}]
set main  [lsort -integer -index 2 [lsort -integer -index 1 $main]]
set taken 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length   [expr {$base + ($chain < $extra)}]
    set segments {}
    if {$chain < [llength $heads]} {
        set head [lindex $heads $chain]
        set head_flops [dict get $domains $head]
        if {[llength $head_flops] >= $length} {
            utl::error FLW 128 "scan_stitch: domain $head has [llength $head_flops] flops, a chain holds $length"
        }
        lappend segments [list $head [end_off_synchronizer [serpentine $head_flops]]]
        set length [expr {$length - [llength $head_flops]}]
    }
    set band [lmap point [lrange $main $taken [expr {$taken + $length - 1}]] {lindex $point 0}]
    lappend segments [list $main_domain [end_off_synchronizer [serpentine $band]]]
    incr taken $length
    lappend chains $segments
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_count 0
set old_nets     {}
set report       {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$stitch_block findBTerm "scan_in\[$chain\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $stitch_block [$scan_in getName]]
    }
    set previous_net  [port_buffer_output [$scan_in getNet]]
    set previous_flop ""
    set length        0
    set names         {}

    foreach segment [lindex $chains $chain] {
        lassign $segment domain flops
        lappend names $domain

        # Lockup latch, clocked like the last flop before it
        if {$previous_flop ne ""} {
            set flavour [regsub {^.*_ASAP7_75t_} [[$previous_flop getMaster] getName] {}]
            set latch   [odb::dbInst_create $stitch_block \
                            [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_$chain"]
            lassign [$previous_flop getLocation] x0 y0
            lassign [[lindex $flops 0] getLocation] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous_net [output_net $latch Q]
            incr lockup_count
        }

        foreach flop $flops {
            [$flop findITerm SI] connect $previous_net
            set previous_net [output_net $flop QN]
            incr length
        }
        set previous_flop [lindex $flops end]
    }

    # Keep a port buffer if the flow has put one in, and feed it instead.
    set load $scan_out
    if {[$scan_out getNet] ne "NULL"} {
        set driver [[$scan_out getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set load [[$driver getInst] findITerm A]
        }
        if {[$load getNet] ne "NULL"} {
            lappend old_nets [$load getNet]
            $load disconnect
        }
    }
    $load connect $previous_net
    lappend report [list $chain $length [join $names ,] [expr {[llength $names] - 1}]]
}

# The ties that held scan_out low in the netlist now drive nothing.
foreach net [lsort -unique $old_nets] {
    if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set scan_chains_file build/pnr/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set scan_chains_file $::env(SCAN_CHAINS_FILE)
}
file mkdir [file dirname $scan_chains_file]
set file [open $scan_chains_file w]
puts $file "# Written by flow/scripts/scan_stitch.tcl"
puts $file [format "# %-6s %-7s %-20s %s" chain length domains lockups]
foreach row $report {
    puts $file [format "  %-6s %-7s %-20s %s" {*}$row]
}
close $file

set lengths [lmap row $report {lindex $row 1}]
puts [format "scan_stitch: %d flops in %d chains of %d to %d, %d lockup latches, written to %s" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    $lockup_count $scan_chains_file]
