# ============================================================================
# top_region.tcl : utilization of the top region between the tiles
# ============================================================================

source scripts/metrics/common.tcl

set block [open_level]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------
# The floorplan keeps the top's own logic in the region top_region. Cells
# outside it stand in the channels around the tiles.
set region [$block findRegion top_region]
if {$region eq "NULL"} {
    write_results [list [list "vqm_top region" "no region top_region in $::env(ODB)" - FAIL]]
}
set box [lindex [$region getBoundaries] 0]

# ----------------------------------------------------------------------------
# Cells, taps and macros inside it
# ----------------------------------------------------------------------------
# A cell belongs to the region by its centre. The tiles lie outside it.
set used_area     0.0
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![tap_cell $master] && ![logic_cell $master]} continue
    set bbox [$inst getBBox]
    set x    [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y    [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set used_area [expr {$used_area + [um2 [$master getWidth] [$master getHeight]]}]
    } elseif {[logic_cell $master]} {
        incr channel_cells
    }
}

set dbu         [$block getDbUnitsPerMicron]
set width       [expr {double([$box xMax] - [$box xMin]) / $dbu}]
set height      [expr {double([$box yMax] - [$box yMin]) / $dbu}]
set utilization [expr {100.0 * $used_area / [box_area $box]}]

write_results [list \
    [list "vqm_top region" \
         [format "%.2f %% of %.2f x %.2f um" $utilization $width $height] \
         "reported" INFO] \
    [list "vqm_top channels" "$channel_cells cells outside the region" "reported" INFO]]
