# ==============================================================================
# cts.tcl : clock trees and timing repair on the built trees
# ==============================================================================

source flow/scripts/stage.tcl

read_db $::env(PNR_DIR)/3_place.odb
set block [ord::get_db_block]

read_constraints func
set_rc
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off before the tree is built and
# hung on the register tree after it, on the nearest leaf that drives
# registers of the same net.
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin   [$inst findITerm clk]
    set net   [$pin getNet]
    set peers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend peers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    if {$peers eq {}} {
        utl::error FLW 40 "[$inst getName] shares its clock net [$net getName] with no register"
    }
    lappend rams [list $inst $peers]
    $pin disconnect
}
utl::info FLW 41 "[llength $rams] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# SLVT buffers keep the insertion delay and its spread across corners low.
# The clock-pin slew limit is met at the slow corner with a tenth to spare.
set_max_transition -clock_path 75 [all_clocks]

repair_clock_inverters

# Gates of 16 registers or fewer get no tree of their own. The slot state's
# 512 gates of 11 registers each had a root buffer and two leaf buffers
# whose nets overlapped, 93 mm of clock net against 58 mm for one net a
# gate, and those wires made almost all of the global-route overflow (R19).
# Such a gate drives one buffer at the middle of its registers instead, and
# is sized once the tree stands. With a limit of 32, the group state's
# retire gates of 26 registers over up to 170 um kept up to 147 ps of slew
# behind one buffer. Every other clock net is named as a root.
set gate_limit  $::env(CLOCK_GATE_LIMIT)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set tree_roots  {}
set small_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    if {[$gated getITermCount] - 1 > $gate_limit} {
        lappend tree_roots [$gated getName]
    } else {
        $inst swapMaster $gate_master
        lappend small_gates $inst
    }
}
foreach port {clk fab_clk apb_clk} {
    lappend tree_roots [[[$block findBTerm $port] getNet] getName]
}
utl::info FLW 46 "[llength $small_gates] clock gates without a tree, [llength $tree_roots] clock nets with one"

