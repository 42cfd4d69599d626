# ==============================================================================
# views_modes.tcl : one mode's constraints as the block's user reads them
# ==============================================================================

# Both corners are loaded, as in the flow, so that each port budget refers to
# the register nearest the mean clock arrival at both.
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] views_constraints.tcl]

set mode $::env(VIEWS_MODE)

read_db   $::env(PNR_DIR)/6_final.odb
read_spef -corner slow $::env(PNR_DIR)/6_final.spef
read_spef -corner fast $::env(PNR_DIR)/6_final.spef

read_mode  $mode
write_mode $::env(VIEWS_DIR)/$::env(DESIGN)_$mode.sdc
utl::info FLW 225 "$::env(DESIGN)_$mode.sdc written"
