# ==============================================================================
# check_clocks.tcl : skew, insertion delay and slew of the clock trees
# ==============================================================================

# Project targets for the register trees
set skew_limit_ps      60.0
set insertion_limit_ps 350.0
set insertion_corner   slow

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# One corner a run, so every figure below belongs to that corner alone.
set corner $::env(CHECK_CORNER)
set label  [dict get {slow SS fast FF} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
suppress_message STA 1111

set database $::env(CHECK_DB)
if {![file exists $database]} {
    check "database" 0 "$database is missing"
    finish "clocks ($corner)"
}
read_db $database
set block [ord::get_db_block]

set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libraries {
    read_liberty $lib
}

# A limit on clock paths can only be read back as the constraints set it, so
# set_max_transition is wrapped while they are read.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
    }
    sdc_set_max_transition {*}$args
}
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Figures are nominal: the derates of the constraints are taken off.
set_propagated_clock [all_clocks]
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF)"
}
puts "NOTE  $label corner, func mode, parasitics $parasitics, no derate"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

proc is_macro {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}
}

# Every pin on the way from the clock port to the sinks: buffers, inverters
# and clock gates are passed through, anything else ends the walk.
proc tree_pins {port} {
    set pins {}
    set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set seen [dict create]
    while {$nets ne {}} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {[string first / $name] < 0 || [dict exists $seen $name]} continue
            dict set seen $name 1
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} continue
            foreach output [get_pins -of_objects $cell] {
                if {[get_property $output direction] ne "output"} continue
                foreach next [get_nets -quiet -of_objects $output] {
                    if {$next ne "NULL"} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    return $pins
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

# Liberty limit, when the constraints set none: the smallest default of the
# cell and of the SRAM libraries, in ps.
proc liberty_limit {libraries pattern} {
    set limit ""
    foreach lib $libraries {
        if {![string match $pattern [file tail $lib]]} continue
        set text [exec sh -c "zcat -f $lib | head -200"]
        if {![regexp {default_max_transition\s*:\s*([\d.]+)} $text -> value] ||
            ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
            error "no default_max_transition or time_unit in $lib"
        }
        set value [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    return $limit
}

if {$clock_slew_limits ne {}} {
    set cell_limit  [tcl::mathfunc::min {*}$clock_slew_limits]
    set macro_limit $cell_limit
    set limit_note  "SDC set_max_transition -clock_path $cell_limit ps"
} else {
    set cell_limit  [liberty_limit $libraries asap7sc7p5t_*]
    set macro_limit [liberty_limit $libraries fakeram*]
    set limit_note  "the SDC sets no clock slew limit, so the Liberty default_max_transition is used:\
        $cell_limit ps on cells, $macro_limit ps on SRAM pins"
}
puts "NOTE  clock slew limit: $limit_note"

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

foreach clock {clk fab_clk apb_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        check "$clock $label" 0 "no clock $clock in the func constraints"
        continue
    }

    # Arrival at every register and SRAM clock pin, rising edge
    set registers {}
    set macros    {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            check "$clock arrival $label" 0 "no arrival at [get_full_name $pin]"
            continue
        }
        if {[is_macro $pin]} {
            lappend macros [list $arrival [get_full_name $pin]]
        } else {
            lappend registers [list $arrival [get_full_name $pin]]
        }
    }
    if {$registers eq {}} {
        check "$clock sinks $label" 0 "no register clock pin found"
        continue
    }

    # Skew is the spread over every register of the domain, which bounds the
    # skew of any one path from launch to capture.
    set registers [lsort -real -index 0 $registers]
    lassign [stats [lmap entry $registers {lindex $entry 0}]] low high mean
    set skew [expr {$high - $low}]
    check "$clock skew $label" [expr {$skew <= $skew_limit_ps}] \
        [format "%.1f ps over %d register clock pins (at most %.0f), earliest %s, latest %s" \
            $skew [llength $registers] $skew_limit_ps [lindex $registers 0 1] [lindex $registers end 1]]
    set detail [format "min %.1f, max %.1f, mean %.1f ps" $low $high $mean]
    if {$corner eq $insertion_corner} {
        check "$clock insertion $label" [expr {$high <= $insertion_limit_ps}] \
            [format "%s (at most %.0f)" $detail $insertion_limit_ps]
    } else {
        puts "NOTE  $clock insertion $label: $detail (limit applies at SS)"
    }
    if {$macros ne {}} {
        lassign [stats [lmap entry $macros {lindex $entry 0}]] low high mean
        puts [format "NOTE  %s SRAM clock pins %s: %d, min %.1f, max %.1f, mean %.1f ps" \
            $clock $label [llength $macros] $low $high $mean]
    }

    # Slew at every pin of the tree
    set ports {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend ports [get_full_name $source]
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    set count 0
    foreach port $ports {
        foreach pin [tree_pins $port] {
            set name  [get_full_name $pin]
            set slew  [get_property $pin slew_max]
            set limit [expr {[is_macro $pin] ? $macro_limit : $cell_limit}]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $limit} {
                lappend over $name
            }
        }
    }
    check "$clock slew $label" [expr {$count > 0 && $over eq {}}] \
        [format "worst %.1f ps at %s over %d tree pins, %d over the limit" $worst $worst_pin $count [llength $over]]
}

finish "clocks ($corner)"
