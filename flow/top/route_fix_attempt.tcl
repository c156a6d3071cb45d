# ============================================================================
# route_fix_attempt.tcl : one attempt of the route_fix stage
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/eco.tcl
source flow/top/route_markers.tcl

read_top_checkpoint $::env(FIX_CHECKPOINT) SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A cell counts as next to a marker if its outline comes within
# fix_reach_um of it. The keep-out reaches fix_keepout_x_um to each side of
# the marker and fix_reach_um above and below it.
set fix_reach_um     1.2
set fix_keepout_x_um 0.6
# The eleventh pass's stopped route made no progress on its last three
# markers in 20 iterations; a route of a few nets that has not ended clean
# in 24 iterations goes to the next attempt instead.
set fix_end_iter     24

# Standard cells with a pin on one of the marker's signal nets, or named as
# its source, whose outline comes within the reach of the marker.
proc marker_cells {marker} {
    global fix_reach_um
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $marker type sources box layer
    lassign $box x0 y0 x1 y1
    set reach [expr {round($fix_reach_um * $dbu)}]
    set bx0 [expr {round($x0 * $dbu) - $reach}]
    set by0 [expr {round($y0 * $dbu) - $reach}]
    set bx1 [expr {round($x1 * $dbu) + $reach}]
    set by1 [expr {round($y1 * $dbu) + $reach}]
    set insts {}
    foreach source $sources {
        lassign [split $source :] kind name
        set found {}
        switch -- $kind {
            net {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    utl::error FLW 72 "marker source $source is not a net of the block"
                }
                if {[$net isSpecial]} continue
                foreach iterm [$net getITerms] {
                    lappend found [$iterm getInst]
                }
            }
            inst {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 72 "marker source $source is not an instance of the block"
                }
                lappend found $inst
            }
            default {
                utl::error FLW 72 "marker source $source of unknown kind"
            }
        }
        foreach inst $found {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            dict set all [$inst getName] $inst
            set outline [$inst getBBox]
            if {[$outline xMax] < $bx0 || [$outline xMin] > $bx1 ||
                [$outline yMax] < $by0 || [$outline yMin] > $by1} continue
            dict set insts [$inst getName] $inst
        }
    }
    # A marker that an earlier attempt left with no cell near it lies on a
    # wire between cells further off, so all of its nets' cells move.
    if {[dict size $insts] == 0 && [info exists all]} {
        utl::info FLW 77 "no cell within reach of the marker at $box; its nets' [dict size $all] cell(s) move"
        return [dict values $all]
    }
    return [dict values $insts]
}

# The cells of one marker all go beside its keep-out, on the side of their
# mean centre, so that the marker's nets need not cross the column. In the
# eleventh pass's second attempt the legalizer put the two cells of _41067_
# on opposite sides, and its wire crossed the column again, so each cell is
# put at the free sites nearest to it on that side, within three rows and
# its placement region, and legalization only checks it.
proc move_beside {marker cells} {
    global fix_keepout_x_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lindex $marker 2] x0 y0 x1 y1
    set kx0 [expr {round($x0 * $dbu) - round($fix_keepout_x_um * $dbu)}]
    set kx1 [expr {round($x1 * $dbu) + round($fix_keepout_x_um * $dbu)}]
    set sum 0
    foreach inst $cells {
        set box [$inst getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set west [expr {$sum / [llength $cells] < ($kx0 + $kx1) / 2}]

    # The other side is taken when the first has no room for every cell.
    foreach side [list $west [expr {!$west}]] {
        set places {}
        foreach inst $cells {
            set place [free_place $inst $side $kx0 $kx1 $places]
            if {$place eq {}} break
            lappend places $place
        }
        if {[llength $places] == [llength $cells]} {
            foreach inst $cells place $places {
                lassign $place x y orient width height
                $inst setOrient $orient
                $inst setLocation $x $y
            }
            return
        }
    }
    utl::error FLW 78 "no free place on either side of marker [lindex $marker 2] for its cells"
}

# The free sites nearest to the cell, west of kx0 or east of kx1, within
# 30 um, three rows and the cell's placement region, and clear of the
# places already chosen. Returns {x y orientation width height}, or
# nothing.
proc free_place {inst west kx0 kx1 chosen} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {30 * $dbu}]
    set box [$inst getBBox]
    set width [$box getDX]
    set row_height [$box getDY]
    if {$west} {
        set wx0 [expr {$kx0 - $reach}]
        set wx1 $kx0
    } else {
        set wx0 $kx1
        set wx1 [expr {$kx1 + $reach}]
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        foreach bound [[$group getRegion] getBoundaries] {
            if {[$bound xMin] > [$box xMin] || [$bound xMax] < [$box xMax] ||
                [$bound yMin] > [$box yMin] || [$bound yMax] < [$box yMax]} continue
            set wx0 [expr {max($wx0, [$bound xMin])}]
            set wx1 [expr {min($wx1, [$bound xMax])}]
        }
    }
    set wy0 [expr {[$box yMin] - 3 * $row_height}]
    set wy1 [expr {[$box yMax] + 3 * $row_height}]

    set taken {}
    foreach place $chosen {
        lassign $place x y orient w h
        lappend taken [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
    }
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] <= $wx0 || [$obox xMin] >= $wx1 ||
            [$obox yMax] <= $wy0 || [$obox yMin] >= $wy1} continue
        lappend taken [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }

    set best {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $wy0 || [$rbox yMax] > $wy1} continue
        set site_width [[$row getSite] getWidth]
        set origin [$rbox xMin]
        set first [expr {$origin + max(0, ($wx0 - $origin + $site_width - 1) / $site_width) * $site_width}]
        set last  [expr {min($wx1, [$rbox xMax]) - $width}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            set cost [expr {abs($x - [$box xMin]) + abs([$rbox yMin] - [$box yMin])}]
            if {$best ne {} && $cost >= [lindex $best 0]} continue
            set free 1
            foreach t $taken {
                lassign $t tx0 ty0 tx1 ty1
                if {$tx1 > $x && $tx0 < $x + $width && $ty1 > [$rbox yMin] && $ty0 < [$rbox yMax]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $cost $x [$rbox yMin] [$row getOrient] $width [$rbox dy]]
            }
        }
    }
    return [lrange $best 1 end]
}

