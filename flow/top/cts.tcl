# ============================================================================
# cts.tcl : clock trees of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/clock_tree.tcl
source flow/scan/scan.tcl

# The tree builder finds no layout for its balancing loads when several
# corners are loaded, so the tree is built at SS alone and repaired after.
read_top_checkpoint $::env(CHECKPOINT) SS
read_constraints $::env(SDC)
set_top_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ============================================================================
# Clock trees
# ============================================================================

# The SRAMs join the register tree's leaves after it is built, so that they
# are clocked with the flops. The tiles stay sinks of the tree.
set detached [detach_macro_clocks {vqm_tile}]

# The register beside each tile's reset pin is clocked from the net of the
# tile's own clock pin, so it stays out of the register tree. Left in, these
# 16 registers at the tiles' north edges stretched the tree's sink region
# from the top region's 152 um to 723 um, and the tree reached its 3,600
# other registers through 181 um segments and chains of four buffers.
set block [ord::get_db_block]
set stage_clocks {}
foreach tile [$block getInsts] {
    if {![$tile isBlock] || [[$tile getMaster] getName] ne "vqm_tile"} continue
    foreach pin $tile_reset_pins {
        set stage [lindex [tile_reset_stage $tile $pin 0] end]
        set clock_iterm [$stage findITerm CLK]
        lappend stage_clocks [list $clock_iterm $tile [clock_source_port [$clock_iterm getNet]]]
        $clock_iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf                      $clock_root_buffer \
    -buf_list                      $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size          $clock_cluster_size \
    -sink_clustering_max_diameter  $clock_cluster_diameter \
    -macro_clustering_size         $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter \
    -repair_clock_nets

attach_macro_clocks $detached $clock_macro_buffer $clock_macro_levels

# ============================================================================
# Tile clock pins
# ============================================================================

# Each tile clock pin gets a buffer of its own in the north channel, which
# also clocks the tile's reset stages. The tree builder had put tile 0's and
# tile 1's clock pins on one leaf net 220 um long, and the reset stages on it
# saw 167 ps of slew at TT against the limit of 60 ps.
set pin_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffers 0
foreach tile [$block getInsts] {
    if {![$tile isBlock] || [[$tile getMaster] getName] ne "vqm_tile"} continue
    foreach port {clk ring_clk} {
        set pin [$tile findITerm $port]
        set tree_net [$pin getNet]
        set name [$tile getName]_$port
        set buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_pin_$name]
        set pin_net [odb::dbNet_create $block clknet_pin_$name]
        $pin_net setSigType CLOCK
        $pin disconnect
        $pin connect $pin_net
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm Y] connect $pin_net
        foreach entry $stage_clocks {
            lassign $entry clock_iterm stage_tile stage_port
            if {$stage_tile eq $tile && $stage_port eq $port} {
                $clock_iterm connect $pin_net
            }
        }
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [expr {[[$tile getBBox] yMax] + 2 * $row_height}]
        $buffer setPlacementStatus PLACED
        incr pin_buffers
    }
}
utl::info FLW 37 "$pin_buffers tile clock pin buffers, which also clock [llength $stage_clocks] tile reset stages"

# ============================================================================
# Clock gate balance
# ============================================================================

# The tree builder balances each clock gate by its own estimate of the gated
# branch below it, and the gated groups of registers came out up to 84 ps
# from the ungated registers' median. Port budgets count from the mean
# arrival, so the port registers among them failed the port skew limit. A late gate is fed from a tap buffer
# beside the driver of a net higher up, so that no shared net takes a long
# wire. Each pass after that moves a gate by one step, mostly by a delay
# buffer beside the gate, which leaves the other gates' arrivals as they
# were: an early gate gets one more, and a late gate loses one or has its
# tap moved a level higher.

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins below a net, through buffers.
proc clock_sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# {gate sinks} of every clock gate.
proc clock_gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks] > 0} {
            lappend groups [list $inst $sinks]
        }
    }
    return $groups
}

