# ==============================================================================
# check_floorplan.tcl : floorplan, pin, layer and scan targets of the block
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc insts_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap key [lsort -dictionary [dict keys $found]] {dict get $found $key}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    lappend layers [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
}
check "routing layers" [expr {$layers eq {M2 M7}}] "signals on [join $layers { to }] (M2 to M7)"

# ------------------------------------------------------------------------------
# Die and utilization
# ------------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
check "aspect" [expr {abs($aspect / (4.0 / 3.0) - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, %.4f (4:3, east-west, within 1%%)" $width $height $aspect]
check "outline" [expr {abs($width - 236.250) < 0.001 && abs($height - 177.120) < 0.001}] \
    [format "die %.3f x %.3f um (frozen at 236.250 x 177.120)" $width $height]

set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area [$inst getMaster]]}]
}
# The outline was sized at 53% with the netlist of RTL freeze and is fixed.
# The RTL changes for timing closure since then raised the placed
# utilization to 55.4% (R22 run 4), and the bound leaves a point and more for synthesis's
# run-to-run spread of about a thousand cells.
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
check "utilization" [expr {$utilization >= 52.0 && $utilization <= 57.0}] \
    [format "%.2f%% of %.1f um2 (53 at RTL freeze, 57 at most)" $utilization $core_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set journal  [insts_of $block fakeram_256x64]
set tables   [insts_of $block fakeram7_256x34]
set settings_macro [insts_of $block fakeram7_64x28]
set macros   [concat $journal $tables $settings_macro]
check "macro count" [expr {[llength $journal] == 8 && [llength $tables] == 2 && [llength $settings_macro] == 1}] \
    "[llength $journal] journal, [llength $tables] table, [llength $settings_macro] settings"

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
check "macro orientation" [expr {$wrong eq {}}] [expr {$wrong eq {} ? "R0 or MY only" : [join $wrong ", "]}]

set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend wrong "[$inst getName] overlaps [$other getName]"
        }
    }
}
check "macro placement" [expr {$wrong eq {}}] [expr {$wrong eq {} ? "fixed, inside the core, no overlap" : [join $wrong ", "]}]

