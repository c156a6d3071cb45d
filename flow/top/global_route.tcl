# ============================================================================
# global_route.tcl : global routing and repair of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl

read_top_checkpoint_corners $::env(CHECKPOINT) {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that its tree is buffered and the
# shift paths get hold repair. Its setup is a shift-mode path at 100 MHz,
# which the 1 ns functional clock would overstate.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
set_top_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ============================================================================
# Global routing
# ============================================================================

# The router in this release can take an edge's usage below zero when it
# reroutes a net with a non-default rule incrementally. The eighth pass's
# first repair round stopped on it (GRT-0229, usage 65535). The tree's root
# nets lose their double-spacing rule before the first route, so that no
# route or reroute takes that path.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 53 "$ndr_nets clock nets routed without their non-default rule"

pin_access
global_route_checked $top_dir/global_route_failed.odb -verbose \
    -congestion_iterations 100 -congestion_report_file $top_dir/congestion.rpt

# Before any repair on routed wires. The tiles' clock pins are reached
# through the channels, where a detour costs the most.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_register_clock_arrivals
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vqm_tile"] -filter "name == clk"] {
    utl::info FLW 45 "[get_full_name $pin] clock arrival [format %.1f [get_property $pin arrival_max_rise]] ps,\
        slew [format %.1f [get_property $pin slew_max_rise]] ps"
}

# ============================================================================
# Repair on routed wires
# ============================================================================

# The router tracks the nets that repair changes from here on, so that the
# incremental pass reroutes them. Legalization and the incremental route
# move cells and wires again: in the sixth pass one round reached -28.7 ps
# and the stage ended at -52.8 ps with 35 pins over the slew limit. A second
# round on the rerouted wires repairs what the first one's legalization
# undid.
# The incremental route runs no overflow iterations, and it can take an
# edge's usage below zero with no non-default rule left. In a probe of the
# eleventh pass, round 2's incremental route ended with one M4 edge at a
# usage of 65,527 (a 16-bit count gone below zero) and a total overflow of
# 1,376,055; in the eleventh pass itself it ended with a real overflow of 3
# (M5 and M6), where the first route and round 1 had none. On any overflow
# the round routes all nets again from scratch, with the first route's
# overflow iterations, and that route must end with no overflow. The round
# then returns 1, since its repair was made on other wires.
proc end_incremental_route {round} {
    global top_dir
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $top_dir/congestion_repair_$round.rpt
    set text [utl::teeStringEnd]
    if {![regexp {GRT-0115|finished with overflow} $text]} {
        return 0
    }
    set underflow 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*M\d+\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /} $line -> h v]
            && max($h, $v) >= 60000} {
            set underflow 1
        }
    }
    set cause [expr {$underflow ? "a usage below zero" : "overflow"}]
    utl::warn FLW 67 "repair round $round: the incremental route ended with $cause; all nets are routed again"
    global_route_checked $top_dir/global_route_failed.odb -verbose \
        -congestion_iterations 100 -congestion_report_file $top_dir/congestion_repair_$round.rpt
    return 1
}

proc repair_on_routed_wires {round} {
    global top_dir slew_margin cap_margin setup_margin hold_margin routed_repair_tns
    global tile_input_slew_target tile_input_buffer
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    buffer_tile_inputs $tile_input_slew_target $tile_input_buffer
    repair_timing -setup -setup_margin $setup_margin -repair_tns $routed_repair_tns
    # Hold repair keeps setup slack. Allowed to spend it, the fifth pass put
    # 811 hold buffers on paths that already failed setup and took WNS from
    # -127.4 to -524.1 ps. Hold misses left here are for the ECO stage on
    # the routed database.
    repair_timing -hold  -hold_margin  $hold_margin
    join_top_region
    detailed_placement
    set rerouted [end_incremental_route $round]
    estimate_parasitics -global_routing
    utl::info FLW 49 "after routed repair round $round"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    return $rerouted
}

# A round whose wires were all routed again is followed by one more, on
# those wires. A third round that must route all nets again ends the stage
# on that route.
repair_on_routed_wires 1
if {[repair_on_routed_wires 2]} {
    repair_on_routed_wires 3
}
global_connect

# ============================================================================
# Checks and reports
# ============================================================================

check_placement -verbose
require_connected_supplies
estimate_parasitics -global_routing
report_register_clock_arrivals
report_stage_timing $top_dir global_route

write_guides $top_dir/route.guide
write_checkpoint $top_dir/9_global_route.odb
