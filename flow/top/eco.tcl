# ============================================================================
# eco.tcl : timing repair of the routed vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/eco.tcl

read_top_checkpoint_corners $::env(CHECKPOINT) {SS FF}
set_top_parasitic_estimates
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, as in the stages before routing.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ============================================================================
# Slew drivers
# ============================================================================

# The round's repair sizes for timing only, and buffering needs global
# routes, so each driver of a pin over its slew limit (eight at SS in the
# eighth pass's first GDS, inverters and buffers on long wires) gets the next
# drive strength of its family. The report is read whole: a line that is
# neither a violation nor one of its headings stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        utl::error FLW 57 "slew report line not understood: $line"
    }
    return $pins
}

# The next larger master of an instance's family (INVx3 to INVx4, BUFx2 to
# BUFx3), else the same cell at the lower threshold, or "" if neither exists.
proc next_drive {master} {
    global dont_use_cells
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set excluded 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} { set excluded 1 }
            }
            if {!$excluded} { lappend names $name }
        }
    }
    set best ""
    if {[regexp {^([A-Z0-9]+)x([0-9]+)f?(_.*)$} $master -> family drive suffix]} {
        set best_drive 0
        foreach name $names {
            if {![regexp "^${family}x(\[0-9\]+)f?${suffix}\$" $name -> size]} continue
            if {$size <= $drive || ($best ne "" && $size >= $best_drive)} continue
            set best $name
            set best_drive $size
        }
    }
    if {$best eq "" && [regsub {_R$} $master _L faster] && $faster in $names} {
        set best $faster
    }
    return $best
}

# Up to three passes, since a larger driver on a long wire may still be
# over the limit.
proc upsize_slew_drivers {} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins [slew_violators]
        set count 0
        foreach pin $pins {
            set cell   [get_cells -of_objects [get_pins $pin]]
            set master [next_drive [get_property $cell ref_name]]
            if {$master eq ""} {
                utl::warn FLW 58 "$pin: no larger or faster master for [get_property $cell ref_name]"
                continue
            }
            replace_cell [get_full_name $cell] $master
            incr count
        }
        utl::info FLW 58 "slew pass $pass: [llength $pins] pins over the limit, $count drivers upsized"
        if {$count == 0} break
    }
}

# ============================================================================
# Clock leaf drivers
# ============================================================================

# The sign-off clocks check holds every clock pin to 60 ps of slew at TT,
# which this stage does not load. On the eighth pass's GDS seven ring_clk
# register pins were over it (64.2 ps at TT, u_ring.status_ready the worst),
# all on one BUFx8 leaf driving 20 registers, whose pins see 75.7 ps at SS on
# the same SPEF: TT is 0.85 of SS there. Each driver of a register clock pin
# over 62 ps at SS (53 ps at TT by that ratio) gets the next drive strength,
# in up to three passes. The repair after it sees the new clock arrivals.
set clock_leaf_slew_limit 62.0

proc clock_pins_over {limit} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 59 "[get_full_name $pin]: clock pin slew not read ($slew)"
        }
        if {$slew > $limit} { lappend pins $pin }
    }
    return $pins
}

proc upsize_clock_leaf_drivers {} {
    global clock_leaf_slew_limit
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins [clock_pins_over $clock_leaf_slew_limit]
        set drivers [dict create]
        foreach pin $pins {
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set count 0
        foreach cell [dict keys $drivers] {
            set master [next_drive [get_property [get_cells $cell] ref_name]]
            if {$master eq ""} {
                utl::warn FLW 59 "$cell: no larger master for [get_property [get_cells $cell] ref_name]"
                continue
            }
            replace_cell $cell $master
            incr count
        }
        utl::info FLW 59 "clock leaf pass $pass: [llength $pins] register clock pins over $clock_leaf_slew_limit ps at SS, $count drivers upsized"
        if {$count == 0} break
    }
}

proc before_eco_repair {} {
    upsize_slew_drivers
    upsize_clock_leaf_drivers
}

# ============================================================================
# Threshold swaps
# ============================================================================

