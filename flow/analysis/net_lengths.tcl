# ==============================================================================
# net_lengths.tcl : routed length and pin box of path nets
# ==============================================================================

read_db $::env(PNR_DIR)/5_route.odb
set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Nets of the reported paths, the first column of the routed load table
set input [open nets_route_loads.csv r]
gets $input
set names [lsort -unique [lmap line [split [read -nonewline $input] \n] {lindex [split $line ,] 0}]]
close $input
if {$names eq {}} {
    error "nets_route_loads.csv lists no path net"
}

set output [open path_net_lengths.csv w]
puts $output "net,pins,hpwl_um,routed_um,layers_um"
foreach name $names {
    # The database keeps bus brackets escaped.
    set escaped [string map {[ \\[ ] \\]} $name]
    set net [$block findNet $escaped]
    if {$net eq "NULL"} {
        error "path net $name not found in 5_route.odb"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]

    utl::redirectStringBegin
    report_wire_length -net $escaped -detailed_route -verbose
    set text [utl::redirectStringEnd]
    if {![regexp {wire length: ([\d.]+)um} $text -> total]} {
        error "no routed length for $name"
    }
    set layers [lmap {all layer length} [regexp -all -inline {Layer (M\d)\s*:\s*([\d.]+)um} $text] {
        format "%s %.0f" $layer $length
    }]
    puts $output [format "%s,%d,%.1f,%s,%s" $name [llength $xs] $hpwl $total [join $layers " "]]
}
close $output
