# ============================================================================
# floorplan.tcl : strip outline, tiles, top SRAMs and top region
# ============================================================================

source flow/top/setup.tcl

read_top_libraries SS

# Synthesis writes every parameter of the tile on each tile instance, which
# the netlist reader does not take. The top overrides none of them, so they
# are dropped from a run-time copy of the netlist.
set handle  [open $::env(NETLIST)]
set netlist [read $handle]
close $handle
regsub -all {vqm_tile #\((?:\s*\.\w+\([^)]*\),?)*\s*\) } $netlist {vqm_tile } netlist
set handle [open $top_dir/0_netlist.v w]
puts -nonewline $handle $netlist
close $handle
unset netlist

read_verilog $top_dir/0_netlist.v
link_design vqm_top
read_constraints $::env(SDC)

set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

# ============================================================================
# Outline
# ============================================================================

set tile_master [[ord::get_db] findMaster vqm_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set channel       4.0
set channel_north 6.0
set channel_south 4.0

# The strip is eight times as long as it is tall. The top region takes what
# the four tiles and the six channels across the strip leave of its length.
set strip_height [expr {$tile_height + $channel_north + $channel_south}]
set strip_width  [expr {8.0 * $strip_height}]
set top_width    [expr {$strip_width - 4 * $tile_width - 6 * $channel}]

puts [format "Tile        %8.3f x %7.3f um" $tile_width $tile_height]
puts [format "Top region  %8.3f x %7.3f um" $top_width $tile_height]
puts [format "Strip       %8.3f x %7.3f um" $strip_width $strip_height]

if {$top_width < 90.0} {
    error "the tiles leave a top region of [format %.1f $top_width] um, too narrow for the top's logic"
}

# Rows stop one row short of the die edges, so that the outer rails and their
# vias stay inside the die.
set core_margin $row_height
initialize_floorplan \
    -die_area  [list 0 0 $strip_width $strip_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$strip_width - $core_margin}] [expr {$strip_height - $core_margin}]] \
    -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# Synthesis leaves one tie cell for the whole design.
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]

# ============================================================================
# Tiles
# ============================================================================

# West to east: u_tile0 and u_tile1 with their inner edge east, then the top
# region, then u_tile2 and u_tile3 mirrored so that their inner edge is west.
set tiles [instances_of vqm_tile]
if {[llength $tiles] != 4} {
    error "expected four vqm_tile instances, found: $tiles"
}

set top_west [expr {3 * $channel + 2 * $tile_width}]
set top_east [expr {$top_west + $top_width}]

set tile_x [list \
    $channel \
    [expr {2 * $channel + $tile_width}] \
    [expr {$top_east + $channel}] \
    [expr {$top_east + 2 * $channel + $tile_width}]]
set tile_orientation {R0 R0 MY MY}

foreach tile $tiles x $tile_x orientation $tile_orientation {
    place_macro -macro_name $tile -location [list $x $channel_south] -orientation $orientation
}

# ============================================================================
# Top region
# ============================================================================

set region_south $channel_south
set region_north [expr {$channel_south + $tile_height}]

# Every cell of the top's netlist is held in the region. Buffers added later
# join no group and may stand in the channels as repeaters.
set region [odb::dbRegion_create $block top_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [ord::microns_to_dbu $top_west] [ord::microns_to_dbu $region_south] \
    [ord::microns_to_dbu $top_east] [ord::microns_to_dbu $region_north]
set top_logic [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $top_logic addInst $inst
    }
}

# ============================================================================
# Top SRAMs
# ============================================================================

# All SRAM pins are on the macro's west edge. The dequeue side (head SRAM and
# segment register file) stands in the west column, mirrored to face the
# centre, and the enqueue side (tail SRAM and both free-list register files)
# in the east column facing west. The crossbar and queue manager sit between.
proc place_in_region {inst x y orientation} {
    global top_west region_south
    place_macro -macro_name $inst \
        -location [list [expr {$top_west + $x}] [expr {$region_south + $y}]] \
        -orientation $orientation
}

