# ==============================================================================
# gates.tcl : clk tree sinks, buffers and clock gates
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

# STAGE: cts (4_cts, placement estimate) or final (6_final with its SPEF).
# Arrivals are nominal, with the derates of the constraints taken off, as the
# project's clock check reads them.
set stage $::env(STAGE)
set odb   [dict get {cts 4_cts final 6_final} $stage]
open_stage $::env(PNR_DIR)/$odb.odb
stage_rc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(PNR_DIR)/$odb.spef
}

# Full timing update ahead of the pin queries
sta::worst_slack_cmd max

set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ps {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        return ""
    }
    format %.2f $value
}

proc plain {name} {
    string map {\\ ""} $name
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

set sinks   [open sinks_$stage.csv w]
set gates   [open gates_$stage.csv w]
set buffers [open buffers_$stage.csv w]
puts $sinks   "pin,master,x_um,y_um,gate,gate_depth,buffers_from_root,buffers_from_gate,arrival_ps,slew_ps"
puts $gates   "gate,master,x_um,y_um,parent_gate,gate_depth,clk_arrival_ps,gclk_slew_ps,gclk_net"
puts $buffers "buffer,master,x_um,y_um,gate,loads,input_slew_ps,output_slew_ps,arrival_ps"

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clk port net in $odb"
}
set queue [list [list [$port getNet] "" 0 0 0]]
while {$queue ne {}} {
    lassign [lindex $queue 0] net gate depth from_root from_gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set box    [$inst getBBox]
        set x      [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
        set y      [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        set pin    [pin_of $iterm]

        # A tree inverter with no load is a dummy load of the tree builder
        # (clkload*), listed with the buffers.
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set output NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output $candidate
                }
            }
            set loads 0
            if {[$output getNet] ne "NULL"} {
                set loads [expr {[[$output getNet] getITermCount] - 1}]
            }
            puts $buffers [join [list [plain [$inst getName]] $master $x $y [plain $gate] $loads \
                [ps [get_property $pin slew_max]] [ps [get_property [pin_of $output] slew_max]] \
                [ps [get_property $pin arrival_max_rise]]] ,]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $gate $depth [expr {$from_root + 1}] [expr {$from_gate + 1}]]
            }
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
            puts $gates [join [list [plain [$inst getName]] $master $x $y [plain $gate] [expr {$depth + 1}] \
                [ps [get_property $pin arrival_max_rise]] [ps [get_property [pin_of $output] slew_max]] \
                [expr {[$output getNet] eq "NULL" ? "" : [plain [[$output getNet] getName]]}]] ,]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [$inst getName] [expr {$depth + 1}] $from_root 0]
            }
        } else {
            puts $sinks [join [list [plain "[$inst getName]/[[$iterm getMTerm] getName]"] $master $x $y \
                [plain $gate] $depth $from_root $from_gate \
                [ps [get_property $pin arrival_max_rise]] [ps [get_property $pin slew_max]]] ,]
        }
    }
}
close $sinks
close $gates
close $buffers
