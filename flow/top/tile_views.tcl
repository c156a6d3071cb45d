# ============================================================================
# tile_views.tcl : abstract and timing model of vqm_tile for the top
# ============================================================================

source flow/common/openroad.tcl

set corner $::env(CORNER)

read_checkpoint $::env(CHECKPOINT) {fakeram_256x128 fakeram7_256x32} $corner
read_constraints flow/top/tile_view.sdc
set_propagated_clock [all_clocks]

# Routed views read the tile's extracted parasitics; a view made before
# routing, for the top's trial runs, estimates them from placement.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}

# The model starts each arc at the tile's clock pin. The top adds the
# uncertainty and derates of its own SDC, so the view SDC has none.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vqm_tile_$corner -cell_name vqm_tile \
    $::env(TOP_TILE_VIEWS)/vqm_tile_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_TILE_VIEWS)/vqm_tile.lef
}