# Median clock arrival of the clk registers that no gate drives.
proc ungated_register_arrival {groups} {
    set gated [dict create]
    foreach group $groups {
        foreach iterm [lindex $group 1] {
            dict set gated $iterm 1
        }
    }
    set arrivals {}
    foreach iterm [clock_sinks_below [[ord::get_db_block] findNet clk_regs]] {
        if {![dict exists $gated $iterm]} {
            lappend arrivals [pin_arrival $iterm]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# A buffer between a net and one of its loads, placed at the given point.
proc insert_clock_buffer {master name net load location} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# {gate error} of each gate off the target by more than the tolerance.
proc clock_gate_errors {tolerance} {
    estimate_parasitics -placement
    set groups [clock_gate_groups]
    set target [ungated_register_arrival $groups]
    set errors {}
    set worst 0.0
    foreach group $groups {
        lassign $group gate sinks
        set error [expr {[mean_arrival $sinks] - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) > $tolerance} {
            lappend errors [list $gate $error]
        }
    }
    utl::info FLW 52 "clock gates against the ungated registers' [format %.1f $target] ps: worst [format %.1f $worst] ps, [llength $errors] over [format %.0f $tolerance] ps"
    return $errors
}

set gate_master    [[ord::get_db] findMaster $clock_root_buffer]
set gate_tolerance 15.0
set gate_serial    0
set_propagated_clock [all_clocks]

# Late gates to a tap higher up. The tap buffer drives the wire from the
# tap to the gate, about 55 ps at SS.
foreach entry [clock_gate_errors $gate_tolerance] {
    lassign $entry gate error
    if {$error < 0} continue
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[pin_arrival $clock_pin] - $error - 55.0}]
    set net [$clock_pin getNet]
    set tap {}
    while {$tap eq {} || [pin_arrival $input] > $wanted} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set tap [[$driver getInst] getLocation]
    }
    if {$tap ne {}} {
        insert_clock_buffer $gate_master clkbuf_tap_[incr gate_serial] $net $clock_pin $tap
    }
}

# Delay buffers beside each gate, one a pass
for {set pass 0} {$pass < 6} {incr pass} {
    set errors [clock_gate_errors $gate_tolerance]
    if {[llength $errors] == 0} break
    foreach entry $errors {
        lassign $entry gate error
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set driver [[$net getFirstOutput] getInst]
        if {$error < 0} {
            insert_clock_buffer $gate_master clkbuf_gate_[incr gate_serial] $net $clock_pin [$gate getLocation]
        } elseif {[string match clkbuf_gate_* [$driver getName]]} {
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        } elseif {[string match clkbuf_tap_* [$driver getName]]} {
            set tap_input [$driver findITerm A]
            set upper [[[$tap_input getNet] getFirstOutput] getInst]
            if {[$upper findITerm A] ne "NULL"} {
                $tap_input disconnect
                $tap_input connect [[$upper findITerm A] getNet]
                $driver setLocation {*}[$upper getLocation]
            }
        } elseif {[$driver findITerm A] ne "NULL"} {
            insert_clock_buffer $gate_master clkbuf_tap_[incr gate_serial] \
                [[$driver findITerm A] getNet] $clock_pin [$driver getLocation]
        }
    }
}
clock_gate_errors $gate_tolerance

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

scan_restitch [top_scan_domains] $scan_chain_limit *first_stage* $top_dir/scan_chains.txt

# Restitching removes the top chains' input buffers with their old nets, so
# each of their scan inputs is buffered again beside its port.
set input_buffer_master [[ord::get_db] findMaster $buffer_cell]
set core_bottom [[$block getCoreArea] yMin]
set input_buffers 0
dict for {clock bits} [top_scan_domains] {
    foreach bit $bits {
        set port_net [[$block findBTerm scan_in\[$bit\]] getNet]
        set buffer [odb::dbInst_create $block $input_buffer_master scan_input_buffer_$bit]
        set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
        foreach load [$port_net getITerms] {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffered
        set box [[$block findBTerm scan_in\[$bit\]] getBBox]
        $buffer setLocation [$box xMin] [expr {$core_bottom + 2 * $row_height}]
        $buffer setPlacementStatus PLACED
        incr input_buffers
    }
}
utl::info FLW 51 "$input_buffers scan inputs buffered again"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
join_top_region
detailed_placement

# ============================================================================
# Reports
# ============================================================================

report_clock_skew -digits 1 > $top_dir/cts_skew.txt
report_clock_latency -digits 1 > $top_dir/cts_latency.txt

write_checkpoint $top_dir/7_cts.odb
