# ==============================================================================
# route_fix.tcl : reroute of the nets left in violation
# ==============================================================================

source flow/scripts/stage.tcl

read_db $::env(PNR_DIR)/5_route.odb
set block [ord::get_db_block]

# Nets of the router's last report
set report $::env(PNR_DIR)/reports/5_route_drc.rpt
if {![file exists $report]} {
    utl::error FLW 160 "route report $report is missing"
}
set channel [open $report]
set lines [split [read $channel] \n]
close $channel

set markers 0
set names {}
foreach line $lines {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    } elseif {[regexp {^\s*srcs:} $line]} {
        # The names keep their escaped brackets only as matched strings; a
        # list split would take the backslashes off.
        foreach source [regexp -all -inline {net:\S+} $line] {
            lappend names [string range $source 4 end]
        }
    } elseif {[regexp {^\s*(comment|bbox|type)} $line] || [string trim $line] eq ""} {
        continue
    } else {
        utl::error FLW 161 "route report: unread line '$line'"
    }
}

set nets {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 162 "route report names net $name, which the database lacks"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
}
utl::info FLW 163 "[llength $nets] signal nets in $markers violations of the detailed route"

proc clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The router keeps every other wire and routes the cleared nets on their
# guides, moving neighbours where it must. It can stop on pins of untouched
# nets that have lost their access points (DRT-1231); those nets are cleared
# too and the route is tried again.
set_thread_count $::env(ROUTE_THREADS)
set attempt 0
while {$markers > 0} {
    clear_wires $nets
    incr attempt
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $::env(PNR_DIR)/reports/5_2_reroute_drc.rpt \
            -drc_report_iter_step 1 \
            -droute_end_iter      4 \
            -verbose              1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set slash  [string last / $pin]
        set inst   [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 164 "route fix: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 164 "route fix: pin $pin has no net"
        }
        lappend nets [$iterm getNet]
    }
    if {$nets eq {} || $attempt == 3} {
        utl::error FLW 165 "route fix: detailed route stopped: $message"
    }
    utl::info FLW 166 "route fix: [llength $nets] more nets cleared for pins without access"
}

write_db $::env(PNR_DIR)/5_2_reroute.odb
