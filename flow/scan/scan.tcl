# ============================================================================
# scan.tcl : scan flop swap and placement-ordered chain stitching
# ============================================================================
# OpenROAD's own scan insertion may end a chain on a synchronizer's first
# stage, so the swap and the stitching are done here in the database.

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name, with SE on the scan enable port. SI stays open until stitching.
proc scan_replace {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> size tag]} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
        set name   [$inst getName]
        set nets   {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}_swapped
        set scan_inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    utl::info FLW 20 "swapped $swapped flops for scan flops"
    scan_enable_clock_gates $enable
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties each clock gate's SE low. In shift every gated flop must
# see the clock, so SE moves to the scan enable, and a tie cell left with no
# load is removed.
proc scan_enable_clock_gates {enable} {
    set block [ord::get_db_block]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set tie_net [$pin getNet]
        $pin disconnect
        $pin connect $enable
        incr gates
        if {$tie_net eq "NULL"} continue
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    utl::info FLW 21 "moved the test enable of $gates clock gates to the scan enable"
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# A clock pin's net is driven by the clock port, or by a clock gate or tree
# buffer whose own clock input leads back to one.
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [[$driver getInst] findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# domains: {clock_port {scan port bits} ...}. The flops of each domain are
# ordered along a snake of horizontal bands and cut into chains of equal
# length, one for each port bit.
proc scan_stitch {domains limit first_stage_pattern buffer_master report} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set band   [expr {5 * [$block getDbUnitsPerMicron]}]

    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            utl::error FLW 21 "scan flop [$inst getName] is on no scan domain ($clock)"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend members $clock [list $row $key $inst]
    }

    set handle [open $report w]
    puts $handle [format "%-12s %-10s %6s  %s" port domain flops "first, last"]
    dict for {clock bits} $domains {
        if {![dict exists $members $clock]} {
            utl::error FLW 22 "no scan flops on $clock"
        }
        set ordered [lmap entry [lsort -integer -index 0 \
                        [lsort -integer -index 1 [dict get $members $clock]]] { lindex $entry 2 }]
        foreach bit $bits flops [scan_cut $clock $ordered [llength $bits] $limit $first_stage_pattern] {
            scan_connect_chain $block $flops $bit $buffer_master
            scan_report_chain $handle $bit $clock $flops
        }
    }
    close $handle
}

# Cuts one domain's ordered flops into chains of equal length. A chain never
# ends on a synchronizer's first stage, so the crossing's first stage drives
# only its second stage and the next flop's scan input.
proc scan_cut {clock ordered chains limit first_stage_pattern} {
    set length [expr {([llength $ordered] + $chains - 1) / $chains}]
    if {$length > $limit} {
        utl::error FLW 23 "$clock needs chains of $length flops, over $limit"
    }
    set cut {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {[string match $first_stage_pattern [[lindex $flops end] getName]]} {
            set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
        }
        lappend cut $flops
    }
    return $cut
}

proc scan_report_chain {handle bit clock flops} {
    puts $handle [format "%-12s %-10s %6d  %s, %s" scan_in\[$bit\] $clock [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Connects each flop's scan input to the scan port or the flop before it, and
# returns the last flop's output net.
proc scan_link {block flops bit} {
    set previous [[$block findBTerm scan_in\[$bit\]] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# The scan output port keeps its own net: the tie that drove it goes, and a
# buffer from the last flop takes its place.
proc scan_connect_chain {block flops bit buffer_master} {
    set previous [scan_link $block $flops $bit]

    set out_bterm [$block findBTerm scan_out\[$bit\]]
    set out_net   [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$bit]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set box [$out_bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitching by clock leaf
# ----------------------------------------------------------------------------
# On a placement-ordered chain, neighbours often hang on leaf buffers that are
# clocked tens of picoseconds apart, and each such pair needs hold buffers.
# Once the tree is built, each domain is stitched again leaf by leaf. The
# flops of one leaf net follow each other, nearest first, and the leaf groups
# are visited along a snake of their centres, so only the steps between
# groups can need hold repair. Chain count and length rules are those of
# scan_stitch.
proc scan_restitch {domains limit first_stage_pattern report} {
    set block [ord::get_db_block]
    set band  [expr {20 * [$block getDbUnitsPerMicron]}]

    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }
    dict for {clock bits} $domains {
        foreach bit $bits {
            set buffer [$block findInst scan_out_buffer_$bit]
            if {$buffer eq "NULL"} {
                utl::error FLW 24 "scan_out_buffer_$bit is missing"
            }
            [$buffer findITerm A] disconnect
        }
    }
    scan_remove_unloaded_buffers $block

    # Leaf groups of each domain
    set members [dict create]
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr scan_flops
        set clock_pin [$inst findITerm CLK]
        set clock [scan_clock_port $clock_pin]
        if {![dict exists $domains $clock]} {
            utl::error FLW 25 "scan flop [$inst getName] is on no scan domain ($clock)"
        }
        dict lappend members [list $clock [[$clock_pin getNet] getName]] $inst
    }
    set groups [dict create]
    dict for {key flops} $members {
        dict set groups {*}$key $flops
    }

    set handle [open $report w]
    puts $handle [format "%-12s %-10s %6s  %s" port domain flops "first, last"]
    set stitched 0
    dict for {clock bits} $domains {
        if {![dict exists $groups $clock]} {
            utl::error FLW 26 "no scan flops on $clock"
        }
        set ordered [scan_leaf_order [dict get $groups $clock] $band]
        foreach bit $bits flops [scan_cut $clock $ordered [llength $bits] $limit $first_stage_pattern] {
            [[$block findInst scan_out_buffer_$bit] findITerm A] connect [scan_link $block $flops $bit]
            scan_report_chain $handle $bit $clock $flops
            incr stitched [llength $flops]
        }
    }
    close $handle
    if {$stitched != $scan_flops} {
        utl::error FLW 27 "$stitched of $scan_flops scan flops stitched again"
    }
}

# leaf_groups: {leaf_net {flops} ...}. Groups in snake order of their centres,
# and within a group each next flop the nearest to the one before.
proc scan_leaf_order {leaf_groups band} {
    set keyed {}
    dict for {leaf flops} $leaf_groups {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set row [expr {$sum_y / [llength $flops] / $band}]
        set x   [expr {$sum_x / [llength $flops]}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flops]
    }

    set ordered {}
    set last_x 0
    set last_y 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set remaining [lindex $entry 2]
        while {[llength $remaining] > 0} {
            set best 0
            set best_distance {}
            set index 0
            foreach inst $remaining {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lassign [$inst getLocation] last_x last_y
            lappend ordered $inst
        }
    }
    return $ordered
}

# Buffers left driving nothing once the old chains are cut, such as the scan
# input buffers and the repair buffers on scan nets, are removed.
proc scan_remove_unloaded_buffers {block} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} continue
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {$loads > 0} continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    utl::info FLW 28 "$removed buffers without loads removed"
}
