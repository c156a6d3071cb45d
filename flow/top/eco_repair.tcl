# ============================================================================
# eco_repair.tcl : one repair of the routed vqm_top, written as edits
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/top/eco_edits.tcl
source flow/top/eco_flavour.tcl

read_top_checkpoint_corners $::env(ECO_CHECKPOINT) {SS FF}
read_eco_flavour {SS FF}
set_top_parasitic_estimates
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so the extraction is read first.
# Read ahead of it, on the fourth run's GDS, the estimates chose another
# register and gave hold +5.1 ps at FF where the sign-off run found -1.7 ps
# (scan_in[39]). Read after it, FF alone gives -1.7 ps, and both corners
# together -2.8 ps, since their reference is the register nearest the mean
# at both.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, as in the stages before routing.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The worst endpoints and the worst setup path, before the repair and after
# it, so that the repair's figures can be laid beside the next round's
# extraction of the same endpoints.
proc worst_setup_end {} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] endpoint]
}
proc report_eco_paths {when} {
    puts "ECO paths $when the repair"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    report_checks -path_delay max -to [worst_setup_end] -fields {slew capacitance fanout net} -digits 1
}
report_eco_paths before
set worst_setup_end [worst_setup_end]

# ============================================================================
# Slew drivers
# ============================================================================

# The round's repair sizes for timing only, and buffering needs global
# routes, so each driver of a pin over its slew limit (eight at SS in the
# eighth pass's first GDS, inverters and buffers on long wires) gets the
# next drive strength of its family. A pin driven from a tile gets none;
# tile inputs that stay over their target get buffers of their own after it
# (buffer_tile_inputs).
# The report is read whole, and a line that is neither a violation nor one
# of its headings stops the stage.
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

# Each cell gets its next master, and the count of those changed is returned.
proc upsize_cells {cells message_id} {
    set count 0
    foreach cell $cells {
        set master [next_drive [get_property [get_cells $cell] ref_name]]
        if {$master eq ""} {
            utl::warn FLW $message_id "$cell: no larger or faster master for [get_property [get_cells $cell] ref_name]"
            continue
        }
        replace_cell $cell $master
        incr count
    }
    return $count
}

# Up to three passes, since a larger driver on a long wire may still be
# over the limit.
proc upsize_slew_drivers {} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins [slew_violators]
        set drivers [dict create]
        foreach pin $pins {
            set net [get_nets -of_objects [get_pins $pin]]
            set driven 0
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
                set driven 1
            }
            if {!$driven} {
                utl::warn FLW 58 "$pin: its net has no cell driver"
            }
        }
        set count [upsize_cells [dict keys $drivers] 58]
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
        set count [upsize_cells [dict keys $drivers] 59]
        utl::info FLW 59 "clock leaf pass $pass: [llength $pins] register clock pins over $clock_leaf_slew_limit ps at SS, $count drivers upsized"
        if {$count == 0} break
    }
}

# ============================================================================
# Clock leaf splits
# ============================================================================

# On the fourth run's GDS one ring_clk leaf, already BUFx24, still had five
# pins at 61.2 ps at TT. Its 20 registers stand in two groups 52 um apart
# (the reset stages to the west, the ring's status registers to the east),
# and the wire between them sets the slew. A leaf with a register clock pin
# over the limit, whose sinks have a gap of at least 20 um in x, is split
# there. The group farther from the driver gets a buffer of the driver's
# master, fed from the driver's input net and placed at the group's centre.
set clock_split_gap 20.0

proc split_clock_leaves {} {
    global clock_leaf_slew_limit clock_split_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set drivers [dict create]
    foreach pin [clock_pins_over $clock_leaf_slew_limit] {
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_cells -of_objects $driver] 1
        }
    }

    set count 0
    foreach cell [dict keys $drivers] {
        set name [get_full_name $cell]
        set input  [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [llength $output] != 1} {
            utl::warn FLW 66 "$name: not a buffer, its leaf is not split"
            continue
        }

        set leaf [get_nets -of_objects $output]
        set sinks {}
        foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
        }
        set sinks [lsort -integer -index 0 $sinks]
        set gap 0
        set cut 0
        for {set index 1} {$index < [llength $sinks]} {incr index} {
            set distance [expr {[lindex $sinks $index 0] - [lindex $sinks $index-1 0]}]
            if {$distance > $gap} {
                set gap $distance
                set cut $index
            }
        }
        if {$gap < $clock_split_gap * $dbu} {
            utl::info FLW 66 "$name: widest gap between sinks [format %.1f [expr {double($gap) / $dbu}]] um, not split"
            continue
        }

        # The group whose centre is farther from the driver moves.
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far {}
        set far_distance -1
        foreach group [list [lrange $sinks 0 $cut-1] [lrange $sinks $cut end]] {
            set x 0
            set y 0
            set pins {}
            foreach sink $group {
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
                lappend pins [lindex $sink 2]
            }
            set x [expr {double($x) / [llength $group] / $dbu}]
            set y [expr {double($y) / [llength $group] / $dbu}]
            set distance [expr {abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y)}]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far [list $x $y $pins]
            }
        }
        lassign $far x y pins

        # The new buffer is inserted on the leaf and then moved up beside
        # the driver, so that both groups are one buffer from the tree.
        insert_buffer -buffer_cell [get_property $cell ref_name] -net $leaf -load_pins $pins \
            -location [list $x $y] -buffer_name ${name}_split -net_name [get_full_name $leaf]_split
        set split_output [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        set split_input [get_pins -of_objects [get_cells -of_objects $split_output] -filter "direction == input"]
        disconnect_pin $leaf $split_input
        connect_pin [get_nets -of_objects $input] $split_input
        utl::info FLW 66 "$name: [llength $pins] of [llength $sinks] sinks moved to [get_full_name [get_cells -of_objects $split_output]], gap [format %.1f [expr {double($gap) / $dbu}]] um"
        incr count
    }
    return $count
}

