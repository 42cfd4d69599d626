# ==============================================================================
# slacks.tcl : endpoint setup slack of one stage
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

# STAGE: cts (4_cts, placement estimate), grt (5_1_grt, global-route
# estimate), route (5_route with its SPEF) or final (6_final with its SPEF).
# TAG names the outputs of a run with a fitted signal wire (SIGNAL_R,
# SIGNAL_C in kohm and fF per um).
set stage $::env(STAGE)
set tag   [expr {[info exists ::env(TAG)] ? $::env(TAG) : $stage}]
set odb   [dict get {cts 4_cts grt 5_1_grt route 5_route final 6_final} $stage]
open_stage $::env(PNR_DIR)/$odb.odb

if {[info exists ::env(SIGNAL_R)]} {
    stage_rc $::env(SIGNAL_R) $::env(SIGNAL_C)
} else {
    stage_rc
}
puts [format "signal wire %.6g ohm/um, %.6g fF/um" \
    [expr {[est::wire_signal_resistance slow] * 1e-6}] [expr {[est::wire_signal_capacitance slow] * 1e9}]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

switch $stage {
    cts {
        if {$tag eq $stage} {
            estimate_parasitics -placement -spef_file estimate_$tag.spef
        } else {
            estimate_parasitics -placement
        }
    }
    grt {
        # The estimate reads the guides stored in 5_1_grt.odb. Reading
        # route.guide instead loads no parasitics (GRT-0008).
        estimate_parasitics -global_routing -spef_file estimate_$tag.spef
    }
    default {
        read_spef $::env(PNR_DIR)/$odb.spef
    }
}
puts [format "worst setup SS (%s): %.1f ps" $tag [expr {[sta::worst_slack_cmd max] * 1e12}]]

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

set channel [open slacks_$tag.csv w]
puts $channel "endpoint,slack_ps"
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    puts $channel [format "%s,%.2f" [get_full_name $pin] $slack]
}
close $channel

# ------------------------------------------------------------------------------
# Path choice
# ------------------------------------------------------------------------------

# PATH_COUNT worst clk endpoints, then the worst path of each further
# startpoint up to PATH_COUNT startpoints, since the worst endpoints tend to
# share one cone. Each path is written as its list of pins to PATH_FILE.
if {[info exists ::env(PATH_COUNT)]} {
    set count   $::env(PATH_COUNT)
    set chosen  {}
    set starts  {}
    foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_full_name [get_property $path endpoint_clock]] ne "clk"} continue
        set names {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[lindex $names end] ne $name} {
                lappend names $name
            }
        }
        set start [lindex $names 0]
        if {[llength $chosen] < $count || ($start ni $starts && [llength $starts] < $count)} {
            lappend chosen [list [expr {[llength $chosen] < $count ? "endpoint" : "startpoint"}] \
                [format %.1f [get_property $path slack]] $names]
        }
        if {$start ni $starts} {
            lappend starts $start
        }
        if {[llength $starts] >= $count && [llength $chosen] >= $count} break
    }
    if {[llength $chosen] < $count} {
        error "only [llength $chosen] clk paths found at $tag"
    }

    set pins  [open $::env(PATH_FILE) w]
    set index [open paths_index.csv w]
    puts $index "path,chosen_by,slack_ps,startpoint,endpoint,pins"
    set number 0
    foreach entry $chosen {
        lassign $entry reason slack names
        puts $pins $names
        puts $index [format "%d,%s,%s,%s,%s,%d" [incr number] $reason $slack \
            [lindex $names 0] [lindex $names end] [llength $names]]
    }
    close $pins
    close $index
}

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

# Each path is timed through every pin of its routed path, so that every
# stage reports the same cells.
if {[info exists ::env(PATH_FILE)]} {
    set report [open paths_$tag.rpt w]
    close $report
    set channel [open $::env(PATH_FILE) r]
    foreach line [split [read -nonewline $channel] \n] {
        set pins [lmap name $line {get_pins -quiet $name}]
        if {[lsearch $pins ""] >= 0 || [llength $pins] < 2} {
            error "path to [lindex $line end] not found at $tag"
        }
        set through {}
        foreach pin [lrange $pins 0 end-1] {
            lappend through -through $pin
        }
        report_checks -path_delay max -format full_clock_expanded \
            -fields {slew capacitance input_pins fanout} -digits 2 \
            {*}$through -to [lindex $pins end] >> paths_$tag.rpt
    }
    close $channel
}