# Signal nets named by the marker.
proc marker_nets {marker} {
    set block [ord::get_db_block]
    set nets {}
    foreach source [lindex $marker 1] {
        lassign [split $source :] kind name
        if {$kind ne "net"} continue
        set net [$block findNet $name]
        if {![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# A keep-out fix_keepout_x_um to each side of the marker, over the whole
# rows that the reach covers above and below it. The markers of the
# eleventh pass lay on the M3 pads of a supply strap's via stack, between
# cells whose pins sat under the strap in the rows above and below, so the
# keep-out is a short column, and cells leave it sideways. The placer took
# no notice of a placement blockage there (a cell of the top region moved
# 0.6 um back into one, in a development run of this stage), so every free
# site of the keep-out is filled with a locked spacer for the time of the
# legalization. Returns the spacers, which the caller removes.
proc marker_keepout {marker moved} {
    global fix_keepout_x_um fix_reach_um keepout_serial
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set spacer [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
    lassign [lindex $marker 2] x0 y0 x1 y1
    set half  [expr {round($fix_keepout_x_um * $dbu)}]
    set reach [expr {round($fix_reach_um * $dbu)}]
    set kx0 [expr {round($x0 * $dbu) - $half}]
    set kx1 [expr {round($x1 * $dbu) + $half}]
    set ky0 [expr {round($y0 * $dbu) - $reach}]
    set ky1 [expr {round($y1 * $dbu) + $reach}]
    # Sites taken by cells that stay
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $moved [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 ||
            [$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spacers {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
        if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1} continue
        set site_width [[$row getSite] getWidth]
        set origin [$box xMin]
        set first [expr {$origin + max(0, ($kx0 - $origin) / $site_width) * $site_width}]
        for {set x $first} {$x < min($kx1, [$box xMax])} {incr x $site_width} {
            set free 1
            foreach t $taken {
                lassign $t tx0 ty0 tx1 ty1
                if {$tx1 > $x && $tx0 < $x + $site_width && $ty1 > [$box yMin] && $ty0 < [$box yMax]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set inst [odb::dbInst_create $block $spacer route_fix_keepout_[incr keepout_serial]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus LOCKED
            lappend spacers $inst
            lappend taken [list $x [$box yMin] [expr {$x + $site_width}] [$box yMax]]
        }
    }
    return $spacers
}

# Routing
rename detailed_route fix_detailed_route
proc detailed_route {args} {
    global fix_end_iter
    set index [lsearch -exact $args -droute_end_iter]
    if {$index >= 0} {
        set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $fix_end_iter]
    }
    return [fix_detailed_route {*}$args]
}
# As in the ECO stage, the global route of the few unwired nets keeps any
# congestion that it finds, and the detailed route and its check stand
# behind it.
rename global_route fix_global_route
proc global_route {args} {
    return [fix_global_route {*}$args -allow_congestion]
}

set markers [read_markers $::env(FIX_REPORT)]
remove_fillers
set moved [dict create]
set nets {}
set marker_groups {}
foreach marker $markers {
    set cells [marker_cells $marker]
    if {$cells eq {}} {
        utl::error FLW 75 "no movable cell next to marker $marker"
    }
    lappend marker_groups $cells
    foreach inst $cells {
        dict set moved [$inst getName] $inst
    }
    lappend nets {*}[marker_nets $marker]
}
set snapshot [instance_snapshot]
set spacers {}
foreach marker $markers {
    lappend spacers {*}[marker_keepout $marker $moved]
}
foreach marker $markers cells $marker_groups {
    move_beside $marker $cells
}
utl::info FLW 76 "attempt $::env(FIX_ATTEMPT): [dict size $moved] cell(s) moved for [llength $markers] marker(s), [llength $spacers] spacer(s): [lsort [dict keys $moved]]"

# The spacers are locked like every unchanged cell, and legalization
# puts each moved cell at its nearest free place outside the keep-outs.
foreach inst [dict values $moved] {
    dict set snapshot [$inst getName] [list moved]
}
foreach inst $spacers {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
legalize_changed $snapshot
foreach inst $spacers {
    odb::dbInst_destroy $inst
}

set nets [concat $nets [touched_nets $snapshot]]
set unique [dict create]
foreach net $nets {
    dict set unique [$net getName] $net
}
destroy_wires [dict values $unique]
utl::info FLW 40 "[dict size $unique] nets to route again: [lsort [dict keys $unique]]"
global_route -verbose
route_touched $::env(FIX_OUT_REPORT) 3
if {![file exists $::env(FIX_OUT_REPORT)]} {
    utl::error FLW 50 "detailed routing wrote no report $::env(FIX_OUT_REPORT)"
}
write_db $::env(FIX_OUT_CHECKPOINT)
