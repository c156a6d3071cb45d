# ============================================================================
# route_markers.tcl : the detailed router's violation report, read strictly
# ============================================================================

# The report holds, for each marker, lines "violation type: ...",
# "srcs: net:A inst:B ..." and "bbox = (x0, y0) - (x1, y1) on Layer L".
# Returns {type sources {x0 y0 x1 y1} layer} for each marker in microns.
# Any other line fails the stage, so that a report this stage cannot read
# is never taken as clean.
proc read_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 70 "no detailed routing report at $report"
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set markers {}
    set type {}
    set sources {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> text]} {
            set sources [split [string trim $text] " "]
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
        } else {
            utl::error FLW 71 "unread line in $report: $line"
        }
    }
    return $markers
}
