# ============================================================================
# eco.tcl : timing repair of the routed vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/common/eco.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint_corners $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] {SS FF}
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, as in the stages before routing.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $rcx_rules [list $setup_margin $hold_margin] \
        $tile_dir/eco_$round.spef {SS FF} $tile_dir/eco_drc_$round.rpt
}

check_placement -verbose
require_connected_supplies

write_checkpoint $tile_dir/10_eco.odb