clock_tree_synthesis \
    -root_buf              BUFx8_ASAP7_75t_SL \
    -buf_list              {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_buffer BUFx4_ASAP7_75t_SL \
    -sink_clustering_size  20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -clk_nets              [join $tree_roots " "]

# Each SRAM gets a buffer of its own at its clock pin, fed from the net that
# drives the nearest leaf buffer of its peers. Hung on the leaf net itself,
# the 25 fF pin at the end of a long wire read 221 ps of slew and came 92 ps
# after the leaf's registers.
set ram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach entry $rams {
    lassign $entry inst peers
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach peer $peers {
        set net [[[$block findInst [lindex $peer 0]] findITerm [lindex $peer 1]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [$driver getInst]
        }
    }
    if {$best eq ""} {
        utl::error FLW 42 "no leaf buffer found for [$inst getName]"
    }
    set parent [[$best findITerm A] getNet]
    set tag    [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $ram_master "clkbuf_ram_$tag"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "clk_ram_$tag"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    utl::info FLW 43 "[$inst getName] clocked from [$parent getName] through [$buffer getName]"
}

# An ICGx4 alone gave 130 to 200 ps of slew at SS on a slot's 100 um of
# net. A buffer among the registers meets the limit, and one by the gate,
# 45 um away on average, did not (4,564 clock pins over 75 ps). The
# placement stage inserts those buffers, so every gate without a tree must
# drive them alone.
foreach gate $small_gates {
    foreach buffer [gate_buffers $gate] {
        if {![string match clkbuf_gate_* [$buffer getName]]} {
            utl::error FLW 50 "[$gate getName] drives [$buffer getName], not a gate buffer of the placement stage"
        }
    }
}

detailed_placement

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the trees exist.
set ::clock_tree_built 1
read_constraints func
set_max_transition -clock_path 75 [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gate sizes
# ------------------------------------------------------------------------------

# The tree builder reaches a gate without a tree of its own as if a subtree
# stood below it, so its registers came 40 to 50 ps before the ungated ones
# (R19). Each such gate takes the size whose registers' mean arrival at SS
# lies nearest the median of the ungated clk registers, within the clock slew
# limit.

# Clock pins behind a gate and its buffers
proc gate_sinks {gate} {
    set pins {}
    foreach buffer [gate_buffers $gate] {
        foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        }
    }
    return $pins
}

# Mean arrival and worst slew of those pins
proc gate_timing {pins} {
    set sum  0.0
    set slew 0.0
    foreach pin $pins {
        set sum  [expr {$sum + [get_property $pin arrival_max_rise]}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$sum / [llength $pins]}] $slew]
}

# Registers whose clock reaches the port through buffers alone
set ungated {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set port ""
    for {set depth 0} {$depth < 24} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$port eq "clk"} {
        lappend ungated [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
}
set ungated [lsort -real $ungated]
set target  [lindex $ungated [expr {[llength $ungated] / 2}]]

set gate_sizes {}
foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
    lappend gate_sizes [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}

# Size among the gates, or leave the largest and return 0 where none
# meets the slew limit
proc size_gate {gate sizes target limit} {
    set pins     [gate_sinks $gate]
    set best     ""
    set distance 1e9
    foreach master $sizes {
        $gate swapMaster $master
        lassign [gate_timing $pins] mean slew
        if {$slew <= $limit && abs($mean - $target) < $distance} {
            set distance [expr {abs($mean - $target)}]
            set best $master
        }
    }
    if {$best eq ""} {
        $gate swapMaster [lindex $sizes end]
        return 0
    }
    $gate swapMaster $best
    return 1
}

# The slot gates whose registers spread furthest (half-perimeter 120 to
# 143 um) kept up to 106 ps of slew behind one buffer at every size (R19),
# so their registers are split between two buffers (split_gate_buffer in
# stage.tcl) and the gate sized again.
set slew_limit 75.0
set over_slew  {}
foreach gate $small_gates {
    if {![size_gate $gate $gate_sizes $target $slew_limit]} {
        lappend over_slew $gate
    }
}
set split [llength $over_slew]
foreach gate $over_slew {
    split_gate_buffer $block $gate
}
estimate_parasitics -placement
set still_over {}
foreach gate $over_slew {
    if {![size_gate $gate $gate_sizes $target $slew_limit]} {
        lappend still_over $gate
    }
}
set sized [dict create]
foreach gate $small_gates {
    dict incr sized [[$gate getMaster] getName]
}
utl::info FLW 47 [format "clock gates sized to %.1f ps at SS: %s, %d split between two buffers" $target $sized $split]
if {[llength $still_over] > 0} {
    utl::warn FLW 48 "[llength $still_over] clock gates keep the largest size with their registers over $slew_limit ps of slew"
}
detailed_placement

# The balance estimates the parasitics itself, before and after it legalizes.
source flow/scripts/clock_balance.tcl

# Chains reordered by clock arrival. Before legalization the tree buffers
# stand on top of each other, and the arrivals read up to 70 ps off.
source flow/scripts/scan_order.tcl

# A reordered chain can jump between bins across its region, so its long
# scan nets are buffered.
estimate_parasitics -placement
repair_design
detailed_placement

write_db $::env(PNR_DIR)/4_1_tree.odb
estimate_parasitics -placement
report_clock_skew

# ------------------------------------------------------------------------------
# Repair on the built trees
# ------------------------------------------------------------------------------

# Setup repair once stalled at one endpoint for 800 iterations with the skew
# of the gated branches in its path, so it is bounded. The next repair is on
# the routed wires (eco.tcl).
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin 5 -max_iterations 300 -verbose

# Hold buffers are capped at a fifth of the instances. A repair that reaches
# the cap (RSZ-0060) leaves its misses for the sign-off list, and the stage
# goes on. The kit's delay cells, which the synthesis list bars with every
# xp cell, are free for this repair alone: with BUFx2 only, 7,484 buffers
# were inserted, 2,358 of them at slot-state scan inputs in the central band
# and 2,142 in chains of two or more (R20).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose} message]} {
    utl::warn FLW 45 "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $block
write_db $::env(PNR_DIR)/4_cts.odb

estimate_parasitics -placement
report_slack $::env(PNR_DIR)/reports/4_cts.rpt func
report_clock_skew >> $::env(PNR_DIR)/reports/4_cts.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/4_cts.rpt
