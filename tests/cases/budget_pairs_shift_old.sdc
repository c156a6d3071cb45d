# ============================================================================
# budget_pairs_shift_old.sdc : the tile's shift-mode scan budgets before 6.5 ns
# ============================================================================
# Read after the tile's shift SDC, so that the shift half of
# check-budget-pairs-bad must fail on the scan chains: with 5 ns outside at
# both levels, the top's wire between its scan ports and the tiles' chains
# lies in neither share.

set_input_delay  -clock clk      -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk      -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  -clock ring_clk -max 5000 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 5000 [get_ports {scan_out[7]}]
