# ============================================================================
# top_views.tcl : timing model of the routed vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/eco_flavour.tcl

# One corner a session, as for the tile's models, so that each model keeps
# its own delays.
set corner $::env(CORNER)

read_top_checkpoint_corners $::env(CHECKPOINT) [list $corner]
read_eco_flavour [list $corner]
read_constraints flow/top/top_view.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# The model starts each arc at the top's clock port. The chip adds the
# uncertainty and derates of its own constraints, so the view SDC has none.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name vqm_top_$corner -cell_name vqm_top $::env(LIBERTY)
