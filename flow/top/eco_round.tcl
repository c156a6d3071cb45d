# ============================================================================
# eco_round.tcl : one timing repair round of the routed vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/eco.tcl
source flow/top/eco_edits.tcl
source flow/top/eco_flavour.tcl

read_top_checkpoint_corners $::env(ECO_ROUND_CHECKPOINT) {SS FF}
read_eco_flavour {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ============================================================================
# Threshold swaps
# ============================================================================

# The shared helpers count every master change as a change and route the
# cell's nets again. A threshold swap (OR3x1_ASAP7_75t_R to
# OR3x1_ASAP7_75t_L) keeps the outline, the pins and the obstructions, so
# the routed wires still reach the same shapes. In the ECO stage's second
# run on the eighth pass's routed database, 253 of the 455 nets routed
# again were there only for 91 such swaps, and some came back much longer.
# net8063 (29 pins, half-perimeter 47.5 um before and after) went from 17.8
# to 35.1 fF and led the finish stage's worst path (-110.3 ps, against
# -17.7 ps in the round's own analysis). Here an instance counts as changed
# only if it is new, moved, turned, or given a master of other geometry. The
# geometry is compared shape by shape, never assumed from the name.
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
# Repair round
# ============================================================================

# The round's global route of the touched nets left one M4 edge one track
# over (GRT-0116, in a development run of this stage on the eighth pass's
# routed database) and stopped. The global route stage routes with
# -allow_congestion, and the round's detailed route and its check of the
# routing stand behind it, so the round's route is given that option too.
rename global_route eco_global_route
proc global_route {args} {
    return [eco_global_route {*}$args -allow_congestion]
}

# Extraction and repair each run in a session of their own: extraction
# drops the router's patches from the wires it reads, and the repair needs
# the router's incremental mode, which destroys the wires of every net of a
# resized cell (in the second run on the eighth pass, 463 nets for 156
# resized cells and 17 new ones). This session applies the repair's edits
# to its own database and routes again only the nets whose pins changed.
set round      $::env(ECO_ROUND)
set checkpoint $top_dir/eco_$round.odb
set spef       $top_dir/eco_$round.spef
set edits      $top_dir/eco_$round.edits
set drc_report $top_dir/eco_drc_$round.rpt

write_db $checkpoint
exec env EXTRACT_CHECKPOINT=$checkpoint EXTRACT_RULES=$rcx_rules EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/common/extract.tcl \
    > $top_dir/eco_$round.log 2>@1
exec env ECO_CHECKPOINT=$checkpoint ECO_SPEF=$spef ECO_EDITS=$edits \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/top/eco_repair.tcl \
    > $top_dir/eco_repair_$round.log 2>@1
file delete $checkpoint

# Edits
remove_fillers
set snapshot [instance_snapshot]
utl::info FLW 65 "[apply_edits $edits] edits applied from $edits"
require_netlist_state $edits.state
join_top_region
legalize_changed $snapshot

# Routing of the changed nets
# A full pass leaves out every net that still has wires, so it routes
# exactly these nets and keeps the guides of the rest. Markers that the
# detailed route leaves are the stage's to move, in sessions of their own.
set nets [touched_nets $snapshot]
utl::info FLW 60 "round $round: [dict size $footprint_swaps] instances changed master within the same geometry and kept their wires"
destroy_wires $nets
utl::info FLW 40 "[llength $nets] nets to route again"
global_route -verbose
file delete $drc_report
route_touched $drc_report 3
if {![file exists $drc_report]} {
    utl::error FLW 50 "detailed routing wrote no report $drc_report"
}
global_connect
write_db $::env(ECO_ROUND_OUT)
