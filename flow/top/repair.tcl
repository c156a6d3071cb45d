# ============================================================================
# repair.tcl : timing repair of vqm_top against its clock trees
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/clock_tree.tcl
source flow/top/clock_balance.tcl

read_top_checkpoint_corners $::env(CHECKPOINT) {SS FF}
set_top_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ============================================================================
# Repair against the built tree
# ============================================================================

# The SDC is read again so that its port budgets count from the tree's mean
# arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that its tree is buffered and the
# shift paths get hold repair. Its setup is a shift-mode path at 100 MHz,
# which the 1 ns functional clock would overstate.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

# The clock groups are balanced here, where both corners are loaded, and
# the cells placed beside their handles are legalized with the repair's.
balance_clock_groups [[ord::get_db] findMaster $clock_root_buffer] 10.0 20.0 8

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
buffer_tile_inputs $tile_input_slew_target $tile_input_buffer
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
# Hold repair keeps setup slack. Allowed to spend it, the sixth pass took
# WNS from -22.4 to -88.6 ps with 3764 hold buffers, among them buffers on
# the dequeue ports' paths to the descriptor SRAMs, which then failed setup
# on routed wires. Hold misses left here go to the global route stage.
repair_timing -hold  -hold_margin  $hold_margin
join_top_region
detailed_placement
optimize_mirroring
global_connect

# ============================================================================
# Checks and reports
# ============================================================================

check_placement -verbose
require_legal_macros
require_connected_supplies
require_constrained_endpoints

estimate_parasitics -placement
report_register_clock_arrivals
report_stage_timing $top_dir repair

write_checkpoint $top_dir/8_repair.odb
