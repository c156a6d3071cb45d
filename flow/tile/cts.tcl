# ============================================================================
# cts.tcl : clock trees of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/common/clock_tree.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

# The tree builder finds no layout for its balancing loads when several
# corners are loaded, so the tree is built at SS alone and repaired after.
read_checkpoint $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] SS
read_constraints $::env(SDC)
set_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and joined
# to the register tree's nearest leaf afterwards.
set detached [detach_macro_clocks]

clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

attach_macro_clocks $detached $clock_macro_buffer $clock_macro_levels

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1 > $tile_dir/cts_skew.txt
report_clock_latency -digits 1 > $tile_dir/cts_latency.txt

write_checkpoint $tile_dir/6_cts.odb
