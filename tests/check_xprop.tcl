# ==============================================================================
# check_xprop.tcl : control outputs known after reset
# ==============================================================================

source [file join [file dirname [info script]] gate_models.tcl]

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set netlist  $::env(NETLIST)
set work     $::env(CHECK_WORK)
set platform $::env(PLATFORM_DIR)
set timeout  [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 600}]
set options  [expr {[info exists ::env(XPROP_OPTIONS)] ? $::env(XPROP_OPTIONS) : ""}]
file mkdir $work

if {![file exists $netlist]} {
    check "netlist" 0 "$netlist is missing"
    finish xprop
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

write_gate_models $platform $work/cells.v

set sources [list tests/xprop_tb.sv $netlist $work/cells.v {*}[glob tb/macros/*.sv]]
set compile [list timeout $timeout iverilog -g2012 -o $work/xprop.vvp {*}$sources]
if {[catch {exec {*}$compile > $work/compile.log 2>@1} message]} {
    check "compile" 0 "iverilog failed, see $work/compile.log"
    finish xprop
}

set start  [clock seconds]
set run    [list timeout $timeout vvp -n $work/xprop.vvp {*}[lmap option $options {string cat + $option}]]
set status [catch {exec {*}$run > $work/simulation.log 2>@1} message]
set seconds [expr {[clock seconds] - $start}]
set handle [open $work/simulation.log]
set log    [read $handle]
close $handle
if {$status} {
    check "simulation" 0 "vvp failed or timed out after $seconds s, see $work/simulation.log"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

if {$options ne ""} {
    puts "NOTE  testbench options: $options"
}
foreach output {wr_tready cpl_valid lnk_valid lnk_sop lnk_eop lnk_retry apb_pready apb_pslverr} {
    if {[regexp -line "^RESULT $output (\\w+) (.*)$" $log -> verdict detail]} {
        check $output [expr {$verdict eq "ok"}] $detail
    } else {
        check $output 0 "no result in $work/simulation.log"
    }
}
puts "NOTE  simulation took $seconds s"
finish xprop
