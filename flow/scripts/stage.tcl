# ==============================================================================
# stage.tcl : views and checks shared by the later stages
# ==============================================================================

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SRAMs have one view, read into both corners (STA-1140), and the FF and
# SS views of a few XOR and half-adder cells list different arcs (STA-1111).
suppress_message STA 1140
suppress_message STA 1111

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Every object that the SDC names must exist.
proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set log [utl::teeStringEnd]
    foreach line [split $log \n] {
        if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
            utl::error FLW 30 "$mode constraints name a missing object: $line"
        }
    }
}

# Every cell must have its supply pins on VDD and VSS.
proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                utl::warn FLW 31 "[$inst getName] [[$iterm getMTerm] getName] is not on its supply"
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 32 "$open supply pins unconnected"
    }
}

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis (PSM-0021). The values are those of the extraction rules. Clock
# nets keep to M4 and above, at 12 to 20 ohm/um against 36 to 46 on M2 and
# M3: on the whole stack the global route's estimate put a slot register's
# clock 600 ps late at FF, and hold at -718 ps at SS, against -326 ps (R20).
#
# The signal wire estimate of placement is fitted to the extracted wires of
# R21 (108,794 nets): per micron of Steiner length they carried 1.30 times
# the kit's capacitance and 1.34 times its resistance, mostly from pin access
# and vias. With the fit, the placed estimate of the same netlist read the
# extracted slack with no mean error (39 ps standard deviation over all
# endpoints), against 34 ps optimistic (53 ps) with the kit's values. No
# per-micron value models a detoured net: the 50 worst endpoints stayed
# 267 ps optimistic.
proc set_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -signal -resistance 4.457E-02 -capacitance 2.252E-01
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Extraction of the routed wires, read into both corners. The process
# corner is defined once a session, since a stage can extract twice.
proc extract_corners {spef} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Setup at the slow corner and hold at both, one line each
proc report_slack {file mode} {
    set slow  [sta::find_scene slow]
    set fast  [sta::find_scene fast]
    set lines [list [format "%-6s %-9s %12s %12s %8s" mode check "slack (ps)" "TNS (ps)" failing]]
    # The count of failing endpoints is taken over both corners.
    foreach {check scene bound} [list "setup SS" $slow max "hold SS" $slow min "hold FF" $fast min] {
        set slack [expr {[sta::worst_slack_scene $scene $bound] * 1e12}]
        set tns   [expr {[sta::total_negative_slack_scene_cmd $scene $bound] * 1e12}]
        set count [sta::endpoint_violation_count $bound]
        lappend lines [format "%-6s %-9s %12.1f %12.1f %8d" $mode $check $slack $tns $count]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# The flop at the end of a segment drives a lockup latch or a scan_out port,
# which a synchronizer's first stage (meta_q) must never do.
proc end_off_synchronizer {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *meta_q* [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 123 "scan chain: a segment holds only synchronizer first stages"
    }
    set kept [lindex $flops $index]
    lset flops $index [lindex $flops $last]
    lset flops $last $kept
    return $flops
}
