# ============================================================================
# scan_shift_tile_swap.sed : tile netlist with chains 2 and 3 swapped
# ============================================================================
# Both chains have the same length and polarity, so only a pattern of each
# chain's own tells them apart.

s/(scan_in\[2\])/(scan_in[swap])/
s/(scan_in\[3\])/(scan_in[2])/
s/(scan_in\[swap\])/(scan_in[3])/
