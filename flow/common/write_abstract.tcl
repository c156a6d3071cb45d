# ============================================================================
# write_abstract.tcl : abstract LEF of a routed level
# ============================================================================

source flow/common/openroad.tcl

read_db $::env(CHECKPOINT)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
