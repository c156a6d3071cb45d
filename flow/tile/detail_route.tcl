# ============================================================================
# detail_route.tcl : detailed routing of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] SS
read_guides $tile_dir/route.guide

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc           $tile_dir/route_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

require_clean_routing $tile_dir/route_drc.rpt

write_checkpoint $tile_dir/9_route.odb
