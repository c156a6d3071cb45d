# ============================================================================
# top_view.sdc : clocks of vqm_top for its timing model
# ============================================================================

# No driving cell: the model would count its delay into every arc.
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
