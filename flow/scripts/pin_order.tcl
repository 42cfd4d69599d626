# ==============================================================================
# pin_order.tcl : pin order files for the block's neighbours
# ==============================================================================

read_db $::env(PNR_DIR)/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# The pass-through neighbour sits on the north and south edges, the write
# path on the west edge and the transport on the east edge.
set neighbours {
    passthrough {north south}
    write_path  {west}
    transport   {east}
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        utl::error FLW 200 "$name has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]

    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        utl::error FLW 201 "$name touches [llength $edges] die edges ($edges)"
    }
    set edge [lindex $edges 0]

    if {$edge in {west east}} {
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    } else {
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    }

    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bit [scan $bit %d]
    } else {
        set bus $name
        set bit -1
    }
    lappend pins [list $name $edge [[$box getTechLayer] getName] $offset $bus $bit]
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Each bus keeps its bits in ascending order. Buses and single pins follow
# one another along the edge, by the lowest offset of each.
file mkdir $::env(VIEWS_DIR)
set written 0
dict for {neighbour edges} $neighbours {
    set file [open $::env(VIEWS_DIR)/pin_order_$neighbour.txt w]
    puts $file "# Pin order of $::env(DESIGN) on its [join $edges { and }] edge[expr {[llength $edges] > 1 ? {s} : {}}],\
               written by flow/scripts/pin_order.tcl (make pin-order)"
    puts $file "# from 6_final.odb. Offsets are pin centres in um from the die's lower-left corner, along the edge."
    puts $file [format "# Die %.3f x %.3f um." [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]]
    puts $file [format "%-20s %-6s %-5s %10s" pin edge layer offset_um]
    foreach edge $edges {
        set buses {}
        foreach pin $pins {
            lassign $pin name pin_edge layer offset bus bit
            if {$pin_edge ne $edge} continue
            if {![dict exists $buses $bus] || $offset < [dict get $buses $bus]} {
                dict set buses $bus $offset
            }
        }
        set order [lsort -real -stride 2 -index 1 $buses]
        foreach {bus start} $order {
            set bits [lsearch -all -inline -index 4 -exact $pins $bus]
            foreach pin [lsort -integer -index 5 $bits] {
                lassign $pin name pin_edge layer offset
                puts $file [format "%-20s %-6s %-5s %10.3f" $name $pin_edge $layer $offset]
                incr written
            }
        }
    }
    close $file
}

if {$written != [llength $pins]} {
    utl::error FLW 202 "$written of [llength $pins] pins written to the pin order files"
}
utl::info FLW 203 "[llength $pins] pins written to the pin order files in $::env(VIEWS_DIR)"
