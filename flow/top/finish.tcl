# ============================================================================
# finish.tcl : fill, parasitics and hand-off netlist of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/top/eco_flavour.tcl

read_top_checkpoint_corners $::env(CHECKPOINT) {SS FF}
read_eco_flavour {SS FF}
set_top_parasitic_estimates

# ============================================================================
# Fill
# ============================================================================

# The ECO stage's SLVT cells need fillers of their own flavour beside them
# (DPL-0050 without).
filler_placement [concat $filler_cells FILLER_ASAP7_75t_[vt_tag $eco_flavour] FILLERxp5_ASAP7_75t_[vt_tag $eco_flavour]]
global_connect
check_placement -verbose
require_connected_supplies

# ============================================================================
# Database, netlist and DEF
# ============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $top_dir/final.odb
write_def     $top_dir/final.def
write_verilog $top_dir/final.v
write_verilog -include_pwr_gnd $top_dir/final_pg.v

# ============================================================================
# Parasitics and timing
# ============================================================================

# The constraints are read after the extraction, because the port budgets
# take their reference register from the clock arrivals at that moment.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $top_dir/final.spef
read_spef -corner SS $top_dir/final.spef
read_spef -corner FF $top_dir/final.spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing $top_dir final
