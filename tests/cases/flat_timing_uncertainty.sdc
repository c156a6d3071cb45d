# ============================================================================
# flat_timing_uncertainty.sdc : clk uncertainty that leaves no setup slack
# ============================================================================
# Read after the top's SDC in a flat session, so that check-flat-timing must
# fail on setup.

set_clock_uncertainty -setup 600 [get_clocks clk]
