# ==============================================================================
# views_model.tcl : Liberty timing model of the block at one corner
# ==============================================================================

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] views_constraints.tcl]

# One corner is loaded a session, since with both the fast model can take the
# slow corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEWS_CORNER)
set libs   [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
set name   $::env(DESIGN)_$corner

foreach lib $::env($libs) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/6_final.odb

# The parasitics are read after the constraints, because a load set after
# read_spef is timed wrongly until the SPEF is read again. In the other order
# the model's clock-to-output arcs came out 13 to 15 ps later than the routed
# block's. The port budgets do not enter the model, so their reference
# registers need no parasitics.
read_mode func 0
write_mode $::env(VIEWS_DIR)/model/${name}.sdc 0
read_spef $::env(PNR_DIR)/6_final.spef

write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS_DIR)/$name.lib
utl::info FLW 224 "$name.lib written from the func constraints without drivers"