remove_fillers
set before_state [netlist_state]
set before_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set before_nets [$net getName] 1
}

# ============================================================================
# Repair
# ============================================================================

# The repair's netlist callbacks crash in GlobalRouter::addDirtyNet unless
# the router's incremental mode is started. That mode destroys the wires of
# every net of a resized cell, threshold swaps included, so this session's
# database is never written. The stage applies the edits to its own copy,
# whose wires are intact.
global_route -start_incremental
upsize_slew_drivers
buffer_tile_inputs $tile_input_slew_target $tile_input_eco_buffers
utl::info FLW 66 "[split_clock_leaves] clock leaves split"
upsize_clock_leaf_drivers

# Buffering and buffer removal need global routes (RSZ-0074, and a crash
# in buffer removal), so setup is repaired by sizing and threshold swaps,
# SLVT among them. Every failing endpoint is repaired, as in the global
# route stage's routed rounds. Sizing in LVT left the dequeue request's
# queue number into the head and tail stores at -12.4 ps in the sign-off
# run on the fourth GDS. Its input budget counts from the reference
# register's late clock arrival, and the capturing register takes its
# early one, so the 5% derates on a 700 ps insertion cost that path 80 ps.
set eco_setup_margin 10
# The sign-off run on the eighth pass's GDS found hold at -2.8 ps at FF
# (scan_in[55] to the ring's register_value[36]) where this flow's own
# analysis of the same database gave -0.7 ps, so hold is repaired with a
# margin of 5 ps to stand clear of that difference.
set eco_hold_margin  5
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $routed_repair_tns -skip_pin_swap \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold  -hold_margin  $eco_hold_margin -allow_setup_violations
# Hold buffers can land on a tile input's net far from the pin: the global
# route stage of the twelfth pass ended with u_tile0/ring_in_data[5] at
# 88.9 ps behind a chain of hold buffers on the ring input. So the tile
# inputs are buffered again after the hold repair.
buffer_tile_inputs $tile_input_slew_target $tile_input_eco_buffers
report_eco_paths after
puts "ECO path to the endpoint that was worst before the repair"
report_checks -path_delay max -to $worst_setup_end -fields {slew capacitance fanout net} -digits 1

# ============================================================================
# Edits
# ============================================================================

# New nets, new cells with their places, master changes, and every pin or
# port whose net changed. No cell or net may go away, since buffer removal
# is off.
set block [ord::get_db_block]
set after_state [netlist_state]
set edits {}
foreach net [$block getNets] {
    if {![dict exists $before_nets [$net getName]]} {
        lappend edits "net [$net getName]"
    }
}

set old [dict create]
foreach line $before_state {
    lassign [split $line " "] kind name field value
    dict set old "$kind $name[expr {$kind eq "pin" ? " $field" : ""}]" $line
}
set masters {}
set pins {}
foreach line $after_state {
    lassign [split $line " "] kind name field value
    set key "$kind $name[expr {$kind eq "pin" ? " $field" : ""}]"
    set was [expr {[dict exists $old $key] ? [dict get $old $key] : ""}]
    if {$was ne ""} {
        dict unset old $key
    }
    if {$was eq $line} continue
    switch $kind {
        inst {
            set inst [$block findInst $name]
            if {$was eq ""} {
                lappend edits "cell $name $field [join [$inst getLocation] " "] [$inst getOrient]"
            } else {
                lappend masters "master $name $field"
            }
        }
        pin  { lappend pins "pin $name $field $value" }
        port { lappend pins "port $name $field" }
    }
}
if {[dict size $old] > 0} {
    utl::error FLW 61 "the repair removed [dict size $old] cells, pins or ports, first [lindex [dict values $old] 0]"
}

set channel [open $::env(ECO_EDITS) w]
puts $channel [join [concat $edits $masters $pins] "\n"]
close $channel
set channel [open $::env(ECO_EDITS).state w]
puts $channel [join $after_state "\n"]
close $channel
utl::info FLW 62 "[llength $edits] new nets and cells, [llength $masters] master changes, [llength $pins] connections written to $::env(ECO_EDITS)"
