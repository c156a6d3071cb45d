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
set setup_margin           10
set hold_margin            10
set repair_tns             100
# The first ECO round's detailed route started from 324,407 markers on the
# untouched wires, so the first pass takes the routed tile to GDS without it.
set eco_rounds             0
