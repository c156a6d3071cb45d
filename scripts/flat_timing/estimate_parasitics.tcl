# ============================================================================
# estimate_parasitics.tcl : placement-estimated SPEF for development runs
# ============================================================================

source flow/common/openroad.tcl

read_checkpoint $::env(CHECKPOINT) $::env(MACROS) SS
set_parasitic_estimates
estimate_parasitics -placement -spef_file $::env(SPEF)
