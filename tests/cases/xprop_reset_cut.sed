# ==============================================================================
# xprop_reset_cut.sed : core reset port cut off from the logic
# ==============================================================================

# Every pin on rst_n is tied high, so the core is never reset and its control
# outputs must stay unknown.
s/\.\([A-Za-z0-9_]*\)(rst_n)/.\1(1'b1)/g
