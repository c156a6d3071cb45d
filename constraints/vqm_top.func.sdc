# ============================================================================
# vqm_top.func.sdc : functional-mode constraints of the top level
# ============================================================================

# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry a wider margin.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Compute array, north edge
set north_in  [get_ports -filter "direction == input"  n_*]
set north_out [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$main -max 400 $north_in
set_input_delay  {*}$main -min 0   $north_in
set_output_delay {*}$main -max 400 $north_out
set_output_delay {*}$main -min 0   $north_out

# NoC row, south edge
set south_in  [get_ports -filter "direction == input"  s_*]
set south_out [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$main -max 450 $south_in
set_input_delay  {*}$main -min 0   $south_in
set_output_delay {*}$main -max 450 $south_out
set_output_delay {*}$main -min 0   $south_out

# AXI4 master, south edge
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$main -max 500 $axi_in
set_input_delay  {*}$main -min 0   $axi_in
set_output_delay {*}$main -max 500 $axi_out
set_output_delay {*}$main -min 0   $axi_out

# Ring, west and east ends
set_input_delay  {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# Scan. Each group of eight chains, a tile's or the top's own, has its
# ring_clk chain on its last bit. The chains carry nothing in this mode, so
# their ports keep a short outside delay only. Their shift timing is that of
# the shift mode.
set main_scan_in  {}
set main_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
foreach port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    set out [get_ports "scan_out\[$bit\]"]
    if {$bit % 8 == 7} {
        lappend ring_scan_in  $port
        lappend ring_scan_out $out
    } else {
        lappend main_scan_in  $port
        lappend main_scan_out $out
    }
}
set_input_delay  {*}$main -max 100 $main_scan_in
set_input_delay  {*}$main -min 0   $main_scan_in
set_output_delay {*}$main -max 100 $main_scan_out
set_output_delay {*}$main -min 0   $main_scan_out
set_input_delay  {*}$ring -max 100 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 100 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# A chain's ends are wired to its ports in every mode, but in this mode the
# tester neither drives scan_in nor samples scan_out, and a tile's chain
# crosses half the strip to reach them. Setup is dropped on these paths and
# hold kept. They are timed at 100 MHz in the shift mode.
set_false_path -setup -from $main_scan_in
set_false_path -setup -to   $main_scan_out

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted asynchronously and reach only the reset
# synchronizers and the ready gating, so they get a bound in place of a clock.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay  -ignore_clock_latency 1000 -from $resets
set_false_path -hold                      -from $resets

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# Ring register copies cross by toggle handshakes with held data. The bound,
# one period of clk, keeps the held data ahead of the synchronized toggle.
set_max_delay  -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay  -ignore_clock_latency 1000 -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
