# ============================================================================
# flat_skew_late_tile.tcl : clk reaching u_tile3 300 ps late
# ============================================================================
# Read after the top's SDC in a flat session. The wire from the top's clock
# driver into u_tile3 is given 300 ps, so every register of that tile lags
# and check-clock-skew must fail. An ideal clock ignores the wire, so this
# needs the clock tree of a routed design.

set leaves [boundary_leaves u_tile3 [get_pins u_tile3/clk]]
foreach driver [dict get $leaves outside_drivers] {
    foreach load [dict get $leaves inside_loads] {
        set_assigned_delay -net -from $driver -to $load 300
    }
}
