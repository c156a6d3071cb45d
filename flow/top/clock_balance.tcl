# ============================================================================
# clock_balance.tcl : clock arrival balance across gates, tiles and reset stages
# ============================================================================

# Port budgets and the tiles' budgets count from the mean clock arrival, so
# each group of sinks that the tree builder balanced by its own estimate is
# brought to the median arrival of its clock's ungated registers:
# - a clock gate's registers, which the tree builder left up to 84 ps off;
# - a tile's registers, reached through the tile's clock pin and the tile's
#   own tree, whose mean insertion the tile's timing view gives as the
#   midpoint of its minimum and maximum clock tree paths;
# - a tile's reset stages of one clock.
#
# The balance runs in a session with the slow and the fast corner. The tile
# clock pins' paths run on long wires in the north channel, whose delay does
# not shrink with the cells', so a group balanced at SS alone came out up to
# 41 ps late at FF. Each group's error is the mean of its errors at the two
# corners.
#
# Each group is moved at its handle, the clock input of the gate, pin buffer
# or stage buffer. A late gate is fed from a tap buffer beside the driver of
# a net higher up, so that no shared net takes a long wire. Each pass after
# that moves each group off by more than the tolerance: an early group gets
# delay buffers beside its handle, and a late group loses one or has its tap
# moved a level higher. A late tile or reset stage with no delay buffer to
# lose delays its clock's whole register tree instead.

# The SDC's 5% OCV on cells and nets. Arrivals are read late at SS and early
# at FF and taken back to their nominal values.
set balance_late_derate  1.05
set balance_early_derate 0.95

# {SS FF} nominal clock arrival at a pin. With both corners loaded, the
# latest arrival is the slow corner's and the earliest the fast corner's.
proc pin_arrivals {iterm} {
    global balance_late_derate balance_early_derate
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    list [expr {[get_property $pin arrival_max_rise] / $balance_late_derate}] \
         [expr {[get_property $pin arrival_min_rise] / $balance_early_derate}]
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

# {SS FF} mean arrival over pins
proc mean_arrivals {iterms} {
    set slow 0.0
    set fast 0.0
    foreach iterm $iterms {
        lassign [pin_arrivals $iterm] ss ff
        set slow [expr {$slow + $ss}]
        set fast [expr {$fast + $ff}]
    }
    list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]
}

# Mean insertion of the tile's registers behind one clock pin, from the
# tile's timing view of one corner: the midpoint of its minimum and maximum
# clock tree paths. A view without both is an error, not a zero.
proc tile_clock_insertion {view pin} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        utl::error FLW 54 "$view has no pin $pin"
    }
    set next [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $type]
        if {![regexp $pattern $body -> value]} {
            utl::error FLW 54 "$view gives no $type for pin $pin"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# {clock {SS FF}} of the tile's insertion behind each clock pin
proc tile_clock_insertions {views} {
    set insertion [dict create]
    foreach port {clk ring_clk} {
        set values [lmap corner {SS FF} {tile_clock_insertion $views/vqm_tile_$corner.lib $port}]
        dict set insertion $port $values
        utl::info FLW 55 "tile registers behind $port: [format %.1f [lindex $values 0]] ps of insertion at SS, [format %.1f [lindex $values 1]] ps at FF"
    }
    return $insertion
}

# {handle clock {SS FF} kind} of each group: the handle is the clock input
# that moves the group, the arrivals the group's mean, and the kind gate,
# tile or stage.
proc clock_balance_groups {tile_insertion} {
    set block  [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
            if {[llength $sinks] == 0} continue
            set handle [$inst findITerm CLK]
            lappend groups [list $handle [clock_source_port [$handle getNet]] [mean_arrivals $sinks] gate]
        } elseif {[regexp {^clkbuf_pin_u_tile\d+_(\S+)$} [$inst getName] -> port]} {
            set tile_pin {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$iterm getInst] isBlock]} { set tile_pin $iterm }
            }
            set arrivals [lmap arrival [pin_arrivals $tile_pin] inserted [dict get $tile_insertion $port] {
                expr {$arrival + $inserted}
            }]
            lappend groups [list [$inst findITerm A] $port $arrivals tile]
        } elseif {[regexp {^clkbuf_stage_u_tile\d+_(\S+)$} [$inst getName] -> port]} {
            set sinks [clock_sinks_below [[$inst findITerm Y] getNet]]
            lappend groups [list [$inst findITerm A] $port [mean_arrivals $sinks] stage]
        }
    }
    return $groups
}

