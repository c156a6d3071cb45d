# ============================================================================
# setup.tcl : views and settings shared by the top's stages
# ============================================================================

source flow/common/openroad.tcl

set top_dir    $::env(TOP_DIR)
set tile_views $::env(TOP_TILE_VIEWS)
set top_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# ============================================================================
# Views
# ============================================================================

# The tiles are hardened blocks, read from their abstract and timing model.
proc read_top_libraries {corner} {
    global top_macros tile_views
    read_libraries $top_macros $corner
    read_lef $tile_views/vqm_tile.lef
    read_liberty $tile_views/vqm_tile_$corner.lib
}

proc read_top_checkpoint {path corner {tile_view ""}} {
    global top_macros tile_views
    read_checkpoint $path $top_macros $corner
    if {$tile_view eq ""} {
        set tile_view $tile_views/vqm_tile_$corner.lib
    }
    read_liberty $tile_view
}

proc read_top_checkpoint_corners {path corners} {
    global top_macros tile_views
    read_checkpoint_corners $path $top_macros $corners
    foreach corner $corners {
        read_liberty -corner $corner $tile_views/vqm_tile_$corner.lib
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
proc set_top_parasitic_estimates {} {
    set_parasitic_estimates
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# ============================================================================
# Scan
# ============================================================================

# The tiles take scan_in[31:0] and the top's own flops the bits above. Each
# group of eight chains, a tile's or the top's, has its ring_clk chain on its
# last bit, as the constraints assume.
set tile_scan_chains 32
set scan_chain_limit 500
set scan_enable_port scan_en

proc top_scan_domains {} {
    global tile_scan_chains
    set domains [dict create clk {} ring_clk {}]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        if {$bit < $tile_scan_chains} continue
        dict lappend domains [expr {$bit % 8 == 7 ? "ring_clk" : "clk"}] $bit
    }
    dict map {clock bits} $domains { lsort -integer $bits }
}

# ============================================================================
# Top region
# ============================================================================

# Cells that the flow creates in place of synthesized ones, such as the scan
# flops, join the top region as the netlist's own cells did.
proc join_top_logic {} {
    global tap_cell
    set block  [ord::get_db_block]
    set group  [$block findGroup top_logic]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock]} continue
        if {[[$inst getMaster] getName] eq $tap_cell} continue
        $group addInst $inst
        incr joined
    }
    utl::info FLW 31 "$joined cells joined the top region"
}

# Buffers from the resizer and the tree builder join no group, and the
# legalizer keeps a cell outside a group out of its region. Each one that was
# placed inside the region joins it before legalization, and the others stay
# in the channels as repeaters.
#
# Repair places a long wire's buffers on the straight line between its pins,
# so a chain from a tile's north pins to the south edge had buffers over the
# tiles, which legalization put north or south of a tile by their height. A
# wire between two of them then crossed a tile, and after 20 of the global
# router's extra iterations those were the only nets still over capacity.
# A cell over a tile therefore leaves it by the nearest of its west, east and
# north edges: beside a side edge into the top region or a channel between
# tiles, or else to the north channel, where the narrow nets to the tiles run.
# The tenth pass sent every such cell north. The slew repair at the inner
# tiles' facing pins, which stand at the top of the edges beside the region,
# then put 1,036 buffers in the north channel by the region's corners, and the
# global route stage ended with overflow there.
proc over_tile {tiles x y} {
    foreach tile $tiles {
        if {$x >= [$tile xMin] && $x < [$tile xMax] && $y >= [$tile yMin] && $y < [$tile yMax]} {
            return 1
        }
    }
    return 0
}

proc join_top_region {} {
    set block  [ord::get_db_block]
    set group  [$block findGroup top_logic]
    set box    [lindex [[$block findRegion top_region] getBoundaries] 0]
    set row    [[[lindex [$block getRows] 0] getSite] getHeight]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [[$inst getMaster] getName] eq "vqm_tile"} {
            lappend tiles [$inst getBBox]
        }
    }

    set core   [$block getCoreArea]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set joined 0
    set moved  [dict create west 0 east 0 north 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach tile $tiles {
            if {!($x >= [$tile xMin] && $x < [$tile xMax] && $y >= [$tile yMin] && $y < [$tile yMax])} continue
            set ways [list [list north [expr {[$tile yMax] + 4 * $row - $y}] $x [expr {[$tile yMax] + 4 * $row}]]]
            foreach {side to_x} [list west [expr {[$tile xMin] - $width - 2 * $site}] \
                                      east [expr {[$tile xMax] + 2 * $site}]] {
                if {$to_x < [$core xMin] || $to_x + $width > [$core xMax]} continue
                if {[over_tile $tiles $to_x $y] || [over_tile $tiles [expr {$to_x + $width - 1}] $y]} continue
                lappend ways [list $side [expr {abs($to_x - $x)}] $to_x $y]
            }
            lassign [lindex [lsort -integer -index 1 $ways] 0] side distance x y
            $inst setLocation $x $y
            dict incr moved $side
            break
        }
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    dict with moved {
        utl::info FLW 47 "new cells over the tiles moved out: $west west, $east east, $north north"
    }
    utl::info FLW 30 "$joined new cells joined the top region"
}

# ============================================================================
# Tile reset stages
# ============================================================================

set tile_reset_pins {rst ring_rst_main ring_rst rst_ring}

