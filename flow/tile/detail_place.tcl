# ============================================================================
# detail_place.tcl : scan stitching, repair and legal placement of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/scan/scan.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] SS
read_constraints $::env(SDC)
set_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch $scan_domains $scan_chain_limit *first_stage* $buffer_cell $tile_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
buffer_ports
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
require_legal_macros
require_connected_supplies
require_constrained_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $tile_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $tile_dir/place_hold.rpt
utl::redirectFileBegin $tile_dir/place_summary.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
utl::redirectFileEnd

write_checkpoint $tile_dir/5_place.odb
