# ============================================================================
# common.tcl : database reading and cell classes for the metrics checks
# ============================================================================

# ----------------------------------------------------------------------------
# Level database
# ----------------------------------------------------------------------------
# LEVEL names the design that ODB must hold, so that two swapped paths fail
# instead of judging one level against the other's limit.
proc open_level {} {
    set level $::env(LEVEL)
    set path  $::env(ODB)
    if {![file isfile $path]} {
        write_results [list [list $level "no database $path" - FAIL]]
    }
    read_db $path
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        write_results [list [list $level "$path holds [$block getName]" - FAIL]]
    }
    return $block
}

proc um2 {width height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($width) * $height / $dbu / $dbu}
}

# Both Rect and dbBox give their corners.
proc box_area {box} {
    um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# A cell counts as sign-off counts it: a row cell with a signal pin. Fill and
# decap (CORE SPACER in this kit) and taps (CORE WELLTAP) have none.
proc logic_cell {master} {
    if {![string match CORE* [$master getType]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc tap_cell {master} {
    expr {[$master getType] eq "CORE_WELLTAP"}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Each row is {item figure limit status}. The rows go to RESULT and the log,
# and the session ends with a failure if any row failed.
proc write_results {rows} {
    set handle [open $::env(RESULT) w]
    set failed 0
    foreach row $rows {
        lassign $row item figure limit status
        set line [format "%-11s %-20s %-50s %-24s %s" $::env(CHECK) $item $figure $limit $status]
        puts $line
        puts $handle $line
        if {$status eq "FAIL"} {
            set failed 1
        }
    }
    close $handle
    exit $failed
}
