# ============================================================================
# budget_pairs_old.sdc : the tile's return-lane and ring budgets before 6.5 ns
# ============================================================================
# Read after the tile's SDC, so that check-budget-pairs-bad must fail on the
# return lane, whose 600 ps response and 150 ps ret_in_ budgets leave 750 ps
# of a 970 ps path.

set_input_delay  -clock clk      -max 150  [get_ports ret_in_*]
set_input_delay  -clock ring_clk -max 5000 [get_ports ring_in_*]
set_output_delay -clock ring_clk -max 5000 [get_ports ring_out_*]