# The cells from a tile's reset pin back to the register that drives it,
# pin side first and the register last. With exclusive set, each of them
# must drive nothing else but a scan input.
proc tile_reset_stage {tile pin {exclusive 1}} {
    set driver [[[$tile findITerm $pin] getNet] getFirstOutput]
    set cells {}
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend cells $inst
        set loads 0
        foreach load [[$driver getNet] getITerms] {
            if {$load ne $driver && [[$load getMTerm] getName] ne "SI"} {
                incr loads
            }
        }
        if {$exclusive && $loads != 1} {
            utl::error FLW 36 "[$inst getName] drives [$tile getName]/$pin and $loads loads in all, so it cannot move to the tile"
        }
        if {[[$inst getMaster] isSequential]} break
        set inputs [lmap input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set input } else { continue }
        }]
        if {[llength $inputs] != 1} {
            utl::error FLW 33 "[$tile getName]/$pin is driven through [$inst getName], not a buffer or a register"
        }
        set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    if {![[[lindex $cells end] getMaster] isSequential]} {
        utl::error FLW 34 "no reset stage drives [$tile getName]/$pin"
    }
    return $cells
}

# The clock port at the root of a tree net.
proc clock_source_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set net [net_driver_input $net]
        if {$net eq {}} {
            utl::error FLW 38 "clock net has no port at its root"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The spread of clock arrivals at the registers, SRAMs and tiles at the slow
# corner, printed at each stage so that estimated and routed trees can be
# compared.
proc report_register_clock_arrivals {} {
    set arrivals [lsort -real [lmap pin [all_registers -clock_pins] {
        get_property $pin arrival_max_rise
    }]]
    set last [expr {[llength $arrivals] - 1}]
    set spread [lmap fraction {0.0 0.1 0.5 0.9 1.0} {
        format %.1f [lindex $arrivals [expr {round($fraction * $last)}]]
    }]
    utl::info FLW 48 "clock arrivals at registers and macros, minimum, 10th, 50th, 90th percentile and maximum: [join $spread {, }] ps"
}

# ============================================================================
# Tile input slews
# ============================================================================

# The tile's slow and typical views hold each data input to 80 ps of slew,
# the slew at which they take its input checks, and the sign-off electrical
# check reads that limit from the views. A long wire from a buffer in the
# top region, or a tile's own output driving the next tile's input, sets a
# wire-dominated slew, nearly the same at SS and TT, which a larger driver
# hardly changes. A data input over the target therefore gets a buffer of its
# own just outside the tile's edge beside the pin, which drives only the
# pin, and the long wire ends at the buffer's input, where the limit is the
# cells' 320 ps. The legalizer then finds the buffer a site nearby.
#
# The view also puts the tile's own wire behind an input on the pin: 194 of
# the 624 data inputs take more than 5 fF, and ring_in_data[5] 31.9 fF, on
# which a BUFx6f beside the pin gave 81.8 ps (global route stage of the
# twelfth pass). The buffer therefore takes the first of the given masters,
# weakest first, whose slew at the pin meets the target.
proc tile_inputs_over {target} {
    set pins {}
    foreach tile [get_cells -quiet -filter "ref_name == vqm_tile"] {
        foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {$port in {clk ring_clk VDD VSS}} continue
            if {[get_nets -quiet -of_objects $pin] eq ""} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                utl::error FLW 68 "[get_full_name $pin]: tile input slew not read ($slew)"
            }
            if {$slew > $target} {
                lappend pins [list [get_full_name $pin] $slew]
            }
        }
    }
    return $pins
}

proc buffer_tile_inputs {target masters} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [[[lindex [$block getRows] 0] getSite] getHeight]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set width 0
    foreach master $masters {
        set width [expr {max($width, [[[ord::get_db] findMaster $master] getWidth])}]
    }
    set count 0
    foreach entry [tile_inputs_over $target] {
        lassign $entry name slew
        set pin   [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set tile  [[$iterm getInst] getBBox]
        set box   [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # The tile edge nearest the pin, and a place just beyond it.
        set sides [list \
            [list [expr {$x - [$tile xMin]}] [expr {[$tile xMin] - $width - 2 * $site}] $y] \
            [list [expr {[$tile xMax] - $x}] [expr {[$tile xMax] + 2 * $site}] $y] \
            [list [expr {$y - [$tile yMin]}] $x [expr {[$tile yMin] - 2 * $row}]] \
            [list [expr {[$tile yMax] - $y}] $x [expr {[$tile yMax] + $row}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance to_x to_y

        # The resizer adds a number to the name, which keeps it unique.
        set buffer_name [string map {/ _ [ _ ] _} $name]_slew
        insert_buffer -buffer_cell [lindex $masters 0] -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [expr {double($to_x) / $dbu}] [expr {double($to_y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set after [get_property $pin slew_max]
        foreach master [lrange $masters 1 end] {
            if {$after <= $target} break
            replace_cell $buffer $master
            set after [get_property $pin slew_max]
        }
        utl::info FLW 68 "$name: slew [format %.1f $slew] ps, [get_property $buffer ref_name] [get_full_name $buffer] at\
            ([format %.2f [expr {double($to_x) / $dbu}]], [format %.2f [expr {double($to_y) / $dbu}]]),\
            then [format %.1f $after] ps"
        incr count
    }
    utl::info FLW 68 "$count tile inputs over [format %.1f $target] ps buffered"
    return $count
}
