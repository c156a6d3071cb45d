# ============================================================================
# eco.tcl : timing repair rounds on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# {instance {master x y}} of every instance, to find what a repair touched.
proc instance_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Nets of every instance that is new, resized or moved since the snapshot.
proc touched_nets {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------
# Repairs against extracted parasitics, legalizes, and routes again the nets
# whose pins changed or moved. Fill comes after the last round.
proc eco_round {rcx_rules margins spef corners drc_report {before_legalize {}}} {
    global repair_tns
    lassign $margins setup_margin hold_margin

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    set snapshot [instance_snapshot]
    global_route -start_incremental
    # Buffering from global routes fails on routed nets (RSZ-0074), so setup
    # is repaired by sizing and threshold swaps only.
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_pin_swap \
        -skip_buffering -skip_gate_cloning
    repair_timing -hold  -hold_margin  $hold_margin -allow_setup_violations
    if {$before_legalize ne {}} {
        uplevel #0 $before_legalize
    }
    detailed_placement
    set nets [touched_nets $snapshot]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 40 "[llength $nets] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    require_clean_routing $drc_report
    global_connect
}
