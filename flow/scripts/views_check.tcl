# ==============================================================================
# views_check.tcl : Liberty models against flat timing of the block
# ==============================================================================

# Both sides take the same constraints: the clocks at their ports, propagated,
# with no uncertainty and no derate, an ideal edge at every input, the SDC's
# 5 fF on every output, and zero external delay on the ports under test. The
# flat side reads the routed netlist with its parasitics, the model side the
# Liberty model in a wrapper, so the slacks differ only by what the model
# gets wrong. The models carry no derate (write_timing_model drops them), so
# the flat side is compared without one, and timed again with the SDC's
# derates to show how much they take.
set side   $::env(CHECK_SIDE)
set corner $::env(VIEWS_CORNER)
set work   $::env(VIEWS_DIR)/check
set flat   $work/flat_$corner.tsv
set top    $work/top.v

# One input of each interface and clock, and every output
set inputs  {wr_tvalid clk  ack_valid[0] clk  cpl_ready clk  pt_in[0] fab_clk  apb_psel apb_clk}
set shown   {wr_tready lnk_valid[0] cpl_valid pt_out[0] apb_pready}

proc constrain {} {
    create_clock -name clk     -period 943   [get_ports clk]
    create_clock -name fab_clk -period 1000  [get_ports fab_clk]
    create_clock -name apb_clk -period 10000 [get_ports apb_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_load 5 [all_outputs]
    foreach {port clock} $::inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach port [all_outputs] {
        set name  [get_full_name $port]
        set clock [expr {[string match pt_out* $name] ? "fab_clk" : [string match apb_* $name] ? "apb_clk" : "clk"}]
        set_output_delay 0 -clock $clock $port
    }
}

# Slack in ps and the register at the far end of the path
proc row {port check end far} {
    list $port $check [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name $far]
}

# Each sampled input to its worst register, and every output from its worst
# register, in one search a bound
proc measure {} {
    set rows {}
    foreach {port clock} $::inputs {
        foreach {check bound} {setup max hold min} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 1]
            if {[llength $ends] == 0} {
                error "no $bound path from $port"
            }
            set end [lindex $ends 0]
            lappend rows [row $port $check $end [[$end vertex] pin]]
        }
    }
    foreach {check bound} {max max min min} {
        foreach end [find_timing_paths -to [all_outputs] -path_delay $bound -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [[$end vertex] pin]]
            lappend rows [row $port $check $end [[[$end path] start_path] pin]]
        }
    }
    return $rows
}

# ------------------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
    set_thread_count $::env(THREADS)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env([dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]) {
        read_liberty $lib
    }
    read_db $::env(PNR_DIR)/6_final.odb
    constrain
    read_spef $::env(PNR_DIR)/6_final.spef

    file mkdir $work
    set file [open $flat w]
    foreach row [measure] {
        puts $file [join $row \t]
    }
    close $file

    # The same with the derates of the block's SDC, taken from its own lines,
    # to show what the top must add to the models
    set channel [open $::env(SDC_FILE)]
    foreach line [split [read $channel] \n] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
    close $channel
    set file [open $work/flat_derated_$corner.tsv w]
    foreach row [measure] {
        puts $file [join $row \t]
    }
    close $file

    # The wrapper that the model side links, one bus a port
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set bit  -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set file [open $top w]
    puts $file "module views_top ("
    puts $file "  [join [dict keys $widths] ",\n  "]"
    puts $file ");"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $name] $range$name;"
    }
    puts $file "  $::env(DESIGN) block ("
    puts $file "    [join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] ",\n    "]"
    puts $file "  );"
    puts $file "endmodule"
    close $file
    exit
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

read_liberty $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
read_verilog $top
link_design views_top
constrain
set rows [measure]

# The flat side's rows, by port and check
set flat_slacks {}
set file [open $flat]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] port check slack far
    dict set flat_slacks $port,$check [list $slack $far]
}
close $file

# Setup, hold and the latest output must agree within the margin. A Liberty
# arc holds one delay for both bounds, so the earliest output can only come
# out as late as the model's arc, and is held to its own margin.
set margin      $::env(CHECK_MARGIN_PS)
set hold_margin $::env(CHECK_HOLD_MARGIN_PS)
set lines  [list [format "%-14s %-6s %-6s %10s %10s %8s  %s" port check corner "flat (ps)" "model (ps)" "diff" "far end (flat)"]]
set faults {}
set spread {}
set flat_plain {}
set compared 0
foreach model_row $rows {
    lassign $model_row port check model_slack
    if {![dict exists $flat_slacks $port,$check]} {
        lappend faults "$port $check: no flat path"
        continue
    }
    lassign [dict get $flat_slacks $port,$check] flat_slack far
    dict unset flat_slacks $port,$check
    dict set flat_plain $port,$check $flat_slack
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    set allowed [expr {$check eq "min" ? $hold_margin : $margin}]
    if {$difference > $allowed || $difference < -$margin} {
        lappend faults [format "%s %s: model %.1f ps, flat %.1f ps" $port $check $model_slack $flat_slack]
    }
    dict lappend spread $check [list $difference $port]
    if {[lsearch -exact $::shown $port] >= 0 || $check in {setup hold}} {
        lappend lines [format "%-14s %-6s %-6s %10.1f %10.1f %8.1f  %s" $port $check $corner $flat_slack $model_slack $difference $far]
    }
}
dict for {key value} $flat_slacks {
    lappend faults "$key: no model path"
}

set file [open $work/flat_derated_$corner.tsv]
set shifts {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] port check slack
    if {[dict exists $flat_plain $port,$check]} {
        lappend shifts [expr {[dict get $flat_plain $port,$check] - $slack}]
    }
}
close $file
set shifts [lsort -real $shifts]

lappend lines ""
dict for {check differences} $spread {
    set differences [lsort -real -index 0 $differences]
    lassign [lindex $differences 0] low
    lassign [lindex $differences end] high port
    lappend lines [format "%-6s %4d arcs, model minus flat from %6.1f to %6.1f ps, the largest at %s" \
                       $check [llength $differences] $low $high $port]
}
lappend lines [format "the SDC's derates take %.1f to %.1f ps from the flat slacks" [lindex $shifts 0] [lindex $shifts end]]
lappend lines [format "%d arcs compared, %d outside %.1f ps (%.1f ps for the earliest output)" \
                   $compared [llength $faults] $margin $hold_margin]
foreach fault $faults {
    lappend lines "  $fault"
}

set report $work/model_check_$corner.rpt
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $faults] > 0} {
    exit 1
}