# The shared round routes again every net of a cell whose master changed. A
# threshold swap (OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L) keeps the outline,
# the pins and the obstructions, so the routed wires still reach the same
# shapes. In the ECO stage's second run on the eighth pass's routed
# database, 253 of the 455 nets routed again were there only for 91 such
# swaps, and some came back much longer: net8063 (29 pins, half-perimeter
# 47.5 um before and after) went from 17.8 to 35.1 fF, and led the finish
# stage's worst path (-110.3 ps, against -17.7 ps in the round's own
# analysis). Here an instance counts as changed only if it is new, moved,
# turned, or given a master of other geometry; the geometry is compared
# shape by shape, never assumed from the name.
proc master_shapes {master} {
    global master_shapes_cache
    set name [$master getName]
    if {[info exists master_shapes_cache($name)]} {
        return $master_shapes_cache($name)
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes {*}[box_shape $box]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        lappend obstructions {*}[box_shape $box]
    }
    set shapes [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
    set master_shapes_cache($name) $shapes
    return $shapes
}

# Shapes on layers that the router sees (routing and cut layers, and vias).
# The threshold implant layers (RVTN, LVTP and the like), which the swap
# changes, are left out.
proc box_shape {box} {
    if {[$box isVia]} {
        set layer "via [[$box getTechVia] getName]"
    } else {
        set tech_layer [$box getTechLayer]
        if {[$tech_layer getType] ni {ROUTING CUT}} {
            return {}
        }
        set layer [$tech_layer getName]
    }
    return [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set footprint_swaps [dict create]

rename changed_instance shared_changed_instance
proc changed_instance {snapshot inst} {
    global footprint_swaps
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
        return 1
    }
    lassign [dict get $snapshot $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        return 1
    }
    set now [$inst getMaster]
    if {[$now getName] eq $master} {
        return 0
    }
    set before [[ord::get_db] findMaster $master]
    if {$before eq "NULL" || [master_shapes $before] ne [master_shapes $now]} {
        return 1
    }
    dict set footprint_swaps $name 1
    return 0
}

# ============================================================================
# Repair rounds
# ============================================================================

# These replace the closure settings' eco_rounds of 0, which stay there only
# because the clock tree and routing stages depend on that file. A round
# repairs by sizing and threshold swaps and routes again only the nets whose
# pins changed, so it is for a routed top whose misses are a few
# picoseconds, as the tile's round was. A second round repairs what the
# first one's new wires cost, on its own extraction of them; in the second
# run on the eighth pass, those wires took the worst path from -17.7 ps in
# the round's own analysis to -110.3 ps in the finish stage's. Each
# round's database is kept (11_eco_round1.odb and so on) to judge the
# rounds one by one.
set eco_rounds       2
set eco_setup_margin 10
# The sign-off run on the eighth pass's GDS found hold at -2.8 ps at FF
# (scan_in[55] to the ring's register_value[36]) where this flow's own
# analysis of the same database gave -0.7 ps, so hold is repaired with a
# margin of 5 ps to stand clear of that difference.
set eco_hold_margin  5
# Every failing endpoint is repaired, as in the global route stage's routed
# rounds.
set repair_tns $routed_repair_tns

# The round's global route of the touched nets left one M4 edge one track
# over (GRT-0116, in a development run of this stage on the eighth pass's
# routed database) and stopped. The global route stage routes with
# -allow_congestion, and the round's detailed route and its check of the
# routing stand behind it, so the round's full route is given that option
# too. The incremental start and end take no such option.
rename global_route eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
        return [eco_global_route {*}$args]
    }
    return [eco_global_route {*}$args -allow_congestion]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set footprint_swaps [dict create]
    eco_round $rcx_rules [list $eco_setup_margin $eco_hold_margin] \
        $top_dir/eco_$round.spef {SS FF} $top_dir/eco_drc_$round.rpt before_eco_repair join_top_region
    utl::info FLW 60 "round $round: [dict size $footprint_swaps] instances changed master within the same geometry and kept their wires"
    write_db $top_dir/11_eco_round$round.odb
}

check_placement -verbose
require_connected_supplies

write_checkpoint $top_dir/11_eco.odb
