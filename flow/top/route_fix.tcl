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

set fix_attempts 3
set checkpoint   $::env(CHECKPOINT)
set report       $top_dir/route_drc.rpt
set markers      [read_markers $report]
utl::info FLW 73 "[llength $markers] marker(s) in $report"

# Each attempt runs in a session of its own. In one session the router
# gave the same marker (a short of _41067_ to VSS on M3) after the second
# and third attempts, where that net no longer had a wire near it, and a
# new session's route of the third attempt's database found no violation.
set attempt 0
while {[llength $markers] > 0} {
    incr attempt
    if {$attempt > $fix_attempts} {
        utl::error FLW 74 "[llength $markers] marker(s) left after $fix_attempts attempts"
    }
    set out_checkpoint $top_dir/10_route_fix_$attempt.odb
    set out_report     $top_dir/route_fix_drc_$attempt.rpt
    file delete -force $out_checkpoint $out_report
    exec env FIX_CHECKPOINT=$checkpoint FIX_REPORT=$report FIX_ATTEMPT=$attempt \
        FIX_OUT_CHECKPOINT=$out_checkpoint FIX_OUT_REPORT=$out_report \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/top/route_fix_attempt.tcl \
        > $top_dir/route_fix_$attempt.log 2>@1
    set checkpoint $out_checkpoint
    set report     $out_report
    set markers    [read_markers $report]
    utl::info FLW 73 "[llength $markers] marker(s) in $report"
}

read_top_checkpoint $checkpoint SS
check_placement -verbose
require_connected_supplies

write_checkpoint $top_dir/10_route.odb
