# ============================================================================
# detail_place.tcl : scan chains, repair and legal placement of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/scan/scan.tcl

read_top_checkpoint $::env(CHECKPOINT) SS
read_constraints $::env(SDC)
set_top_parasitic_estimates

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

# ============================================================================
# Tile ties
# ============================================================================

# The outer tiles' unused lane inputs are tied, one tie cell a pin. Placed in
# the top region, each tie net would have to cross an inner tile, where the
# top has no horizontal layer, so every tie whose load is a tile pin leaves
# the region and stands in the channel beside its pin.
set block     [ord::get_db_block]
set top_group [$block findGroup top_logic]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch  [ord::microns_to_dbu $row_height]
set core       [$block getCoreArea]
set row_used   [dict create]
set channel_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} continue

    set tile_box [[[lindex $loads 0] getInst] getBBox]
    set pin_box  [[lindex $loads 0] getBBox]
    set row [expr {([$pin_box yCenter] - [$core yMin]) / $row_pitch}]
    set west [expr {[$pin_box xCenter] - [$tile_box xMin] < [$tile_box xMax] - [$pin_box xCenter]}]
    dict incr row_used "$row $west"
    set slot [dict get $row_used "$row $west"]
    set offset [expr {($slot + 1) * [$master getWidth] + $site_width}]
    if {$west} {
        set x [expr {[$tile_box xMin] - $offset}]
    } else {
        set x [expr {[$tile_box xMax] + $offset - [$master getWidth]}]
    }
    set x [expr {$x / $site_width * $site_width}]
    $top_group removeInst $inst
    $inst setLocation $x [expr {[$core yMin] + $row * $row_pitch}]
    $inst setPlacementStatus PLACED
    incr channel_ties
}
utl::info FLW 32 "$channel_ties tile ties placed in the channels"

# ============================================================================
# Tile reset stages
# ============================================================================

# The last stage of each tile's reset pipelines, with the gates between it
# and the pin, stands in the north channel beside the tile's reset pins. The
# long way round the tiles is then a path between two of the top's own
# registers, and the tile's pin is a few microns from its driver.
set channel_y [expr {[$core yMax] - $row_pitch}]
set moved_stages 0
foreach tile [$block getInsts] {
    if {![$tile isBlock] || [[$tile getMaster] getName] ne "vqm_tile"} continue
    foreach pin $tile_reset_pins {
        set x [[[$tile findITerm $pin] getBBox] xCenter]
        foreach inst [tile_reset_stage $tile $pin] {
            $top_group removeInst $inst
            $inst setLocation [expr {$x / $site_width * $site_width}] $channel_y
            $inst setPlacementStatus PLACED
            incr moved_stages
        }
    }
}
utl::info FLW 35 "$moved_stages reset stages and their gates placed beside the tiles"

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch [top_scan_domains] $scan_chain_limit *first_stage* $buffer_cell $top_dir/scan_chains.txt

# The stitcher leaves each scan-out buffer just below its pin, which on the
# south edge is outside the die: start it on the first row above the pin.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![string match scan_out_buffer_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < [$core yMin]} {
        $inst setLocation $x [$core yMin]
    }
}

# ============================================================================
# Repair and legalization
# ============================================================================

buffer_ports
global_connect
estimate_parasitics -placement
repair_design

join_top_region
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

join_top_region
detailed_placement
optimize_mirroring
global_connect

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
require_legal_macros
require_connected_supplies
require_constrained_endpoints

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $top_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $top_dir/place_hold.rpt

# Failing paths for the RTL, one for each endpoint, grouped by the register
# buses at both ends and listed from the worst group down
proc register_bus {name} {
    regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+$} [regsub {/[A-Z]+$} $name {}] {}] {[*]}
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key [list [register_bus [get_full_name [get_property $path startpoint]]] \
                  [register_bus [get_full_name [get_property $path endpoint]]]]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] worst count
        dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set groups $key [list $slack 1]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [concat $value $key]
}
set handle [open $top_dir/place_paths.txt w]
puts $handle [format "%9s %6s  %s" "slack ps" paths "start -> end"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count start end
    puts $handle [format "%9.1f %6d  %s -> %s" $slack $count $start $end]
}
close $handle

# Cell counts by kind and flavour
set counts [dict create cells 0 flops 0 buffers 0 taps 0 slvt 0 lvt 0 rvt 0 macros 0 tiles 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        dict incr counts [expr {$master eq "vqm_tile" ? "tiles" : "macros"}]
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match {*DFF*} $master] || [string match {SDF*} $master]} { dict incr counts flops }
    if {[string match {BUF*} $master] || [string match {HB*} $master]} { dict incr counts buffers }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
        *_ASAP7_75t_R  { dict incr counts rvt }
    }
}

set handle [open $top_dir/place_summary.txt w]
puts $handle [format "%-14s %10s ps" setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $handle [format "%-14s %10s ps" setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $handle [format "%-14s %10s ps" hold_wns  [sta::format_time [sta::worst_slack_cmd min] 1]]
dict for {kind count} $counts {
    puts $handle [format "%-14s %10d" $kind $count]
}
puts $handle [format "%-14s %10.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $handle
report_design_area >> $top_dir/place_summary.txt

write_checkpoint $top_dir/6_place.odb
