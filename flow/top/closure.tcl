# ============================================================================
# closure.tcl : routing, clock tree, repair and ECO settings of vqm_top
# ============================================================================

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer            M2
set max_routing_layer            M7
set min_clock_layer              M4
set route_adjustment             0.25

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer            BUFx12_ASAP7_75t_L
set clock_buffers                {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size           20
set clock_cluster_diameter       40
# The tree builder puts the clock gates with the tiles, as sinks with their
# own insertion delay, and by default clustered them four at a time across
# 436 um. Clusters no wider than the register clusters keep the gates' feeds
# inside the top region: the registers' 10th to 90th percentile came from
# 676-764 ps to 594-651 ps at the clock tree stage.
set clock_macro_cluster_size     4
set clock_macro_cluster_diameter 40
set clock_macro_buffer           BUFx12_ASAP7_75t_L
# An SRAM's buffer beside a leaf buffer: one level higher clocked the tail
# SRAM 130 ps before the registers, which cost its address paths that much
# setup and put hold buffers on them.
set clock_macro_levels           1

# ============================================================================
# Repair and ECO
# ============================================================================

set setup_margin                 10
set hold_margin                  10
# Slew and capacitance are repaired to 20% under their limits, as in the
# tile: the sixth pass repaired to the limits and its routed wires left 35
# pins over the 320 ps slew limit.
set slew_margin                  20
set cap_margin                   20
# The tile views' 80 ps limit on the tile's data inputs (tile_views.tcl),
# with the same margin, and the buffers that each input over it gets
# (buffer_tile_inputs). Before routing the stages insert a BUFx4, which the
# repair_design of the next routed round sizes for the limit; the ECO stage
# has no such repair after it, so it takes the smallest of the larger
# buffers that meets the target.
set tile_input_slew_target       [expr {80.0 * (1.0 - $slew_margin / 100.0)}]
set tile_input_buffer            BUFx4_ASAP7_75t_R
set tile_input_eco_buffers       {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                                  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# The top's first pass repairs only the worst endpoint of each group at each
# step: with the present clock tree, hundreds of boundary and clock-gate
# paths fail by up to 200 ps, and a repair of all of them had not finished
# its first pass in 15 minutes.
set repair_tns                   0
# On routed wires few endpoints fail (155 in the sixth pass's global route),
# so both repair rounds there take every violating endpoint.
set routed_repair_tns            100
# The first pass takes the routed top to GDS without a repair round, which
# would cost a second detailed route of about an hour.
set eco_rounds                   0
