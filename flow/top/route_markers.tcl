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

# Moves of the cells at a routed database's markers, by route_fix_attempt.tcl
# in up to fix_attempts attempts. Each attempt runs in a session of its own:
# in one session the router gave the same marker (a short of _41067_ to VSS
# on M3) after the second and third attempts, where that net no longer had
# a wire near it, and a new session's route of the third attempt's database
# found no violation. Returns the database with no marker left, which is the
# given one when its report is clean. Attempt files are named after name.
set fix_attempts 3

proc fix_markers {checkpoint report name} {
    global top_dir fix_attempts
    set markers [read_markers $report]
    utl::info FLW 73 "[llength $markers] marker(s) in $report"
    set attempt 0
    while {[llength $markers] > 0} {
        incr attempt
        if {$attempt > $fix_attempts} {
            utl::error FLW 74 "[llength $markers] marker(s) left after $fix_attempts attempts"
        }
        set out_checkpoint $top_dir/${name}_$attempt.odb
        set out_report     $top_dir/${name}_drc_$attempt.rpt
        file delete -force $out_checkpoint $out_report
        exec env FIX_CHECKPOINT=$checkpoint FIX_REPORT=$report FIX_ATTEMPT=$attempt \
            FIX_OUT_CHECKPOINT=$out_checkpoint FIX_OUT_REPORT=$out_report \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/top/route_fix_attempt.tcl \
            > $top_dir/${name}_$attempt.log 2>@1
        set checkpoint $out_checkpoint
        set report     $out_report
        set markers    [read_markers $report]
        utl::info FLW 73 "[llength $markers] marker(s) in $report"
    }
    return $checkpoint
}
