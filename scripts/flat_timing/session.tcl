# ============================================================================
# session.tcl : flat timing of vqm_top with its four tiles
# ============================================================================

source flow/common/platform.tcl
source scripts/flat_timing/boundary.tcl

# The SDC is evaluated at global level and sets variables of its own, so
# the session's settings are kept apart.
namespace eval flat {
    variable mode        $::env(FLAT_MODE)
    variable corner      $::env(FLAT_CORNER)
    variable out         $::env(FLAT_OUT)
    variable development [expr {$::env(FLAT_DEV) eq "1"}]
    variable tiles       {u_tile0 u_tile1 u_tile2 u_tile3}
    variable tile_macros {fakeram_256x128 fakeram7_256x32}
    variable top_macros  {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
    variable all_macros  [concat $top_macros $tile_macros]
    variable checks      {}
}
file mkdir $flat::out

# Each table ends with a marker, so that a cut-off file is seen as missing.
proc write_table {name header rows} {
    set channel [open $flat::out/$name w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    puts $channel "# end"
    close $channel
}

# ============================================================================
# Design
# ============================================================================

# Libraries, SLVT too, which the top's ECO stage may use
suppress_msg 1212
if {"SLVT" ni $vt_list} {
    lappend vt_list SLVT
}
foreach lib [liberty_files $flat::corner] {
    read_liberty $lib
}
foreach lib [macro_liberty $flat::all_macros] {
    read_liberty $lib
}

# Netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design vqm_top

# Only cells without logic may lack a timing view: a tile or a logic cell
# that became a black box would leave paths out unseen.
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [[$instance cell] name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { dict incr black_boxes $cell }
}
dict for {cell count} $black_boxes {
    puts "black box: $count of $cell"
}
lappend flat::checks [list black_box_cells [tcl::mathop::+ 0 {*}[dict values $black_boxes]]]

# Each tile instance holds the tile's netlist, not an empty module
set empty_tiles 0
foreach tile $flat::tiles {
    set cells [llength [get_cells -quiet $tile/*]]
    puts "$tile: $cells cells"
    if {$cells == 0} { incr empty_tiles }
}
lappend flat::checks [list empty_tile_instances $empty_tiles]

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $flat::tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Drivers without parasitics count only where their net has a load: unused
# inputs and SRAM outputs drive nothing and are extracted as no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set unloaded 0
set partial {}
set section none
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]}          { set section none; continue }
    if {[regexp {^Found \d+ partially unannotated} $line]} { set section partial; continue }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}

# Annotation report
set channel [open $flat::out/annotation.rpt w]
puts $channel $annotation
puts $channel "Loaded nets without parasitics: [llength $unannotated]"
foreach name $unannotated { puts $channel "  $name" }
close $channel
lappend flat::checks [list unannotated_loaded_nets [llength $unannotated]]
lappend flat::checks [list partially_annotated_nets [llength $partial]]
lappend flat::checks [list unannotated_unloaded_drivers $unloaded]

# ============================================================================
# Constraints
# ============================================================================

# at_mean_arrival would take its mean over every register of the flat
# design. The top's port delays count from the top's own registers, as in
# its own run where the tiles and SRAMs are timing models, so the helper's
# register list leaves out the tiles and the macros. The full list stays
# available as all_latencies for the budgets and the skew below.
set flat::arrival_helper /opt/signoff/sdc.tcl

proc top_registers_only {} {
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found [::clock_arrival::all_latencies [concat $skip $::flat::all_macros]]
        dict map {clock pins} $found {
            dict filter $pins script {pin corners} { expr {[level_of [get_full_name $pin]] eq "top"} }
        }
    }
}

rename ::source ::plain_source
proc ::source {args} {
    set result [uplevel 1 [list ::plain_source {*}$args]]
    if {[file normalize [lindex $args end]] eq $::flat::arrival_helper} { top_registers_only }
    return $result
}

source $flat::arrival_helper

# Placed netlists have no clock tree, so a development run keeps the clocks
# ideal and its port delays count from the clock edge.
set clock_tree_built [expr {!$flat::development}]

sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
rename ::source ""
rename ::plain_source ::source
lappend flat::checks [list sdc_unmatched_objects [regexp -all -line {^Warning \d+: .* not found} $sdc_messages]]
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    puts "top port delays count from $reference"
}

# Propagated clocks
if {!$flat::development} {
    set_propagated_clock [all_clocks]
}

# The top's SDC derates only its own SRAMs. The tile's SRAMs also have a
# typical view only, so they get the same 10% as in the tile's own SDC.
set tile_srams [get_lib_cells [lmap master $flat::tile_macros { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $tile_srams
set_timing_derate -late  -cell_delay 1.10 $tile_srams

sta::set_recovery_removal_checks_enabled 1

# Bad-input overlays
foreach overlay $::env(FLAT_OVERLAY) {
    puts "overlay: $overlay"
    source $overlay
}

# ============================================================================
# Slack
# ============================================================================

# Worst and total slack
set slack_rows {}
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    lappend slack_rows [list $check [format_ps $worst] [format_ps $total] \
                            [sta::endpoint_violation_count $side] [sta::endpoint_count]]
}
write_table slack.tsv {check worst_ps total_negative_ps violating_endpoints endpoints} $slack_rows

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flat::out/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flat::out/paths_hold.rpt

# ============================================================================
# Paths across the tile boundaries
# ============================================================================

# Tile ports and their budgets
set tile_ports {}
foreach pin [get_pins u_tile0/*] {
    lappend tile_ports [file tail [get_full_name $pin]]
}
lassign [read_budgets $::env(FLAT_BUDGET_SDC) $tile_ports] budgets budget_clocks
set clock_ports [lmap clock [dict keys $budget_clocks] { dict get $budget_clocks $clock port }]

# Worst paths through the data pins
set data_pins {}
foreach tile $flat::tiles {
    foreach port $tile_ports {
        if {$port ni $clock_ports} { lappend data_pins [get_pins $tile/$port] }
    }
}
report_checks -through $data_pins -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flat::out/crossing_setup.rpt
report_checks -through $data_pins -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flat::out/crossing_hold.rpt

# Worst slack through each tile's pins: at the cells behind an input and at
# the loads outside an output, since every path through those crosses.
set crossing_rows {}
foreach tile $flat::tiles {
    set worst {max {} min {}}
    foreach port $tile_ports {
        if {$port ni $clock_ports} {
            set leaves [boundary_leaves $tile [get_pins $tile/$port]]
            set direction [get_property [get_pins $tile/$port] direction]
            set crossing [dict get $leaves [expr {$direction eq "input" ? "inside_loads" : "outside_loads"}]]
            foreach pin $crossing {
                foreach side {max min} {
                    set slack [get_property $pin slack_$side]
                    if {abs($slack) < 1e6} { dict lappend worst $side $slack }
                }
            }
        }
    }
    lappend crossing_rows [list $tile [format_ps [extreme min [dict get $worst max]]] \
                               [format_ps [extreme min [dict get $worst min]]]]
}
write_table crossing.tsv {instance setup_ps hold_ps} $crossing_rows

write_table checks.tsv {item count} $flat::checks

# ============================================================================
# Registers and their clock arrivals
# ============================================================================

# Clock pins by instance
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pin [get_full_name [$pin instance]] $pin
}
set macro_instances {}
foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $flat::all_macros} {
        dict set macro_instances [get_full_name [$pin instance]] 1
    }
}

# Midway latency of each clock pin, the figure that at_mean_arrival takes
set arrivals {}
dict for {clock pins} [::clock_arrival::all_latencies {}] {
    dict for {pin corners} $pins {
        set time [expr {[propagated $clock] ? [lindex [dict values $corners] 0] * 1e12 : 0.0}]
        dict set arrivals $clock [get_full_name [$pin instance]] $time
    }
}

proc skew_row {clock tile group level sides} {
    set inside  [arrivals_of $clock [dict keys [dict get $sides inside]]]
    set outside [arrivals_of $clock [dict keys [dict get $sides outside]]]
    set inside_mean  [mean $inside]
    set outside_mean [mean $outside]
    list $clock $tile $group $level [llength $inside] [llength $outside] [format_ps $inside_mean] \
        [format_ps $outside_mean] [format_ps [expr {$outside_mean - $inside_mean}]]
}

proc arrivals_of {clock instances} {
    global arrivals
    set found {}
    foreach instance $instances {
        if {[dict exists $arrivals $clock $instance]} { lappend found [dict get $arrivals $clock $instance] }
    }
    return $found
}

# Budgets and clock arrivals are judged in func only.
if {$flat::mode ne "func"} {
    write_table session.tsv {item value} [list [list mode $flat::mode] [list corner $flat::corner] [list development $flat::development]]
    exit
}

# ============================================================================
# Tile budgets
# ============================================================================

# Each tile instance is measured against the register nearest its own mean,
# as at_mean_arrival chooses it in the tile's SDC. OpenSTA counts a port
# delay with a reference pin from that pin's late clock arrival for max and
# its early arrival for min, so in its own run the tile was timed on these
# terms, with the period and uncertainties of its SDC:
#
#   input  max: data reach the pin by        late(ref) + input max
#   input  min: data stay stable until       early(ref) + input min
#   output max: the tile delivers data by    period + late(ref) - setup uncertainty - output max
#   output min: the tile holds its data past early(ref) + hold uncertainty - output min
#
# The flat design keeps to them when
#
#   input  use max = arrival max - late(ref)                               <= input max
#   input  use min = arrival min - early(ref)                              >= input min
#   output use max = period + late(ref) - setup uncertainty - required max <= output max
#   output use min = early(ref) + hold uncertainty - required min          >= output min
#
# The pin itself has no timing point, so the cells either side of it stand
# in. For the max checks the whole wire between them counts as delay outside
# the tile: an input's latest arrival is taken at the tile's cells behind
# the pin, and an output's required time at the tile's driver, taken back
# from each load outside by the wire's delay. For the min checks none of the
# wire counts: the earliest arrival is taken at the driver outside, and the
# required time at the loads outside. Both err on the safe side.

# The vertex paths below are read directly, and the reports above leave
# arrivals and required times partly recomputed, so both are completed first.
sta::find_requireds

# Reference register of each tile
set references {}
foreach tile $flat::tiles {
    foreach clock [dict keys $budget_clocks] {
        set registers {}
        foreach register [dict keys [dict get $arrivals $clock]] {
            if {[level_of $register] eq $tile && ![dict exists $macro_instances $register]} { lappend registers $register }
        }
        set average [mean [arrivals_of $clock $registers]]
        set nearest ""
        foreach register $registers {
            set pin [dict get $register_clock_pin $register]
            if {[clock_arrival $pin $clock max] eq ""} continue
            set off [expr {abs([dict get $arrivals $clock $register] - $average)}]
            if {$nearest eq "" || $off < $nearest_off} {
                set nearest $register
                set nearest_off $off
            }
        }
        if {$nearest eq ""} { error "$tile: no register sees $clock upright" }
        set pin [dict get $register_clock_pin $nearest]
        dict set references $tile $clock [dict create register $nearest mean $average \
            early [clock_arrival $pin $clock min] late [clock_arrival $pin $clock max]]
    }
}

# Use of each pin's budget
set pin_rows {}
set boundary {}
foreach tile $flat::tiles {
    foreach port $tile_ports {
        if {$port in $clock_ports} continue
        set hierarchical_pin [get_pins $tile/$port]
        set direction [get_property $hierarchical_pin direction]
        set group [port_group $port]
        if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
            lappend pin_rows [list $tile $group $port $direction - - - - - no_budget]
            continue
        }
        lassign [dict get $budgets $port max] clock budget_max
        lassign [dict get $budgets $port min] clock budget_min
        set reference [dict get $references $tile $clock]
        set leaves [boundary_leaves $tile $hierarchical_pin]
        if {$direction eq "input"} {
            lassign [input_use $leaves $clock $reference] status use_max use_min inside outside
        } else {
            lassign [output_use $leaves $clock $reference [dict get $budget_clocks $clock period] \
                         [dict get $budget_clocks $clock setup] [dict get $budget_clocks $clock hold]] \
                status use_max use_min inside outside
        }
        if {$status eq "ok" && (($use_max ne "" && $use_max > $budget_max) || ($use_min ne "" && $use_min < $budget_min))} {
            set status over
        }
        lappend pin_rows [list $tile $group $port $direction $clock $budget_max [format_ps $use_max] \
                              $budget_min [format_ps $use_min] $status]

        # Boundary registers by clock, port group and the level across
        foreach register $outside {
            if {[dict exists $macro_instances $register]} continue
            set level [level_of $register]
            dict set boundary $clock $tile $group $level outside $register 1
            foreach own $inside {
                if {![dict exists $macro_instances $own] && [level_of $own] eq $tile} {
                    dict set boundary $clock $tile $group $level inside $own 1
                }
            }
        }
    }
}
write_table budget_pins.tsv {instance group port direction clock budget_max_ps use_max_ps budget_min_ps use_min_ps status} $pin_rows

# Worst use in each group
set group_rows {}
foreach tile $flat::tiles {
    set groups {}
    foreach row $pin_rows {
        lassign $row instance group port direction clock budget_max use_max budget_min use_min status
        if {$instance ne $tile} continue
        dict lappend groups $group $row
    }
    dict for {group rows} $groups {
        set used 0
        set unused 0
        set failed 0
        set worst_max ""
        set worst_min ""
        set directions {}
        set clocks {}
        foreach row $rows {
            lassign $row instance group port direction clock row_max use_max row_min use_min status
            dict set directions $direction 1
            switch -- $status {
                ok - over   { incr used }
                unconnected - constant - unchecked { incr unused }
            }
            if {$status ni {ok unconnected constant unchecked}} { incr failed }
            if {$status ni {ok over}} continue
            dict set clocks $clock 1
            if {$use_max ne "-" && ($worst_max eq "" || $row_max - $use_max < [lindex $worst_max 0])} {
                set worst_max [list [expr {$row_max - $use_max}] $row_max $use_max $port]
            }
            if {$use_min ne "-" && ($worst_min eq "" || $use_min - $row_min < [lindex $worst_min 0])} {
                set worst_min [list [expr {$use_min - $row_min}] $row_min $use_min $port]
            }
        }
        set figures {}
        foreach worst [list $worst_max $worst_min] {
            if {$worst eq ""} {
                lappend figures - - - -
            } else {
                lassign $worst margin budget use port
                lappend figures $budget [format_ps $use] [format_ps $margin] $port
            }
        }
        lappend group_rows [list $tile $group [join [dict keys $directions] /] [join [dict keys $clocks] /] \
                                $used $unused {*}$figures [expr {$failed ? "FAIL" : "PASS"}]]
    }
}
write_table budgets.tsv {instance group direction clock used unused budget_max_ps worst_use_max_ps margin_max_ps worst_pin_max \
                         budget_min_ps worst_use_min_ps margin_min_ps worst_pin_min status} $group_rows

# Reference registers
set reference_rows {}
dict for {tile clocks} $references {
    dict for {clock reference} $clocks {
        lappend reference_rows [list $tile $clock [dict get $reference register] [format_ps [dict get $reference mean]] \
                                    [format_ps [dict get $reference early]] [format_ps [dict get $reference late]]]
    }
}
write_table references.tsv {instance clock register mean_ps early_ps late_ps} $reference_rows

# ============================================================================
# Clock insertion and skew across the levels
# ============================================================================

# Insertion by level and kind
set insertion_rows {}
dict for {clock instances} $arrivals {
    set kinds {}
    dict for {instance time} $instances {
        set kind [expr {[dict exists $macro_instances $instance] ? "macros" : "registers"}]
        dict lappend kinds "[level_of $instance] $kind" $time
    }
    foreach key [lsort [dict keys $kinds]] {
        set times [dict get $kinds $key]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend insertion_rows [list $clock {*}$key [llength $times] [format_ps $low] [format_ps [mean $times]] \
                                    [format_ps $high] [format_ps [expr {$high - $low}]]]
    }
}
write_table insertion.tsv {clock level kind count min_ps mean_ps max_ps spread_ps} $insertion_rows

# Mean arrival at the registers behind a tile's pins against the mean at
# the registers across them, for each level that they reach, and the same
# for each group of pins
set skew_rows {}
set group_skew_rows {}
dict for {clock tiles_seen} $boundary {
    dict for {tile groups} $tiles_seen {
        set union {}
        dict for {group levels} $groups {
            dict for {level sides} $levels {
                if {$level eq $tile || ![dict exists $sides inside]} continue
                foreach side {inside outside} {
                    foreach register [dict keys [dict get $sides $side]] {
                        dict set union $level $side $register 1
                    }
                }
                lappend group_skew_rows [skew_row $clock $tile $group $level $sides]
            }
        }
        dict for {level sides} $union {
            lappend skew_rows [skew_row $clock $tile all $level $sides]
        }
    }
}
set skew_header {clock instance group level tile_registers level_registers tile_mean_ps level_mean_ps difference_ps}
write_table skew.tsv        $skew_header $skew_rows
write_table skew_groups.tsv $skew_header $group_skew_rows

write_table session.tsv {item value} [list [list mode $flat::mode] [list corner $flat::corner] [list development $flat::development]]
