# ============================================================================
# global_route.tcl : global routing and repair of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint_corners $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that its tree is buffered and the
# shift paths get hold repair. Its setup is a shift-mode path at 100 MHz,
# which the 1 ns functional clock would overstate.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
set_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
pin_access
global_route_checked $tile_dir/global_route_failed.odb \
    -congestion_iterations 100 -congestion_report_file $tile_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# The router tracks the nets that repair changes from here on, so that the
# incremental pass reroutes them. Started after the repair, it had kept the
# old routes of split nets, and setup read 43 ps worse than before.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
repair_timing -hold  -hold_margin  $hold_margin -allow_setup_violations

set_placement_padding -global -left 1 -right 1
detailed_placement
global_route_checked $tile_dir/global_route_failed.odb \
    -end_incremental -congestion_report_file $tile_dir/congestion_repair.rpt
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose
require_connected_supplies
estimate_parasitics -global_routing
report_stage_timing $tile_dir global_route

write_guides $tile_dir/route.guide
write_checkpoint $tile_dir/8_global_route.odb
