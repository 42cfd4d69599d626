# ==============================================================================
# window_nets.tcl : nets whose route guides cross a window of the layout
# ==============================================================================

# WINDOW_DB: a database with route guides (5_1_grt.odb); WINDOW: "x0 y0 x1 y1"
# in um. Lists, per guide layer, how many nets cross the window, and for each
# net its driver cell, its sink count and the box of its pins; then counts
# the nets by the kind of their driver.

read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
lassign $::env(WINDOW) x0 y0 x1 y1
set wx0 [expr {round($x0 * $unit)}]
set wy0 [expr {round($y0 * $unit)}]
set wx1 [expr {round($x1 * $unit)}]
set wy1 [expr {round($y1 * $unit)}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set layers [dict create]
set rows   {}
set kinds  [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set crossed {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
        set layer [[$guide getLayer] getName]
        if {$layer ni $crossed} {
            lappend crossed $layer
        }
    }
    if {$crossed eq {}} continue
    foreach layer $crossed {
        dict incr layers $layer
    }
    set driver [$net getFirstOutput]
    set cell   [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set inst   [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    set box    [$net getTermBBox]
    lappend rows [format "%-48s %-22s %-40s %4d %s  %6.1f %6.1f %6.1f %6.1f" [$net getName] $cell $inst \
        [expr {[$net getITermCount] + [$net getBTermCount] - 1}] [$net getSigType] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    regsub {_ASAP7_75t_\w+$} $cell {} kind
    dict incr kinds $kind
}

puts "Window $x0 $y0 $x1 $y1 um of [$block getName]: [llength $rows] nets"
dict for {layer count} $layers {
    puts [format "  %-4s %5d nets" $layer $count]
}
puts "Drivers by cell:"
foreach {kind count} [lsort -stride 2 -integer -decreasing -index 1 $kinds] {
    puts [format "  %-22s %5d" $kind $count]
}
puts [format "%-48s %-22s %-40s %4s %s  %s" net driver instance sinks type "pin box (um)"]
foreach row [lsort $rows] {
    puts $row
}
