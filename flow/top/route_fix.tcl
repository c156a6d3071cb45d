# ============================================================================
# route_fix.tcl : the detailed route's last violations, by moving their cells
# ============================================================================

# The detailed route stage stops at a fixed iteration and leaves its report
# beside its database. Where that report holds markers, an attempt moves
# the standard cells that the markers' nets reach next to each marker out of
# a small keep-out around it, and routes again only the nets of the moved
# cells and of the markers. Routing that ends with markers again repeats
# this from the new report, up to three times; then the stage fails. A
# clean report passes the database on unchanged.

source flow/top/setup.tcl
source flow/top/route_markers.tcl

set checkpoint [fix_markers $::env(CHECKPOINT) $top_dir/route_drc.rpt route_fix]

read_top_checkpoint $checkpoint SS
check_placement -verbose
require_connected_supplies

write_checkpoint $top_dir/10_route.odb
