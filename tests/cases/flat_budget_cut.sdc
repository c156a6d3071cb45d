# ============================================================================
# flat_budget_cut.sdc : link request budget cut from 600 to 100 ps
# ============================================================================
# Read after the tile's SDC as a budget, so that check-tile-budgets must
# fail on the lnk_req_ pins of every tile.

set_input_delay -clock clk -max 100 [get_ports lnk_req_*]
