# ==============================================================================
# density.tcl : cell density map of a window of a placed database
# ==============================================================================
# Prints the standard-cell area in each bin of the window as a tenth of the
# bin's area (0 to 9, 9 for 90% and more), north row first, with the bins'
# west x and south y in um. Macros are left out. Environment: DENSITY_DB,
# DENSITY_WINDOW (x0 y0 x1 y1 in um), DENSITY_BIN (width and height in um).

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
lassign $::env(DENSITY_WINDOW) x0 y0 x1 y1
lassign $::env(DENSITY_BIN) bin_x bin_y
set columns [expr {int(round(($x1 - $x0) / $bin_x))}]
set rows    [expr {int(round(($y1 - $y0) / $bin_y))}]
if {$columns < 1 || $rows < 1} {
    puts stderr "density: empty window $::env(DENSITY_WINDOW)"
    exit 1
}

set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set key [list [expr {int(($x - $x0) / $bin_x)}] [expr {int(($y - $y0) / $bin_y)}]]
    set cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[dict exists $area $key]} {
        set cell [expr {$cell + [dict get $area $key]}]
    }
    dict set area $key $cell
}

puts [format "density of %s, window %s um, bins %s um" \
    $::env(DENSITY_DB) $::env(DENSITY_WINDOW) $::env(DENSITY_BIN)]
set header "  y \\ x"
for {set column 0} {$column < $columns} {incr column 2} {
    append header [format " %-3d" [expr {int($x0 + $column * $bin_x)}]]
}
puts $header
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%7.1f" [expr {$y0 + $row * $bin_y}]]
    for {set column 0} {$column < $columns} {incr column} {
        set value 0.0
        if {[dict exists $area [list $column $row]]} {
            set value [dict get $area [list $column $row]]
        }
        append line " " [expr {min(9, int(10 * $value / ($bin_x * $bin_y)))}]
    }
    puts $line
}
