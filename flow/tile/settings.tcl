# ============================================================================
# settings.tcl : floorplan, grid, scan and placement targets of vqm_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core's height is the strip's tile height in rows, and its width gives
# 54% utilization at the placed area. A margin of two rows keeps the grid off
# the die edge, so that only the M6 straps become supply pins.
set core_rows          448
set core_width         217.080
set core_margin        0.540
set core_height        [expr {$core_rows * 0.270}]
set tile_width         [expr {$core_width + 2 * $core_margin}]
set tile_height        [expr {$core_height + 2 * $core_margin}]
set target_utilization 54.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set data_sram_master   fakeram_256x128
set link_sram_master   fakeram7_256x32
set data_sram_count    8

# Face-to-face pairs share one pin channel, and neighbouring pairs abut back
# to back.
set pair_channel       10.000
set back_gap           0.000
set macro_halo         1.000

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side     M4
set pin_layer_north    M5
set supply_pin_layer   M6

set inner_pins         {req_* rsp_* lnk_req_* lnk_rsp_* cand_* fwd_in_* ret_out_*}
set outer_pins         {fwd_out_* ret_in_*}
set north_pins         {clk ring_clk rst ring_rst_main ring_rst rst_ring ring_in_* ring_out_*
                        ring_synced scan_en scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4
set route_adjustment   0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains per clock domain, with the port bits that each domain takes.
set scan_domains       {clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_chain_limit   500
set scan_enable_port   scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
set tap_distance       25
