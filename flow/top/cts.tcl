# ============================================================================
# cts.tcl : clock trees of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/clock_tree.tcl
source flow/scan/scan.tcl

# The tree builder finds no layout for its balancing loads when several
# corners are loaded, so the tree is built at SS alone and repaired after.
read_top_checkpoint $::env(CHECKPOINT) SS
read_constraints $::env(SDC)
set_top_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ============================================================================
# Clock trees
# ============================================================================

# The SRAMs join the register tree's leaves after it is built, so that they
# are clocked with the flops. The tiles stay sinks of the tree.
set detached [detach_macro_clocks {vqm_tile}]

clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

attach_macro_clocks $detached $clock_macro_buffer $clock_macro_levels

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

scan_restitch [top_scan_domains] $scan_chain_limit *first_stage* $top_dir/scan_chains.txt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
join_top_region
detailed_placement

# ============================================================================
# Reports
# ============================================================================

report_clock_skew -digits 1 > $top_dir/cts_skew.txt
report_clock_latency -digits 1 > $top_dir/cts_latency.txt

write_checkpoint $top_dir/7_cts.odb
