# ============================================================================
# slvt_share.tcl : share of SLVT cells in one level's database
# ============================================================================

source scripts/metrics/common.tcl

set block [open_level]

set slvt_limit 25.0

# Fill, decap and tap cells are left out of both counts, and so are macros
# and hardened tiles, so that the share is one of the level's own logic.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

if {$cells == 0} {
    write_results [list [list $::env(LEVEL) "no standard cell in $::env(ODB)" - FAIL]]
}
set share [expr {100.0 * $slvt / $cells}]

write_results [list \
    [list $::env(LEVEL) \
         [format "%.2f %% (%d of %d cells)" $share $slvt $cells] \
         [format "at most %.1f %%" $slvt_limit] \
         [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]]]
