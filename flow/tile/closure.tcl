# ============================================================================
# closure.tcl : clock tree, repair and ECO settings of vqm_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAMs' own buffers are fed two levels above the register leaves, which
# puts their clock pins within the registers' spread of arrival.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set clock_macro_buffer     BUFx12_ASAP7_75t_L
set clock_macro_levels     2

# ----------------------------------------------------------------------------
# Repair and ECO
# ----------------------------------------------------------------------------
# Setup at 10 ps of margin left 12 endpoints up to 14 ps short after
# detailed routing, and ret_out ports 11.5 ps short of their budget.
set setup_margin           30
set hold_margin            10
# Seven pins were up to 96 ps over the 320 ps slew limit after routing.
set slew_margin            20
set cap_margin             20
set repair_tns             100
# The first ECO round's detailed route started from 324,407 markers on the
# untouched wires, so the first pass takes the routed tile to GDS without it.
set eco_rounds             0
