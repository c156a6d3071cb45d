# ============================================================================
# eco.tcl : timing repair of the routed vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/common/eco.tcl
source flow/tile/settings.tcl
source flow/tile/closure.tcl

set tile_dir $::env(TILE_DIR)

read_checkpoint_corners $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] {SS FF}
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, as in the stages before routing.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Return-lane registers
# ----------------------------------------------------------------------------
# A ret_out register drives its port through an inverter and the port buffer,
# and its QN also feeds the next scan input. Sizing those gates cannot recover
# the register's own delay into that load, so each register whose port path
# is short of the margin gets the next drive strength.
proc upsize_return_registers {margin} {
    set count 0
    foreach port [get_ports ret_out_*] {
        set path [find_timing_paths -to $port -path_delay max]
        if {$path eq {} || [get_property $path slack] >= $margin} continue
        set register [get_cells -of_objects [get_property $path startpoint]]
        set master   [get_property $register ref_name]
        if {![regsub {^SDFHx1_} $master SDFHx2_ master]} continue
        replace_cell [get_full_name $register] $master
        incr count
    }
    utl::info FLW 44 "$count return-lane registers upsized"
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# These replace the closure settings' eco_rounds of 0, which stay there only
# because the clock tree and routing stages depend on that file. The margins
# are read with both corners in one session, where setup reads port paths
# about 5 ps worse and reset paths about 5 ps better than sign-off, and hold
# reads the same.
set eco_rounds       1
set eco_setup_margin 10
set eco_hold_margin  0

for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $rcx_rules [list $eco_setup_margin $eco_hold_margin] \
        $tile_dir/eco_$round.spef {SS FF} $tile_dir/eco_drc_$round.rpt \
        [list upsize_return_registers $eco_setup_margin]
}

check_placement -verbose
require_connected_supplies

write_checkpoint $tile_dir/10_eco.odb
