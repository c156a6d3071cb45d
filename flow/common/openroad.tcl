# ============================================================================
# openroad.tcl : shared OpenROAD steps for every stage
# ============================================================================

source flow/common/platform.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first, so the session's units are the kit's ps and fF.
proc read_libraries {macros corner} {
    global tech_lef
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    foreach lef [macro_lefs $macros] {
        read_lef $lef
    }
    read_timing_libraries $macros $corner
}

proc read_timing_libraries {macros corner} {
    # The kit's SIMPLE libraries carry timing groups on output pins.
    suppress_message STA 1212
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
    foreach lib [macro_liberty $macros] {
        read_liberty $lib
    }
}

# A later stage starts from the previous checkpoint, which holds the LEF.
proc read_checkpoint {path macros corner} {
    read_db $path
    read_timing_libraries $macros $corner
}

# Stages after the clock tree time and repair both corners in one session.
# Macros keep their typical view at each.
proc read_checkpoint_corners {path macros corners} {
    read_db $path
    define_corners {*}$corners
    suppress_message STA 1212
    foreach corner $corners {
        foreach lib [concat [liberty_files $corner] [macro_liberty $macros]] {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint whose object is missing is only a warning in OpenSTA, so the
# stage stops on any such warning instead.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
    if {$missing > 0} {
        utl::error FLW 1 "$sdc: $missing constraint(s) match nothing"
    }
}

proc set_parasitic_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The kit's clock estimate is M2-like; the tree is routed on M5.
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc require_constrained_endpoints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set problems [regexp -all -line {^\[WARNING STA-\d+\]} $text]
    if {$problems > 0} {
        utl::error FLW 2 "check_setup found $problems problem(s)"
    }
}

proc require_connected_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 3 "$open supply pin(s) on no net"
    }
}

proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 4 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 5 "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 6 "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 7 "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# Global routing is run with congestion allowed, so that a congested result
# is kept for inspection before the stage stops.
proc global_route_checked {failed_checkpoint args} {
    utl::teeStringBegin
    global_route {*}$args -allow_congestion
    set text [utl::teeStringEnd]
    if {[regexp {GRT-0115|finished with overflow} $text]} {
        write_db $failed_checkpoint
        utl::error FLW 8 "global routing left overflow; see $failed_checkpoint"
    }
}

proc require_clean_routing {report} {
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    if {$violations > 0} {
        utl::error FLW 9 "detailed routing left $violations violation(s) in $report"
    }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc write_checkpoint {path} {
    write_db $path
    write_verilog [file rootname $path].v
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
proc report_stage_timing {folder stage} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $folder/${stage}_hold.rpt
    utl::redirectFileBegin $folder/${stage}_summary.txt
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -digits 1
    report_clock_min_period
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
}
