# ============================================================================
# tile_views.tcl : abstract and timing model of vqm_tile for the top
# ============================================================================

source flow/common/openroad.tcl

set corner $::env(CORNER)

read_checkpoint $::env(CHECKPOINT) {fakeram_256x128 fakeram7_256x32} $corner
read_constraints flow/top/tile_view.sdc
set_propagated_clock [all_clocks]

# Routed views read the tile's extracted parasitics; a view made before
# routing, for the top's trial runs, estimates them from placement.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}

# The model starts each arc at the tile's clock pin. The top adds the
# uncertainty and derates of its own SDC, so the view SDC has none.
set_clock_latency -source 0 [all_clocks]

# The model's input checks are scalars. The slow and typical views take them
# at the slew that the top must keep at every tile input, and that slew goes
# into the view as each input's limit, so that the top's repair holds it. The
# fast view keeps ideal edges, which is the safe side for its hold checks.
set input_slew [dict get {SS 80 TT 80 FF 0} $corner]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
if {$input_slew > 0} {
    set_input_transition $input_slew $data_inputs
}

set view $::env(TOP_TILE_VIEWS)/vqm_tile_$corner.lib
write_timing_model -library_name vqm_tile_$corner -cell_name vqm_tile $view

# Each data input gets its limit after its capacitance. The supply pins are
# inputs of the model too, and get none.
if {$input_slew > 0} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set limited [regsub -all {(pin\("(?!VDD"|VSS")[^"]+"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n)} \
                     $text "\\1      max_transition : $input_slew;\n" text]
    if {$limited != [llength $data_inputs]} {
        error "slew limit set on $limited of [llength $data_inputs] tile inputs"
    }
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_TILE_VIEWS)/vqm_tile.lef
}
