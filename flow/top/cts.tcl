# ============================================================================
# cts.tcl : clock trees of vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/common/clock_tree.tcl
source flow/scan/scan.tcl

# The tree builder finds no layout for its balancing loads when several
# corners are loaded, so the tree is built at SS alone and repaired after.
read_top_checkpoint $::env(CHECKPOINT) SS
read_constraints $::env(SDC)
set_top_parasitic_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use_cells

# ============================================================================
# Clock trees
# ============================================================================

# The SRAMs join the register tree's leaves after it is built, so that they
# are clocked with the flops. The tiles stay sinks of the tree.
set detached [detach_macro_clocks {vqm_tile}]

# The register beside each tile's reset pin is clocked from the net of the
# tile's own clock pin, so it stays out of the register tree. Left in, these
# 16 registers at the tiles' north edges stretched the tree's sink region
# from the top region's 152 um to 723 um, and the tree reached its 3,600
# other registers through 181 um segments and chains of four buffers.
set block [ord::get_db_block]
set stage_clocks {}
foreach tile [$block getInsts] {
    if {![$tile isBlock] || [[$tile getMaster] getName] ne "vqm_tile"} continue
    foreach pin $tile_reset_pins {
        set stage [lindex [tile_reset_stage $tile $pin 0] end]
        set clock_iterm [$stage findITerm CLK]
        lappend stage_clocks [list $clock_iterm $tile [clock_source_port [$clock_iterm getNet]]]
        $clock_iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf                      $clock_root_buffer \
    -buf_list                      $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size          $clock_cluster_size \
    -sink_clustering_max_diameter  $clock_cluster_diameter \
    -macro_clustering_size         $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter \
    -repair_clock_nets

attach_macro_clocks $detached $clock_macro_buffer $clock_macro_levels

# ============================================================================
# Tile clock pins
# ============================================================================

# Each tile clock pin gets a buffer of its own in the north channel. The tree
# builder had put tile 0's and tile 1's clock pins on one leaf net 220 um
# long. Each tile's reset stages of one clock get a buffer of their own beside
# them, fed from the same tree net: on the pin's net they were clocked with
# the tile's pin, a tile's clock insertion ahead of the tile's registers that
# they drive.
set pin_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffers 0
set stage_buffers 0
foreach tile [$block getInsts] {
    if {![$tile isBlock] || [[$tile getMaster] getName] ne "vqm_tile"} continue
    foreach port {clk ring_clk} {
        set pin [$tile findITerm $port]
        set tree_net [$pin getNet]
        set name [$tile getName]_$port
        set buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_pin_$name]
        set pin_net [odb::dbNet_create $block clknet_pin_$name]
        $pin_net setSigType CLOCK
        $pin disconnect
        $pin connect $pin_net
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm Y] connect $pin_net
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [expr {[[$tile getBBox] yMax] + 2 * $row_height}]
        $buffer setPlacementStatus PLACED
        incr pin_buffers
        set stage_net {}
        foreach entry $stage_clocks {
            lassign $entry clock_iterm stage_tile stage_port
            if {$stage_tile ne $tile || $stage_port ne $port} continue
            if {$stage_net eq {}} {
                set stage_buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_stage_$name]
                set stage_net [odb::dbNet_create $block clknet_stage_$name]
                $stage_net setSigType CLOCK
                [$stage_buffer findITerm A] connect $tree_net
                [$stage_buffer findITerm Y] connect $stage_net
                $stage_buffer setLocation {*}[[$clock_iterm getInst] getLocation]
                $stage_buffer setPlacementStatus PLACED
                incr stage_buffers
            }
            $clock_iterm connect $stage_net
        }
    }
}
utl::info FLW 37 "$pin_buffers tile clock pin buffers, $stage_buffers buffers for [llength $stage_clocks] tile reset stages"

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

scan_restitch [top_scan_domains] $scan_chain_limit *first_stage* $top_dir/scan_chains.txt

# Restitching removes the top chains' input buffers with their old nets, so
# each of their scan inputs is buffered again beside its port.
set input_buffer_master [[ord::get_db] findMaster $buffer_cell]
set core_bottom [[$block getCoreArea] yMin]
set input_buffers 0
dict for {clock bits} [top_scan_domains] {
    foreach bit $bits {
        set port_net [[$block findBTerm scan_in\[$bit\]] getNet]
        set buffer [odb::dbInst_create $block $input_buffer_master scan_input_buffer_$bit]
        set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
        foreach load [$port_net getITerms] {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffered
        set box [[$block findBTerm scan_in\[$bit\]] getBBox]
        $buffer setLocation [$box xMin] [expr {$core_bottom + 2 * $row_height}]
        $buffer setPlacementStatus PLACED
        incr input_buffers
    }
}
utl::info FLW 51 "$input_buffers scan inputs buffered again"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
join_top_region
detailed_placement

# ============================================================================
# Reports
# ============================================================================

report_clock_skew -digits 1 > $top_dir/cts_skew.txt
report_clock_latency -digits 1 > $top_dir/cts_latency.txt

write_checkpoint $top_dir/7_cts.odb
