# ==============================================================================
# scan_enable_tied.sed : one scan flop with its scan enable tied low
# ==============================================================================

# The first flop in the netlist captures its functional input while the chain
# shifts, so the scan check must find its chain broken.
0,/\.SE([^)]*)/s//.SE(1'b0)/
