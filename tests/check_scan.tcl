# ==============================================================================
# check_scan.tcl : scan shift simulation through every chain
# ==============================================================================

source [file join [file dirname [info script]] gate_models.tcl]

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set netlist  $::env(NETLIST)
set work     $::env(CHECK_WORK)
set platform $::env(PLATFORM_DIR)
set timeout  [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 900}]
file mkdir $work

if {![file exists $netlist]} {
    check "netlist" 0 "$netlist is missing"
    finish scan
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Flat netlist as write_verilog gives it: one cell per statement, named
# connections, escaped names ending in a space.
set handle [open $netlist]
set text   [read $handle]
close $handle

set drivers [dict create]
set inputs  [dict create]
set aliases [dict create]
set cells   0
foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
        dict set aliases $left $right
        continue
    }
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master inst body]} {
        continue
    }
    if {$master in {module input output inout wire}} continue
    incr cells
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        if {$pin in {QN Q Y}} {
            dict set drivers $net [list $inst $master $pin]
        } elseif {$pin in {SI D A}} {
            dict set inputs $inst $pin $net
        }
    }
}
unset text

check "netlist" [expr {$cells > 0}] "$cells cells read from $netlist"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Walk back from each scan_out port to its scan_in port. Every scan flop has QN
# only, so each one inverts, and so does any inverter that repair put in.
set chain_ports {}
foreach name [concat [dict keys $drivers] [dict keys $aliases]] {
    if {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
        lappend chain_ports $index
    }
}
set chain_ports [lsort -integer -unique $chain_ports]
check "chain count" [expr {[llength $chain_ports] == 16}] "[llength $chain_ports] scan_out ports driven (16)"

set chains [dict create]
foreach index $chain_ports {
    set net     "scan_out\[$index\]"
    set length  0
    set lockups 0
    set invert  0
    set error   ""
    while {$net ne "scan_in\[$index\]"} {
        if {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
            continue
        }
        if {![dict exists $drivers $net]} {
            set error "no driver on net $net"
            break
        }
        lassign [dict get $drivers $net] inst master pin
        if {[string match SDF* $master]} {
            incr length
            set invert [expr {!$invert}]
            set next SI
        } elseif {[string match DLL* $master]} {
            incr lockups
            set next D
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next A
        } elseif {[string match INV* $master]} {
            set invert [expr {!$invert}]
            set next A
        } else {
            set error "passes $inst, a $master"
            break
        }
        if {![dict exists $inputs $inst $next]} {
            set error "$inst has no $next connection"
            break
        }
        set net [dict get $inputs $inst $next]
        if {$length > 100000} {
            set error "loop through $inst"
            break
        }
    }
    dict set chains $index [list $length $lockups $invert $error]
}

set reported [dict create]
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
    if {![file exists $::env(CHAINS)]} {
        check "chain report" 0 "$::env(CHAINS) is missing"
    } else {
        set handle [open $::env(CHAINS)]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index length domains lockups]} {
                dict set reported $index [list $length $lockups]
            }
        }
        close $handle
    }
}

set include {}
dict for {index chain} $chains {
    lassign $chain length lockups invert error
    set detail "$length flops, $lockups lockup latches, [expr {$invert ? "inverting" : "not inverting"}]"
    set ok [expr {$error eq "" && $length > 0}]
    if {$error ne ""} {
        set detail "broken: $error"
    } elseif {[dict exists $reported $index]} {
        set expected [dict get $reported $index]
        if {$expected ne [list $length $lockups]} {
            set ok 0
            append detail ", stitch report has [lindex $expected 0] flops and [lindex $expected 1] latches"
        } else {
            append detail ", as in the stitch report"
        }
    }
    check "chain $index trace" $ok $detail
    lappend include "chain_length\[$index\] = $length;" "chain_invert\[$index\] = $invert;"
}
if {$failed > 0} {
    finish scan
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set handle [open $work/chains.vh w]
puts $handle "// Generated by tests/check_scan.tcl from [file tail $netlist]"
puts $handle [join $include \n]
close $handle

write_gate_models $platform $work/cells.v

set sources [list tests/scan_shift_tb.sv $netlist $work/cells.v {*}[glob tb/macros/*.sv]]
set compile [list timeout $timeout iverilog -g2012 -I $work -o $work/scan_shift.vvp {*}$sources]
if {[catch {exec {*}$compile > $work/compile.log 2>@1} message]} {
    check "compile" 0 "iverilog failed, see $work/compile.log"
    finish scan
}

set start [clock seconds]
set status [catch {exec timeout $timeout vvp -n $work/scan_shift.vvp > $work/simulation.log 2>@1} message]
set seconds [expr {[clock seconds] - $start}]
set handle [open $work/simulation.log]
set log    [read $handle]
close $handle
if {$status} {
    check "simulation" 0 "vvp failed or timed out after $seconds s, see $work/simulation.log"
}

# Results
foreach index $chain_ports {
    if {[regexp -line "^RESULT chain $index (\\w+) (.*)$" $log -> verdict detail]} {
        check "chain $index shift" [expr {$verdict eq "ok"}] $detail
    } else {
        check "chain $index shift" 0 "no result in $work/simulation.log"
    }
}
puts "NOTE  simulation took $seconds s"
finish scan