set column_inset 20.0
set region_height [expr {$region_north - $region_south}]

set descriptor [[ord::get_db] findMaster fakeram_256x64]
set free_list  [[ord::get_db] findMaster fakeregfile_128x64]
set segment    [[ord::get_db] findMaster fakeregfile_64x64]

set descriptor_width  [microns [$descriptor getWidth]]
set descriptor_height [microns [$descriptor getHeight]]
set free_list_width   [microns [$free_list getWidth]]
set free_list_height  [microns [$free_list getHeight]]
set segment_width     [microns [$segment getWidth]]

# The east column stands against the region's east edge. Set in by 20 um, its
# three macros made a wall from 6 to 124 um with two 4 um gaps. On routed
# wires the registers beside and east of the wall were clocked 50 to 130 ps
# later than the tree builder's estimate (10 to 15 ps elsewhere), and the
# clock nets that crossed it had global-route guides three to six times
# their pins' half-perimeter.
set west_column [expr {$column_inset}]
set east_column [expr {$top_width - $descriptor_width}]
set east_small  [expr {$top_width - $free_list_width}]
set middle_row  [expr {($region_height - $descriptor_height) / 2}]

# The descriptor SRAMs are told apart by their stores' instance names.
proc one_instance {master pattern} {
    set found [lsearch -all -inline -glob [instances_of $master] $pattern]
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found: $found"
    }
    lindex $found 0
}
set head_sram [one_instance fakeram_256x64 *u_head.*]
set tail_sram [one_instance fakeram_256x64 *u_tail.*]
place_in_region $head_sram $west_column $middle_row MY
place_in_region $tail_sram $east_column $middle_row R0

# Free-list register files above and below the tail SRAM, by the north and
# south enqueue ports; the segment register file below the head SRAM, by the
# overflow engine and the AXI4 pins.
set edge_gap 2.0
set west_small [expr {$west_column + $descriptor_width - $segment_width}]

lassign [instances_of fakeregfile_128x64] north_free_list south_free_list
place_in_region $north_free_list $east_small [expr {$region_height - $edge_gap - $free_list_height}] R0
place_in_region $south_free_list $east_small $edge_gap R0

set segment_rf [one_instance fakeregfile_64x64 *]
place_in_region $segment_rf $west_small $edge_gap MY

# ============================================================================
# Pin-side keep-outs of the descriptor SRAMs
# ============================================================================

# The head and tail stores' logic gathers at their SRAMs' pin edges. In the
# eleventh pass, 1,669 cells stood in the 20 um square beside the head
# SRAM's pins (48% of its area in cells), and 1,706 of the detailed
# router's 2,388 violations after its fourth iteration lay in that square,
# against 102 at the tail SRAM. A soft blockage 4 um wide along each pin
# edge keeps global placement out, so that the wires to the pins have
# room. Repair and legalization may still place cells there: they filled
# 65% of the head SRAM's strip (108.6 of 168 um2), and the 20 um square
# beside its pins held 160.8 um2 of cells after detailed placement. A hard
# blockage stopped detailed placement's checks (DPL-0033) on 1,553 cells,
# ties and the rows' end caps inside it, which tapcell and legalization
# placed there.
set pin_keep_out 4.0
set keep_outs 0
foreach {name side} [list $head_sram east $tail_sram west] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {$side eq "east"} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + [ord::microns_to_dbu $pin_keep_out]}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - [ord::microns_to_dbu $pin_keep_out]}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
    incr keep_outs
}
utl::info FLW 68 "$keep_outs soft keep-outs of $pin_keep_out um beside the descriptor SRAMs' pins"

# ============================================================================
# Rows, keep-outs and taps
# ============================================================================

# One micron of halo leaves two-micron rows in the four-micron channels for
# repeaters, with room for the buffers that the SRAM inputs need for hold.
tapcell \
    -distance       25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   1.0 \
    -halo_width_y   1.0

require_legal_macros
report_design_area
write_checkpoint $top_dir/1_floorplan.odb
