# ============================================================================
# global_place.tcl : global placement of vqm_top
# ============================================================================

source flow/top/setup.tcl

# The timing-driven passes read the tile's slow view without its input slew
# limits. With them, the rebuffering of a net that no wire step lets meet a
# tile pin's limit ends the session on a logger error (RSZ-2007 fails to
# format in this build). Repair at the detailed placement stage and later
# holds the limits.
set handle [open $tile_views/vqm_tile_SS.lib]
set view [read $handle]
close $handle
regsub -all {\n *max_transition : [0-9.]+;} $view {} view
set placement_view $top_dir/vqm_tile_SS_placement.lib
set handle [open $placement_view w]
puts -nonewline $handle $view
close $handle

read_top_checkpoint $::env(CHECKPOINT) SS $placement_view
read_constraints $::env(SDC)
set_top_parasitic_estimates

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

# ============================================================================
# Global placement
# ============================================================================

# Synthesis buffers go first: repair puts back what the placed wires need,
# and the timing-driven passes then have far fewer cells to resize.
remove_buffers

global_placement -density 0.60 -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

# The timing-driven passes insert their buffers while the top region is
# placed, and the placer keeps them inside the region's box although they
# join no group. On a net between two tiles, or between a tile and a port,
# they do not belong there: the 47 on the ring from tile 3 to the east edge
# stood at the region's NE corner, so each bit ran 500 um west and back in
# the north channel, which then had more nets than tracks east of the top
# region. Such a net loses the placer's buffers here, and repair at the
# detailed placement stage buffers its placed wire again.
proc placer_buffer {inst} {
    expr {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

set block [ord::get_db_block]
set top_group [$block findGroup top_logic]
set outside_buffers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [placer_buffer [$driver getInst]]} continue
    set ends [expr {$driver ne "NULL" && [[$driver getInst] getGroup] eq $top_group}]
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[placer_buffer $inst]} {
                lappend buffers [$inst getName]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$inst getGroup] eq $top_group} {
                incr ends
            }
        }
    }
    if {$ends == 0} {
        lappend outside_buffers {*}$buffers
    }
}
utl::info FLW 46 "[llength $outside_buffers] buffers of the placer removed from nets outside the top region's logic"
if {[llength $outside_buffers]} {
    remove_buffers {*}$outside_buffers
}

write_checkpoint $top_dir/5_global.odb
