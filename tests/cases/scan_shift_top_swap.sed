# ============================================================================
# scan_shift_top_swap.sed : top netlist with tile 1 and tile 2 chains swapped
# ============================================================================
# Chain 0 of u_tile1 and of u_tile2 have the same length, so only a pattern
# of each chain's own tells them apart.

s/(scan_in\[8\])/(scan_in[swap])/
s/(scan_in\[16\])/(scan_in[8])/
s/(scan_in\[swap\])/(scan_in[16])/