# Macro pins on M4 tracks
set m4     [$tech findLayer M4]
set tracks [dict create]
set grid   [$block findTrackGrid $m4]
if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
        dict set tracks $y 1
    }
}
set wrong {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set y [[$iterm getBBox] yCenter]
        if {![dict exists $tracks $y]} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "macro pins on track" [expr {$wrong eq {}}] \
    [expr {$wrong eq {} ? "every signal pin on an M4 track" : "[llength $wrong] off track, first [lindex $wrong 0]"}]

# Journal rows: bank 0 flush north, bank 1 flush south, m0 R0, m1 MY, m2 R0,
# m3 MY from west to east with the pairs back to back, then the bank's table
# facing east.
foreach bank {0 1} {
    set row {}
    foreach inst $journal {
        if {[regexp "u_bank${bank}_m(\\d)" [$inst getName] -> index]} {
            lappend row [list $index $inst]
        }
    }
    foreach inst $tables {
        if {[regexp "u_table${bank}\$" [$inst getName]]} {
            lappend row [list 4 $inst]
        }
    }
    set row   [lsort -integer -index 0 $row]
    set wrong {}
    if {[llength $row] != 5} {
        lappend wrong "[llength $row] of 5 macros"
    }
    set previous ""
    foreach entry $row {
        lassign $entry index inst
        set box    [$inst getBBox]
        set orient [expr {$index % 2 || $index == 4 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $orient} {
            lappend wrong "[$inst getName] [$inst getOrient], not $orient"
        }
        if {$bank == 0 && [$box yMax] != [$core yMax]} {
            lappend wrong "[$inst getName] not flush with the north core edge"
        }
        if {$bank == 1 && [$box yMin] != [$core yMin]} {
            lappend wrong "[$inst getName] not flush with the south core edge"
        }
        if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
            lappend wrong "[$inst getName] not east of [$previous getName]"
        }
        if {$index % 2 == 1 && $index < 4 && [$box xMin] != [[$previous getBBox] xMax]} {
            lappend wrong "[$inst getName] not back to back with [$previous getName]"
        }
        set previous $inst
    }
    set edge [expr {$bank == 0 ? "north" : "south"}]
    check "journal bank $bank" [expr {$wrong eq {}}] \
        [expr {$wrong eq {} ? "flush $edge, R0 MY R0 MY, table MY at the east end" : [join $wrong ", "]}]
}

# ------------------------------------------------------------------------------
# Corridor
# ------------------------------------------------------------------------------

set north [$block findRegion north_stage]
set south [$block findRegion south_stage]
if {$north eq "NULL" || $south eq "NULL"} {
    check "corridor" 0 "the stage regions north_stage and south_stage are missing"
} else {
    set north_box [lindex [$north getBoundaries] 0]
    set south_box [lindex [$south getBoundaries] 0]
    set x0        [$north_box xMin]
    set x1        [$north_box xMax]
    set y0        [$south_box yMax]
    set y1        [$north_box yMin]
    set journal_x [tcl::mathfunc::min {*}[lmap inst $journal {[$inst getBBox] xMin}]]
    check "corridor" [expr {abs([um [expr {$x1 - $x0}]] - 18.0) <= 0.5 && $x1 <= $journal_x &&
                            [$north_box yMax] == [$core yMax] && [$south_box yMin] == [$core yMin]}] \
        [format "x %.3f to %.3f um (18 wide, west of the journal at %.3f), stages at both core edges" \
            [um $x0] [um $x1] [um $journal_x]]

    set settings_x [expr {[llength $settings_macro] ? [[[lindex $settings_macro 0] getBBox] xMax] : $x1}]
    check "settings macro" [expr {$settings_x <= $x0}] "west of the corridor, by the intake"

    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend inside [$inst getName]
        }
    }
    check "corridor cells" [expr {$inside eq {}}] \
        [expr {$inside eq {} ? "no cell between the two stages" : "[llength $inside] cells, first [lindex $inside 0]"}]

    # The second stage carries the name of pt_out after synthesis.
    foreach {stage region box} [list north $north $north_box south $south $south_box] {
        set count 0
        set stray {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match "*u_passthru*" $name] || ![[$inst getMaster] isSequential]} continue
            if {[string match "*north_q*" $name] != ($stage eq "north")} continue
            incr count
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
                [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                lappend stray [$inst getName]
            }
        }
        check "${stage}_q stage" [expr {$count == 288 && $stray eq {}}] \
            [expr {$stray eq {} ? "$count flops along the $stage edge" : "$count flops, [llength $stray] outside, first [lindex $stray 0]"}]
    }

    # No power on M5 or M7 in the corridor between the stages, nor a via that
    # lands on either. The stages keep their straps, which reach two rows past
    # each stage's edge to feed its edge rail.
    set reach   [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                if {[$box yMax] <= $y0 + $reach || [$box yMin] >= $y1 - $reach} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$box getTechLayer] getName]]
                }
                if {"M5" in $names || "M7" in $names} {
                    lappend blocked "[$net getName] [join $names /]"
                }
            }
        }
    }
    check "corridor tracks" [expr {$blocked eq {}}] \
        [expr {$blocked eq {} ? "M5 and M7 free of power between the stages" : "[llength $blocked] shapes, first [lindex $blocked 0]"}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Side, layers and bit order of every interface
set interfaces {
    wr_*       west  {M4 M6}
    cpl_*      west  {M4 M6}
    apb_*      west  {M4 M6}
    scan_*     west  {M4 M6}
    clk        west  {M4 M6}
    rst_n      west  {M4 M6}
    lnk_*      east  {M4 M6}
    ack_*      east  {M4 M6}
    pt_in*     north {M5 M7}
    fab_*      north {M5 M7}
    pt_out*    south {M5 M7}
}
set seen {}
foreach {pattern side layers} $interfaces {
    set wrong   {}
    set buses   {}
    set matched 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name] || [dict exists $seen $name]} continue
        dict set seen $name 1
        incr matched
        set pins [$term getBPins]
        if {[llength $pins] == 0} {
            lappend wrong "$name has no pin"
            continue
        }
        set box   [[lindex $pins 0] getBBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        set at    [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                         [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
        if {$at ne $side || $layer ni $layers} {
            lappend wrong "$name on $at $layer"
        }
        if {$side in {north south} && [info exists x0] && ([$box xMin] < $x0 || [$box xMax] > $x1)} {
            lappend wrong "$name outside the corridor span"
        }
        set position [expr {$side in {west east} ? -[$box yCenter] : [$box xCenter]}]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus [list $index $position]
        }
    }
    dict for {bus bits} $buses {
        set by_index    [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
        set by_position [lsort -integer $by_index]
        if {$by_index ne $by_position} {
            lappend wrong "$bus out of bit order"
        }
    }
    if {$matched == 0} {
        lappend wrong "no port matches"
    }
    check "pins $pattern" [expr {$wrong eq {}}] \
        [expr {$wrong eq {} ? "$side edge on [join $layers /], in bit order" : "[llength $wrong] wrong, first [lindex $wrong 0]"}]
}
set loose {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [dict exists $seen [$term getName]]} continue
    lappend loose [$term getName]
}
check "pins of no interface" [expr {$loose eq {}}] [expr {$loose eq {} ? "none" : [join $loose ", "]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Walk back from a clock pin through buffers and clock gates to its port.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set net  "NULL"
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return unknown
}

set flops [insts_of $block SDF*]
set chain_ports {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$term getName] -> index]} {
        lappend chain_ports $index
    }
}
set chain_ports [lsort -integer $chain_ports]
# A port may have a buffer between it and its chain.
proc driver_past_buffers {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set stitched 0
foreach index $chain_ports {
    set inst [driver_past_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
        incr stitched
    }
}

if {$stitched == 0 && [info exists ::env(CHECK_CHAINS)]} {
    check "scan chain count" 0 "no chain stitched, though a stitch report was given"
} elseif {$stitched == 0} {
    puts "NOTE  scan chains: not stitched in $database, not judged"
} else {
    check "scan chain count" [expr {[llength $chain_ports] == 16 && $stitched == 16}] \
        "[llength $chain_ports] scan_out ports, $stitched stitched (16)"

    set lengths {}
    set on_chain [dict create]
    set wrong    {}
    foreach index $chain_ports {
        set net      [[$block findBTerm "scan_out\[$index\]"] getNet]
        set head     "scan_in\[$index\]"
        set length   0
        set domains  {}
        set lockups  0
        set last     ""
        set previous ""
        while {$head ni [lmap term [$net getBTerms] {$term getName}]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                lappend wrong "chain $index broken at net [$net getName]"
                break
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {$last eq ""} {
                    set last [$inst getName]
                }
                if {[dict exists $on_chain [$inst getName]]} {
                    lappend wrong "[$inst getName] on two chains"
                    break
                }
                dict set on_chain [$inst getName] $index
                set domain [clock_domain $inst]
                if {[lindex $domains 0] ne $domain} {
                    if {[llength $domains] > 0 && $previous ne "lockup"} {
                        lappend wrong "chain $index changes domain without a lockup latch"
                    }
                    set domains [linsert $domains 0 $domain]
                }
                set previous flop
                incr length
                set net [[$inst findITerm SI] getNet]
            } elseif {[string match DLL* $master]} {
                incr lockups
                set previous lockup
                set net [[$inst findITerm D] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                lappend wrong "chain $index passes a $master"
                break
            }
            if {$net eq "NULL"} {
                lappend wrong "chain $index ends on an open input"
                break
            }
        }
        lappend lengths $length
        if {[llength $domains] > 2} {
            lappend wrong "chain $index crosses [expr {[llength $domains] - 1}] domains"
        }
        if {[string match *meta_q* $last]} {
            lappend wrong "chain $index ends on the synchronizer stage $last"
        }
        set counts($index) [list $length [join $domains ,] $lockups]
    }

    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check "scan chain balance" [expr {$spread <= 1}] \
        "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (within one flop)"
    check "scan coverage" [expr {[dict size $on_chain] == [llength $flops]}] \
        "[dict size $on_chain] of [llength $flops] scan flops on a chain"
    check "scan chain order" [expr {$wrong eq {}}] \
        [expr {$wrong eq {} ? "one domain change at most, through a lockup, no chain ends on meta_q" : [join [lrange $wrong 0 2] "; "]}]

    if {[info exists ::env(CHECK_CHAINS)] && [file exists $::env(CHECK_CHAINS)]} {
        set file [open $::env(CHECK_CHAINS)]
        set reported {}
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index length domains lockups]} {
                dict set reported $index $length
            }
        }
        close $file
        set differ {}
        foreach index $chain_ports {
            if {![dict exists $reported $index] || [dict get $reported $index] != [lindex $counts($index) 0]} {
                lappend differ $index
            }
        }
        check "scan report" [expr {$differ eq {}}] \
            [expr {$differ eq {} ? "[file tail $::env(CHECK_CHAINS)] matches the traced chains" : "chains $differ differ"}]
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

finish floorplan
