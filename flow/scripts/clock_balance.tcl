# ==============================================================================
# clock_balance.tcl : delay chains ahead of the fabric and APB trees
# ==============================================================================

# In shift mode the tester drives clk, fab_clk and apb_clk as one clock, so
# the fabric and APB registers must be clocked with the core registers. Their
# trees are delayed by a chain of the tree's own SLVT buffers, which tracks the
# core tree over the corners. The clocks stay asynchronous in func and mbist,
# but the fabric and APB port budgets then count from a register on a longer
# tree, whose early and late arrivals lie further apart under the derates.
# Hold at pt_in loses about 30 ps at SS, which the hold repair must make up.

set block [ord::get_db_block]

set reference_clock clk
set balanced_clocks {fab_clk apb_clk}
set tolerance_ps    3.0
set stage_limit     64

set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set trim_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$stage_master eq "NULL" || $trim_master eq "NULL"} {
    utl::error FLW 140 "clock balance: BUFx4_ASAP7_75t_SL or BUFx2_ASAP7_75t_SL is not in the libraries"
}

# ------------------------------------------------------------------------------
# Arrivals and stages
# ------------------------------------------------------------------------------

# Mean register arrival in ps, as the port budgets count it
proc balance_arrival {clock corner} {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean <= 0.0} {
        utl::error FLW 141 "clock balance: no register arrival of $clock at the $corner corner"
    }
    return $mean
}

# Only the nets of the chain are estimated again. A full estimate_parasitics
# makes the next arrival a full timing update of about 25 s.
proc balance_estimate {buffer} {
    foreach iterm [$buffer getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
    }
}

# A new stage goes at the head of the chain, right after the input buffer,
# and stands on the input buffer until detailed_placement moves it. Its
# input net takes a suffix, since Verilog gives nets and instances one
# namespace.
proc balance_add_stage {output master name} {
    set block  [ord::get_db_block]
    set driver [$output getInst]
    set head   [$output getNet]
    set net    [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$driver getLocation] x y
    $buffer setOrient [$driver getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head
    balance_estimate $buffer
    return $buffer
}

proc balance_swap {buffer master} {
    $buffer swapMaster $master
    balance_estimate $buffer
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

foreach clock [concat $reference_clock $balanced_clocks] {
    if {[get_clocks -quiet $clock] eq ""} {
        utl::error FLW 142 "clock balance: no clock $clock in the constraints"
    }
}

# Port, input buffer and root net of each tree to be delayed
set chains {}
foreach clock $balanced_clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        utl::error FLW 143 "clock balance: $clock has [llength $sources] sources, not one port"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 143 "clock balance: the port of $clock has no net"
    }
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 143 "clock balance: the port of $clock drives [llength $loads] pins, not one input buffer"
    }
    set input  [[lindex $loads 0] getInst]
    set master [$input getMaster]
    set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
        utl::error FLW 143 "clock balance: $clock enters through [$input getName] ([$master getName]), not a buffer"
    }
    set output ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
        utl::error FLW 143 "clock balance: the input buffer [$input getName] of $clock drives no tree"
    }
    dict set chains $clock output $output
    dict set chains $clock root   [[$output getNet] getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reference      [balance_arrival $reference_clock slow]
set reference_fast [balance_arrival $reference_clock fast]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

foreach clock $balanced_clocks {
    set output  [dict get $chains $clock output]
    set master  [[$output getInst] getMaster]
    set arrival [balance_arrival $clock slow]
    set stages  {}
    dict set chains $clock before      $arrival
    dict set chains $clock before_fast [balance_arrival $clock fast]

    # The stage next to the root copies the input buffer, so the tree keeps
    # the drive and slew it was built with.
    if {$reference - $arrival > $tolerance_ps} {
        lappend stages [balance_add_stage $output $master "balance_${clock}_0"]
        set arrival [balance_arrival $clock slow]
    }

    # Whole stages up to the reference or just past it
    set step 0.0
    while {$arrival < $reference - $tolerance_ps} {
        set count 1
        if {$step > 0.0} {
            set count [expr {int(ceil(($reference - $arrival) / $step))}]
        }
        if {[llength $stages] + $count > $stage_limit} {
            utl::error FLW 144 [format "clock balance: %s is %.1f ps early with %d stages" \
                $clock [expr {$reference - $arrival}] [llength $stages]]
        }
        set previous $arrival
        for {set index 0} {$index < $count} {incr index} {
            lappend stages [balance_add_stage $output $stage_master "balance_${clock}_[llength $stages]"]
        }
        set arrival [balance_arrival $clock slow]
        set step [expr {($arrival - $previous) / $count}]
        if {$step <= 0.0} {
            utl::error FLW 144 "clock balance: a stage adds no delay to $clock"
        }
    }
    dict set chains $clock stages $stages
}

# ------------------------------------------------------------------------------
# Trim on legal positions
# ------------------------------------------------------------------------------

# Spread out by legalization, a chain of 16 stages read 6 ps later than
# stacked on its input buffer. The chains are legalized first, and the last
# few ps are then taken off by turning stages into BUFx2 (about 6 ps faster
# each at SS), which is narrower and keeps the placement legal.
detailed_placement
estimate_parasitics -placement

set reference      [balance_arrival $reference_clock slow]
set reference_fast [balance_arrival $reference_clock fast]

foreach clock $balanced_clocks {
    set stages  [dict get $chains $clock stages]
    set arrival [balance_arrival $clock slow]

    # Every other stage first, so that no BUFx2 drives another
    set odd  {}
    set even {}
    for {set index 1} {$index < [llength $stages]} {incr index} {
        if {$index % 2} {
            lappend odd [lindex $stages $index]
        } else {
            lappend even [lindex $stages $index]
        }
    }
    foreach buffer [concat $odd $even] {
        if {$arrival - $reference <= $tolerance_ps} break
        balance_swap $buffer $trim_master
        set trimmed [balance_arrival $clock slow]
        if {abs($trimmed - $reference) >= abs($arrival - $reference)} {
            balance_swap $buffer $stage_master
            break
        }
        set arrival $trimmed
    }

    set arrival_fast [balance_arrival $clock fast]
    utl::info FLW 145 [format "clock balance: %-7s %2d buffers ahead of %s, mean arrival SS %5.1f -> %5.1f ps (%s %5.1f), FF %5.1f -> %5.1f ps (%s %5.1f)" \
        $clock [llength $stages] [dict get $chains $clock root] \
        [dict get $chains $clock before] $arrival $reference_clock $reference \
        [dict get $chains $clock before_fast] $arrival_fast $reference_clock $reference_fast]
    if {abs($arrival - $reference) > $tolerance_ps} {
        utl::warn FLW 146 [format "clock balance: %s ends %+.1f ps from %s at SS" \
            $clock [expr {$arrival - $reference}] $reference_clock]
    }
}
