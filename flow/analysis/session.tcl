# ==============================================================================
# session.tcl : one corner's views of a stage database
# ==============================================================================

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
suppress_message STA 1111

# One corner alone, as the sign-off command reads it: slow, or the corner
# that SESSION_CORNER names (slow, typical or fast)
set session_corner [expr {[info exists ::env(SESSION_CORNER)] ? $::env(SESSION_CORNER) : "slow"}]
define_corners $session_corner
foreach lib $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $session_corner]) {
    read_liberty -corner $session_corner $lib
}

proc open_stage {odb} {
    read_db $odb
    set ::SIGNOFF_MODE     func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# The RC of the later stages with the kit's signal wire, which is the base
# of the wire model fit whatever set_rc in stage.tcl now uses. A fitted
# signal wire (kohm and fF per um) can replace it.
proc stage_rc {{signal_r ""} {signal_c ""}} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
    if {$signal_r ne ""} {
        set_wire_rc -signal -resistance $signal_r -capacitance $signal_c
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}
