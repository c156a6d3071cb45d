# ============================================================================
# global_place.tcl : global placement of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] SS
read_constraints $::env(SDC)
set_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

write_checkpoint $tile_dir/4_global.odb
