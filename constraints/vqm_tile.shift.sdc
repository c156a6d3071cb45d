# ============================================================================
# vqm_tile.shift.sdc : scan-shift constraints of the bank tile
# ============================================================================
# Units are the kit's: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester also holds every reset inactive while it shifts.
set_case_analysis 0 [get_ports {rst ring_rst_main ring_rst rst_ring}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: own bank requests and responses, forward and return lanes
# ----------------------------------------------------------------------------
# While the tester shifts, a lane between two tiles, or between the top and a
# tile, still carries the flops' changing outputs into the facing tile's
# macros and gates. Each side takes half the 10 ns period, so that the pair's
# budgets leave the whole period between them, as in func.
set lanes_in  [get_ports {req_* lnk_req_* cand_cmd_* fwd_in_* ret_in_*}]
set lanes_out [get_ports {rsp_* lnk_rsp_* cand_valid cand_index[*] cand_age[*] fwd_out_* ret_out_*}]

set_input_delay  {*}$outside -max 5000 $lanes_in
set_input_delay  {*}$outside -min 0    $lanes_in
set_output_delay {*}$outside -max 5000 $lanes_out
set_output_delay {*}$outside -min 0    $lanes_out

# ----------------------------------------------------------------------------
# clk: resets, ring status and scan
# ----------------------------------------------------------------------------
# The resets come from the top's reset pipelines, registered in clk.
set main_resets [get_ports {rst ring_rst_main}]
set_input_delay  {*}$outside -max 600 $main_resets
set_input_delay  {*}$outside -min 0   $main_resets
set_output_delay {*}$outside -max 600 [get_ports ring_synced]
set_output_delay {*}$outside -min 0   [get_ports ring_synced]

set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# The top wires its scan ports straight to the tiles' chains, so the tile
# leaves 1.5 ns of the shift budget to that wire, as for the ring lane.
set_input_delay  {*}$outside -max 6500 $main_scan_in
set_input_delay  {*}$outside -min 0    $main_scan_in
set_output_delay {*}$outside -max 6500 $main_scan_out
set_output_delay {*}$outside -min 0    $main_scan_out

# ----------------------------------------------------------------------------
# ring_clk: ring, resets and scan
# ----------------------------------------------------------------------------
set ring_resets [get_ports {ring_rst rst_ring}]
set_input_delay  {*}$ring_outside -max 5000 $ring_resets
set_input_delay  {*}$ring_outside -min 0    $ring_resets
set_input_delay  {*}$ring_outside -max 6500 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 6500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# The top wires its ring ports to tile 0's ring_in_ and tile 3's ring_out_
# with no register between, so the tile leaves 1.5 ns of its ring budget to
# that wire.
set_input_delay  {*}$ring_outside -max 6500 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 6500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Chains stay within one clock, so only the functional handshakes cross.
# Their data is held until the toggle has passed a two-stage synchronizer,
# and one period bounds the skew between data and toggle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so hold across them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
