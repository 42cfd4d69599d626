# ==============================================================================
# cts.tcl : clock trees and timing repair on the built trees
# ==============================================================================

source flow/scripts/stage.tcl

# Hold repair with the kit's delay cells, which the synthesis list bars with
# every xp cell and which are free for this repair alone. A repair that stops
# leaves its misses for the sign-off list, and the stage goes on.
proc repair_hold {margin percent id label} {
    set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $hold_cells
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]} {
        utl::warn FLW $id "$label stopped: $message"
    }
    set_dont_use $hold_cells
}

# ------------------------------------------------------------------------------
# Hold in shift mode, in a session of its own
# ------------------------------------------------------------------------------

# In shift mode one tester clock drives all three ports, so the APB and fabric
# registers launch into the core registers, which func treats as crossings.
# The delay chains balance the trees at SS, but at FF the shift clock reached
# the APB tree about 70 ps before the clk register tree, and 36 handshake
# endpoints missed hold by up to 31.9 ps at sign-off (R24 run 3). The shift
# constraints replace the func ones only in a new session, so the repair runs
# here on the func result, and the next stage reads func again.
if {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) eq "shift"} {
    read_db $::env(PNR_DIR)/4_2_cts_func.odb
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_constraints shift
    set_propagated_clock [all_clocks]
    set_rc
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -placement
    report_slack $::env(PNR_DIR)/reports/4_cts_shift_before.rpt shift
    repair_hold 15 2 47 "hold repair in shift"
    detailed_placement
    check_placement -verbose
    global_connect
    check_supplies $block
    write_db $::env(PNR_DIR)/4_cts.odb
    estimate_parasitics -placement
    report_slack $::env(PNR_DIR)/reports/4_cts_shift.rpt shift
    exit
}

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

# Clock gates take the SLVT flavour of their size, whose clock-to-output
# delay and enable setup are the shortest. The traced tree balances a gate's
# registers, so the gate's own clock pin comes early by the gate's delay and
# its subtree's, and the enable loses that time: after the repair on the
# global route, the eight endpoints left were gate enables (R23 run 2).
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $name -> size]} continue
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
}
utl::info FLW 49 "$swapped clock gates swapped to their SLVT flavour"

# The tree builder traces the clock through every gate and balances the
# gated branches against the free ones. Given the clock nets
# as separate roots, it left the gated registers 40 to 150 ps after the free
# ones: on the clustered slot links, 95% of the registers arrived within
# 159 ps of each other with the roots listed, and within 52 ps traced
# (R22 runs 2 and 3). Before the slot links were clustered, each
# slot gate's 11 registers lay about 100 um apart, and their trees made most
# of the global route's overflow (R19).
clock_tree_synthesis \
    -root_buf              BUFx8_ASAP7_75t_SL \
    -buf_list              {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_buffer BUFx4_ASAP7_75t_SL \
    -sink_clustering_size  20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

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

detailed_placement

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the trees exist.
set ::clock_tree_built 1
read_constraints func
set_max_transition -clock_path 75 [all_clocks]
estimate_parasitics -placement

# Early branches take delay stages, and the latest cells move up a level,
# before the fabric and APB trees are delayed to the core tree's mean.
source flow/scripts/clock_trim.tcl

# The balance estimates the parasitics itself, before and after it legalizes.
source flow/scripts/clock_balance.tcl

# Each SRAM's clock buffer hangs one level above a leaf, and the balanced
# tree then delays the registers further: an SRAM was clocked 160 ps
# ahead of the registers, which its address and data inputs lost as setup
# (R22 run 4). Buffers go ahead of each SRAM's clock buffer until the pin
# reaches the registers' mean arrival.
set ram_target [balance_arrival $reference_clock slow]
foreach entry $rams {
    set inst    [lindex $entry 0]
    set pin     [get_pins "[$inst getName]/clk"]
    set buffer  [$block findInst "clkbuf_ram_[string map {. _} [$inst getName]]"]
    set output  [$buffer findITerm Y]
    set before  [get_property $pin arrival_max_rise]
    set arrival $before
    set stages  0
    while {$arrival < $ram_target - $tolerance_ps} {
        if {$stages == $stage_limit} {
            utl::error FLW 147 [format "%s clock is %.1f ps early with %d stages" \
                [$inst getName] [expr {$ram_target - $arrival}] $stages]
        }
        balance_add_stage $output $stage_master "[$buffer getName]_delay$stages"
        incr stages
        set arrival [get_property $pin arrival_max_rise]
    }
    utl::info FLW 148 [format "%s clock %.1f -> %.1f ps at SS with %d buffers (registers %.1f)" \
        [$inst getName] $before $arrival $stages $ram_target]
}
detailed_placement
estimate_parasitics -placement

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

# Hold buffers are capped at a fifth of the instances (RSZ-0060). With BUFx2
# only, in place of the delay cells, 7,484 buffers were inserted, 2,358 of
# them at slot-state scan inputs in the central band and 2,142 in chains of
# two or more (R20).
repair_hold 10 20 45 "hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $block
write_db $::env(PNR_DIR)/4_2_cts_func.odb

estimate_parasitics -placement
report_slack $::env(PNR_DIR)/reports/4_cts.rpt func
report_clock_skew >> $::env(PNR_DIR)/reports/4_cts.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $::env(PNR_DIR)/reports/4_cts.rpt
