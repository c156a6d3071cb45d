# ============================================================================
# eco.tcl : timing repair rounds on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# {instance {master x y orientation}} of every instance, to find what a
# repair touched.
proc instance_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

proc changed_instance {snapshot inst} {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
        return 1
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    return [expr {[dict get $snapshot $name] ne $now}]
}

# Nets of every instance that is new, resized or moved since the snapshot.
proc touched_nets {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![changed_instance $snapshot $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Every unchanged cell is locked, so that only new and resized cells move and
# no other net loses its pins under its wires.
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[changed_instance $snapshot $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# A pin without an access point (DRT-1231) can stop the router on a net that
# was not touched. That net's wires are destroyed too, and the router runs
# again with its old guides.
proc route_touched {drc_report attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$pins eq {}} {
            error $message
        }
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            utl::warn FLW 41 "$pin has no access point; routing [[$iterm getNet] getName] again"
            destroy_wires [list [$iterm getNet]]
        }
    }
    utl::error FLW 42 "detailed routing stopped on pins without access after $attempts attempts"
}

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------
# Repairs against extracted parasitics, legalizes the changed cells, and
# routes again only the nets whose pins changed or moved. The optional
# scripts run ahead of the repair and ahead of legalization. Fill comes after
# the last round.
proc eco_round {rcx_rules margins spef corners drc_report {before_repair {}} {before_legalize {}}} {
    global repair_tns
    lassign $margins setup_margin hold_margin

    # Extraction rewrites the routed wires without the router's patches, and
    # the detailed route then started from 334,623 markers on untouched nets.
    # The round's own database is therefore extracted in a session of its own.
    set checkpoint [file rootname $spef].odb
    write_db $checkpoint
    exec env EXTRACT_CHECKPOINT=$checkpoint EXTRACT_RULES=$rcx_rules EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/common/extract.tcl \
        > [file rootname $spef].log 2>@1
    file delete $checkpoint
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Repair
    remove_fillers
    set snapshot [instance_snapshot]
    # The incremental mode is started only because the repair's netlist
    # callbacks need a set-up router. On a routed database it leaves every
    # wired net out, so it reroutes nothing at its end (see below).
    global_route -start_incremental
    if {$before_repair ne {}} {
        uplevel #0 $before_repair
    }
    # Buffering and buffer removal need global routes (RSZ-0074, and a crash
    # in buffer removal), so setup is repaired by sizing and threshold swaps.
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_pin_swap \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold  -hold_margin  $hold_margin -allow_setup_violations
    if {$before_legalize ne {}} {
        uplevel #0 $before_legalize
    }

    legalize_changed $snapshot

    # Nets to route again
    set nets [touched_nets $snapshot]
    destroy_wires $nets
    utl::info FLW 40 "[llength $nets] nets to route again"
    global_route -end_incremental
    # A full pass leaves out every net that still has wires, so it routes
    # exactly the nets above and keeps the guides of the rest.
    global_route -verbose
    route_touched $drc_report 3
    require_clean_routing $drc_report
    if {[check_antennas] > 0} {
        utl::error FLW 43 "antenna violations after the ECO route"
    }
    global_connect
}
