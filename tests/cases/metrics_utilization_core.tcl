# ============================================================================
# metrics_utilization_core.tcl : tile copy with a narrowed core
# ============================================================================
# The core loses 24 um on its east side, which changes the outline and lifts
# the utilization to about 60%.

read_db $::env(CHECKPOINT)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMax] - 24 * $dbu}] [$core yMax]
$block setCoreArea $narrow

write_db $::env(BAD_ODB)
