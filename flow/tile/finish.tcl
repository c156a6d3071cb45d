# ============================================================================
# finish.tcl : fill, parasitics and hand-off netlist of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint_corners $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] {SS FF}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
require_connected_supplies

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $tile_dir/final.odb
write_def     $tile_dir/final.def
write_verilog $tile_dir/final.v
write_verilog -include_pwr_gnd $tile_dir/final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $tile_dir/final.spef
read_spef -corner SS $tile_dir/final.spef
read_spef -corner FF $tile_dir/final.spef
report_stage_timing $tile_dir final
