# ============================================================================
# detail_route.tcl : detailed routing of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl

read_top_checkpoint $::env(CHECKPOINT) SS
read_guides $top_dir/route.guide

# ============================================================================
# Detailed routing
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc           $top_dir/route_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

require_clean_routing $top_dir/route_drc.rpt

write_checkpoint $top_dir/10_route.odb
