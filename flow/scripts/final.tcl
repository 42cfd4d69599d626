# ==============================================================================
# final.tcl : fill, final database, netlist and DEF
# ==============================================================================

source flow/scripts/stage.tcl

read_db $::env(PNR_DIR)/5_2_eco.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps go first, so that the largest gaps take charge storage, and fillers
# close what remains. Each threshold flavour needs its own, since a gap
# takes the implant of its neighbours (DPL-0050 with RVT alone).
set fill_masters {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_placement -verbose
check_supplies $block

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Verilog gives nets and instances one namespace, and yosys refused a final
# netlist whose clock balance nets were named after their buffers (R21).
set clashes 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::warn FLW 91 "net [$net getName] shares its name with an instance"
        incr clashes
    }
}
if {$clashes > 0} {
    utl::error FLW 90 "$clashes nets share their names with instances"
}

write_db      $::env(PNR_DIR)/6_final.odb
write_def     $::env(PNR_DIR)/6_final.def
write_verilog $::env(PNR_DIR)/6_final.v

# The layout picture of the routed design
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNR_DIR)/reports/6_final.png

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func
set_rc
extract_corners $::env(PNR_DIR)/6_final.spef

set report $::env(PNR_DIR)/reports/6_final.rpt
report_slack $report func
set channel [open $report a]
puts $channel ""
close $channel
report_clock_skew                                                          >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -violators                  >> $report
report_design_area                                                         >> $report