# {clock {SS FF}} median clock arrival of each clock's registers that no
# gate drives
proc ungated_register_arrivals {} {
    set block [ord::get_db_block]
    set targets [dict create]
    foreach clock {clk ring_clk} {
        set slow {}
        set fast {}
        foreach iterm [clock_sinks_below [$block findNet ${clock}_regs]] {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [pin_arrivals $iterm] ss ff
            lappend slow $ss
            lappend fast $ff
        }
        set middle [expr {[llength $slow] / 2}]
        dict set targets $clock [list [lindex [lsort -real $slow] $middle] [lindex [lsort -real $fast] $middle]]
    }
    return $targets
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

proc driver_of {iterm} {
    return [[[$iterm getNet] getFirstOutput] getInst]
}

# {handle error kind clock} of each group whose mean error over the two
# corners exceeds the tolerance.
proc clock_balance_errors {tolerance tile_insertion} {
    estimate_parasitics -placement
    set targets [ungated_register_arrivals]
    set errors {}
    set worst {0.0 0.0 0.0}
    set count 0
    foreach group [clock_balance_groups $tile_insertion] {
        lassign $group handle clock arrivals kind
        lassign [dict get $targets $clock] target_ss target_ff
        lassign $arrivals ss ff
        set error_ss [expr {$ss - $target_ss}]
        set error_ff [expr {$ff - $target_ff}]
        set error [expr {($error_ss + $error_ff) / 2.0}]
        set worst [lmap value $worst now [list $error $error_ss $error_ff] {expr {max($value, abs($now))}}]
        incr count
        if {abs($error) > $tolerance} {
            lappend errors [list $handle $error $kind $clock]
        }
    }
    set medians [join [dict values [dict map {clock times} $targets {
        format "%s %.1f and %.1f ps" $clock {*}$times
    }]] ", "]
    utl::info FLW 52 "$count clock groups against the ungated registers' medians at SS and FF ($medians): worst [format %.1f [lindex $worst 0]] ps on the mean of the corners ([format %.1f [lindex $worst 1]] at SS, [format %.1f [lindex $worst 2]] at FF), [llength $errors] over [format %.0f $tolerance] ps"
    return $errors
}

# count delay buffers beside a handle, each between the handle and its net
proc insert_delay_buffers {master handle count location} {
    global balance_serial
    for {set i 0} {$i < $count} {incr i} {
        insert_clock_buffer $master clkbuf_delay_[incr balance_serial] [$handle getNet] $handle $location
    }
}

# tolerance and step in ps of the two corners' mean error; a delay buffer
# beside a handle gives about 20 ps of it.
proc balance_clock_groups {master tolerance step passes} {
    global balance_serial tile_views
    set balance_serial 0
    set tile_insertion [tile_clock_insertions $tile_views]

    # Late gates to a tap higher up. The tap buffer drives the wire from
    # the tap to the gate, about 55 ps at SS, 40 ps on the corners' mean.
    # Tiles and reset stages are not tapped: their taps would drive a few
    # hundred microns of the north channel.
    foreach entry [clock_balance_errors $tolerance $tile_insertion] {
        lassign $entry handle error kind
        if {$error < 0 || $kind ne "gate"} continue
        set wanted [expr {[lindex [pin_arrivals $handle] 0] - $error - 55.0}]
        set net [$handle getNet]
        set tap {}
        while {$tap eq {} || [lindex [pin_arrivals $input] 0] > $wanted} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
            set tap [[$driver getInst] getLocation]
        }
        if {$tap ne {}} {
            insert_clock_buffer $master clkbuf_tap_[incr balance_serial] $net $handle $tap
        }
    }

    for {set pass 0} {$pass < $passes} {incr pass} {
        set errors [clock_balance_errors $tolerance $tile_insertion]
        if {[llength $errors] == 0} break
        # A late tile or stage that has no delay buffer to lose
        set lateness [dict create clk 0.0 ring_clk 0.0]
        foreach entry $errors {
            lassign $entry handle error kind clock
            if {$kind eq "gate" || $error < 0} continue
            if {[string match clkbuf_delay_* [[driver_of $handle] getName]]} continue
            dict set lateness $clock [expr {max([dict get $lateness $clock], $error)}]
        }
        dict for {clock late} $lateness {
            if {$late <= 0.0} continue
            set root_driver [[[[ord::get_db_block] findNet ${clock}_regs] getFirstOutput] getInst]
            set count [expr {max(1, int($late / $step))}]
            insert_delay_buffers $master [$root_driver findITerm A] $count [$root_driver getLocation]
            utl::info FLW 56 "$clock register tree delayed by $count buffers, for a tile or reset stage [format %.1f $late] ps late"
        }
        # One step for each group of the other clocks
        foreach entry $errors {
            lassign $entry handle error kind clock
            if {[dict get $lateness $clock] > 0.0} continue
            set driver [driver_of $handle]
            set net [$handle getNet]
            if {$error < 0} {
                insert_delay_buffers $master $handle [expr {max(1, int(-$error / $step))}] \
                    [[$handle getInst] getLocation]
            } elseif {[string match clkbuf_delay_* [$driver getName]]} {
                $handle disconnect
                $handle connect [[$driver findITerm A] getNet]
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
            } elseif {$kind eq "gate" && [$driver findITerm A] ne "NULL"} {
                insert_clock_buffer $master clkbuf_tap_[incr balance_serial] \
                    [[$driver findITerm A] getNet] $handle [$driver getLocation]
            }
        }
    }
    clock_balance_errors $tolerance $tile_insertion
}
