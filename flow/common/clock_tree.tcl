# ============================================================================
# clock_tree.tcl : macro clock pins moved onto the register tree
# ============================================================================

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
# Returns {instance pin net} for each macro clock pin taken off its net.
# Hardened blocks in masters_kept stay on the tree as sinks.
proc detach_macro_clocks {{masters_kept {}}} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        if {[[$inst getMaster] getName] in $masters_kept} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    utl::info FLW 10 "[llength $detached] macro clock pin(s) taken off the clock nets"
    return $detached
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------
# Nets below root that reach a sink other than a tree buffer. A clock gate is
# such a sink, so a macro never joins a gated branch.
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set is_leaf 1
            }
        }
        if {$is_leaf && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

proc net_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return {}
}

# Each detached pin gets a buffer of its own, fed from the net a given number
# of levels above the nearest leaf net, so that it sits near the leaves' depth
# of the tree without loading a leaf.
proc attach_macro_clocks {detached buffer_master levels} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set leaves_of [dict create]
    set count 0
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        if {![dict exists $leaves_of $net_name]} {
            set root [$block findNet $net_name]
            set leaves {}
            foreach leaf [clock_leaf_nets $root] {
                set location [net_driver_location $leaf]
                if {$location ne {}} {
                    lappend leaves [list $leaf {*}$location]
                }
            }
            if {[llength $leaves] == 0} {
                utl::error FLW 11 "clock net $net_name has no leaf buffer"
            }
            dict set leaves_of $net_name $leaves
        }

        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        set best_distance {}
        foreach leaf [dict get $leaves_of $net_name] {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }

        # The net that many levels above the leaf feeds the new buffer.
        set parent $best
        for {set level 0} {$level < $levels} {incr level} {
            set parent [net_driver_input $parent]
            if {$parent eq {}} {
                utl::error FLW 13 "no net $levels level(s) above [$best getName]"
            }
        }

        incr count
        set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
        set output [odb::dbNet_create $block clknet_macro_$count]
        $output setSigType CLOCK
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm isInputSignal]} {
                $buffer_iterm connect $parent
            } elseif {[$buffer_iterm isOutputSignal]} {
                $buffer_iterm connect $output
            }
        }
        $iterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 12 "$inst_name/$pin_name on its own buffer from [$parent getName]"
    }
}
