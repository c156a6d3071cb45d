# ============================================================================
# eco_edits.tcl : netlist edits between the ECO sessions
# ============================================================================

# ============================================================================
# Netlist state
# ============================================================================

# Lines "inst NAME MASTER", "pin INST MTERM NET" and "port NAME NET", sorted,
# for every cell but the fillers, which the stage removes before it applies
# the edits.
proc netlist_state {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        lappend lines "inst $name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend lines "pin $name [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend lines "port [$bterm getName] [$net getName]"
        }
    }
    return [lsort $lines]
}

# ============================================================================
# Applying the edits
# ============================================================================

# Plain database edits, made with no router callback set up, so the wires
# of every net stay as they are until the stage destroys them.
proc apply_edits {path} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    foreach line $lines {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            net {
                if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                    utl::error FLW 63 "net not created: $line"
                }
            }
            cell {
                lassign $fields kind name master x y orient
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 63 "cell not created: $line"
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            master {
                lassign $fields kind name master
                if {![[$block findInst $name] swapMaster [$db findMaster $master]]} {
                    utl::error FLW 63 "master not changed: $line"
                }
            }
            pin {
                lassign $fields kind name mterm net
                set iterm [[$block findInst $name] findITerm $mterm]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect [$block findNet $net]
            }
            port {
                lassign $fields kind name net
                set bterm [$block findBTerm $name]
                $bterm disconnect
                $bterm connect [$block findNet $net]
            }
            default {
                utl::error FLW 63 "edit not understood: $line"
            }
        }
    }
    return [llength $lines]
}

# The edited netlist must equal the repair session's, line for line.
proc require_netlist_state {path} {
    set channel [open $path]
    set expected [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set actual [netlist_state]
    if {$actual eq $expected} {
        return
    }
    set count [expr {max([llength $actual], [llength $expected])}]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $actual $index] ne [lindex $expected $index]} break
    }
    utl::error FLW 64 "netlist after the edits differs from the repair's at line [expr {$index + 1}]: \"[lindex $actual $index]\" against \"[lindex $expected $index]\""
}
