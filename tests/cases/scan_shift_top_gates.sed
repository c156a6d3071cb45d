# ============================================================================
# scan_shift_top_gates.sed : top netlist with clock gates shut in shift
# ============================================================================
# Every clock gate's test enable is tied low, as synthesis leaves it, so the
# gated flops see no clock while their enables are unknown.

/^ ICGx[^ ]* /,/;$/ s/\.SE(scan_en)/.SE(1'b0)/
