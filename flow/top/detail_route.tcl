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
# The router writes its report at the end, empty when routing is clean, so a
# report left from an earlier run must not stand in for a missing one.
set drc_report $top_dir/route_drc.rpt
file delete -force $drc_report
# The seventh and ninth passes' late iterations ran on one thread for hours,
# on a few hundred violations whose places the final report alone would
# give. The router also writes its markers every fourth iteration.
file delete -force {*}[glob -nocomplain $drc_report-*]
# The eleventh pass's second run (threads 14) came down to 3 violations at
# iteration 32, after 1 h 11 min, and kept the same 3 markers through
# iteration 52, another 2 h 10 min, until the session stopped it. All three
# were M3 spacing to the via stack of the VDD M5 strap at x 459.7 um, in a
# dense group of cells beside the head SRAM. The router therefore stops at
# iteration 36, and the route_fix stage moves the cells at any markers left
# and routes their nets again.
detailed_route \
    -output_drc           $drc_report \
    -drc_report_iter_step 4 \
    -droute_end_iter      36 \
    -verbose              1

if {![file exists $drc_report]} {
    utl::error FLW 50 "detailed routing wrote no report at $drc_report"
}
# The routed database goes on whatever the report holds; the route_fix stage
# reads the report and alone decides whether the routing is clean.
write_db $top_dir/10_droute.odb
