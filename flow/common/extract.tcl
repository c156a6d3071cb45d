# ============================================================================
# extract.tcl : parasitics of a routed checkpoint in its own session
# ============================================================================

read_db $::env(EXTRACT_CHECKPOINT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
