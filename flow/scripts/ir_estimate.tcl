# ==============================================================================
# ir_estimate.tcl : static IR drop of the placed block from its bumps
# ==============================================================================

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The sign-off drop is judged at the typical corner (TT, 0.70 V, 25 C), so the
# estimate reads the typical views and quotes the drop against 0.70 V.
set supply 0.70
set limit  2.4

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/3_place.odb
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# The platform gives M8 and M9 no resistance (PSM-0021), so they take the
# values of the extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Cells at the tool's default activity. The SRAM views carry no power, so each
# macro is counted at one access a cycle, an estimate.
set macro_power {
    fakeram_256x64  3.0e-3
    fakeram7_256x34 1.8e-3
    fakeram7_64x28  0.8e-3
}

utl::teeStringBegin
report_power
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> cell_power]} {
    utl::error FLW 40 "no total in the power report"
}

set macros 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        set macros [expr {$macros + [dict get $macro_power $master]}]
    }
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# The bumps are the only sources, each as points on the M9 straps under its pad.
set drops {}
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    utl::teeStringBegin
    analyze_power_grid -net $net \
        -vsrc         $::env(PNR_DIR)/bumps_$net.vsrc \
        -voltage_file $::env(PNR_DIR)/reports/ir_$net.csv \
        -error_file   $::env(PNR_DIR)/reports/ir_$net.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {Worstcase IR drop:\s*(\S+)\s*V} $log -> drop]} {
        utl::error FLW 41 "no worst drop for $net"
    }
    dict set drops $net $drop
}

set worst 0.0
set file  [open $::env(PNR_DIR)/reports/ir.rpt w]
puts $file "Static IR estimate of the placed block (flow/scripts/ir_estimate.tcl)"
puts $file [format "  corner                     TT, %.2f V, 25 C (the sign-off corner for ir)" $supply]
puts $file [format "  cell power, default activity  %8.2f mW" [expr {$cell_power * 1e3}]]
puts $file [format "  macro power, estimate         %8.2f mW" [expr {$macros * 1e3}]]
puts $file [format "  total                         %8.2f mW" [expr {($cell_power + $macros) * 1e3}]]
dict for {net drop} $drops {
    set percent [expr {100.0 * $drop / $supply}]
    set worst   [expr {max($worst, $percent)}]
    puts $file [format "  worst drop %-3s                %8.2f mV  %5.2f%% of %.2f V" $net [expr {$drop * 1e3}] $percent $supply]
}
puts $file [format "  limit                                     %5.2f%% (3%% at 1.25 times peak power)" $limit]
puts $file [format "  verdict                       %s" [expr {$worst <= $limit ? "within the limit" : "over the limit"}]]
close $file

set file [open $::env(PNR_DIR)/reports/ir.rpt]
puts [read $file]
close $file
