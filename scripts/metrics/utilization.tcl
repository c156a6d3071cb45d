# ============================================================================
# utilization.tcl : tile outline and utilization against the specification
# ============================================================================

source scripts/metrics/common.tcl

set block [open_level]

# ----------------------------------------------------------------------------
# Specification's outline and target
# ----------------------------------------------------------------------------
set spec_core_width    217.080
set spec_core_height   120.960
set spec_die_width     218.160
set spec_die_height    122.040
set spec_utilization   54.0
set outline_tolerance  0.001

# The 54% is met at placement, where it sized the outline, and the outline is
# frozen from then on. The clock tree, hold buffers and repair can only add
# cells inside it, so the final figure may exceed 54% by 2 points: a fifth of
# the standard cells' share of the core at placement (about 10 points beside
# 44 of macros). Beyond that the outline no longer holds the design at the
# density it was sized for.
set growth_allowed     2.0
set utilization_limit  [expr {$spec_utilization + $growth_allowed}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]

set outline_ok [expr {abs($core_width - $spec_core_width) <= $outline_tolerance &&
                      abs($core_height - $spec_core_height) <= $outline_tolerance &&
                      abs($die_width - $spec_die_width) <= $outline_tolerance &&
                      abs($die_height - $spec_die_height) <= $outline_tolerance}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off's utilisation_pct.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[tap_cell $master]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[logic_cell $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [box_area $core]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
          $cell_area $tap_area $macro_area $core_area]

write_results [list \
    [list "vqm_tile outline" \
         [format "core %.3f x %.3f, die %.3f x %.3f um" $core_width $core_height $die_width $die_height] \
         [format "%.3f x %.3f core" $spec_core_width $spec_core_height] \
         [expr {$outline_ok ? "PASS" : "FAIL"}]] \
    [list "vqm_tile utilization" \
         [format "%.2f %%" $utilization] \
         [format "at most %.1f %%" $utilization_limit] \
         [expr {$utilization <= $utilization_limit ? "PASS" : "FAIL"}]]]
