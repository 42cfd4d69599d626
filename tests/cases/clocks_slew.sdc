# ==============================================================================
# clocks_slew.sdc : project constraints with a tight clock slew limit
# ==============================================================================

# No clock tree can meet 20 ps, so the clock check must fail the slew of
# every domain against this limit.
source flow/constraints/figbird_rce.sdc

set_max_transition -clock_path 20 [all_clocks]
