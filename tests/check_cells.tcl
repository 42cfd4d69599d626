# ==============================================================================
# check_cells.tcl : threshold-voltage mix of the standard cells
# ==============================================================================

# SLVT on at most 25% of cells, LVT unrestricted
set slvt_limit_pct 25.0

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set database $::env(CHECK_DB)
if {![file exists $database]} {
    check "database" 0 "$database is missing"
    finish cells
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

# Taps, fillers and decaps are physical only and are left out, as are macros.
set counts   [dict create SL 0 L 0 R 0]
set physical 0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $name
    }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]

puts [format "%-6s %8s %8s" Vt cells share]
foreach {vt label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $vt]
    puts [format "%-6s %8d %7.2f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-6s %8d" total $total]
puts "($physical physical-only cells and $macros macros not counted)"

check "cell masters" [expr {$unknown eq {} && $total > 0}] \
    [expr {$unknown eq {} ? "$total standard cells, every one of a known Vt" : \
        "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]"}]

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
check "SLVT share" [expr {$total > 0 && $share <= $slvt_limit_pct}] \
    [format "%.2f%% (%d of %d cells, at most %.0f%%)" $share [dict get $counts SL] $total $slvt_limit_pct]

finish cells
