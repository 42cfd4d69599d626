# ==============================================================================
# eco_route.tcl : detailed route of the repaired database
# ==============================================================================

source flow/scripts/stage.tcl

# Exit status 3 asks the Makefile for another session: the router stopped
# with DRT-1231 and the nets that it named have lost their wires.
set input $::env(PNR_DIR)/5_2_eco_repaired.odb
if {![file exists $input]} {
    utl::error FLW 71 "repaired database $input is missing"
}
read_db $input
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch: an unchanged routed database of R19
# stopped so in its first pass on six register inputs.
utl::teeStringBegin
set failed [catch {route_detail 5_2_eco $::env(ECO_ROUTE_PASSES)} message]
set route_log [utl::teeStringEnd]

if {$failed} {
    if {$message ne "DRT-1231"} {
        error $message
    }
    set found {}
    foreach line [split $route_log \n] {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 76 "DRT-1231 names $pin, which is no connected pin"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend found [$net getName]
    }
    if {$found eq {}} {
        utl::error FLW 76 "detailed route stopped with DRT-1231 and its lines name no pin"
    }
    write_db $input
    set channel [open $::env(PNR_DIR)/reports/5_2_eco.rpt a]
    puts $channel [format "%-30s %8d" "nets unwired after DRT-1231" [llength $found]]
    close $channel
    utl::info FLW 77 "detailed route stopped with DRT-1231; [llength $found] nets lose their wires for the next session: [join $found { }]"
    exit 3
}

set violations [detailed_route_num_drvs]
utl::info FLW 78 "detailed route leaves $violations violations"

check_antennas -report_file $::env(PNR_DIR)/reports/5_2_eco_antennas.rpt
write_db $::env(PNR_DIR)/5_2_eco.odb

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func
set_rc
set_thread_count $::env(THREADS)
extract_corners $::env(PNR_DIR)/5_2_eco.spef

set slack [file rootname $::env(PNR_DIR)/reports/5_2_eco.rpt]_routed.rpt
report_slack $slack func
set channel [open $slack r]
set lines [read -nonewline $channel]
close $channel
set channel [open $::env(PNR_DIR)/reports/5_2_eco.rpt a]
puts $channel [join [list \
    [format "%-30s %8d" "detailed route violations" $violations] "" \
    "After detailed route, extracted wires of 5_2_eco.odb" $lines] \n]
close $channel
