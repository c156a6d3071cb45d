# One case of the route_fix stage's report reader: MARKER_REPORT is read,
# and the case passes if the reader gives MARKER_EXPECT markers, or, with
# MARKER_EXPECT "fail", if it stops on the report.
source flow/top/route_markers.tcl
set report $::env(MARKER_REPORT)
set expect $::env(MARKER_EXPECT)
if {[catch {read_markers $report} markers]} {
    puts "$report: reader stopped: $markers"
    exit [expr {$expect eq "fail" ? 0 : 1}]
}
puts "$report: [llength $markers] marker(s)"
exit [expr {$expect eq [llength $markers] ? 0 : 1}]
