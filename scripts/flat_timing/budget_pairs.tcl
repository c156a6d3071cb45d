# ============================================================================
# budget_pairs.tcl : facing pins' budgets against one period
# ============================================================================

source scripts/flat_timing/boundary.tcl

set wire_ps [expr {double($::env(PAIR_WIRE_PS))}]

# ============================================================================
# Ports of each level
# ============================================================================

# Port bits and their directions, {port input|output}, from the header of a
# synthesized netlist
proc netlist_ports {file module} {
    set channel [open $file]
    set inside 0
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $module\\(" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*endmodule} $line]} break
        if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} continue
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports $name\[$bit\] $direction
        }
    }
    close $channel
    if {![dict size $ports]} { error "$file: no ports of $module" }
    return $ports
}

set tile_ports [netlist_ports $::env(PAIR_TILE_NETLIST) vqm_tile]
set top_ports  [netlist_ports $::env(PAIR_TOP_NETLIST) vqm_top]

lassign [read_budgets $::env(PAIR_TILE_SDC) [dict keys $tile_ports]] tile_budgets clocks
lassign [read_budgets $::env(PAIR_TOP_SDC) [dict keys $top_ports] $top_ports] top_budgets top_clocks

# ============================================================================
# Facing pins
# ============================================================================

# Each pair is {kind driver load}, a pin being {level port}.
set pairs {}
dict for {port direction} $tile_ports {
    if {$direction ne "output"} continue
    if {[dict exists $tile_ports ret_in_$port]} {
        lappend pairs [list return [list tile $port] [list tile ret_in_$port]]
    }
    if {[regexp {^fwd_out_(.*)$} $port -> request] && [dict exists $tile_ports $request]} {
        lappend pairs [list forward [list tile $port] [list tile $request]]
    }
    if {[regexp {^ring_out_(.*)$} $port -> field]} {
        lappend pairs [list ring [list tile $port] [list tile ring_in_$field]]
    }
}

# The top wires its ring ends and the tiles' scan chains straight to tile
# pins. Bit 8b+j of the top's scan ports is chain j of tile b. scan_en is held
# by case analysis in both modes, so it has no pair.
set tile_chains [llength [lsearch -all [dict keys $tile_ports] {scan_in\[*}]]
dict for {port direction} $top_ports {
    if {[regexp {^ring_in_} $port]} {
        lappend pairs [list ring_end [list top $port] [list tile $port]]
    } elseif {[regexp {^ring_out_} $port]} {
        lappend pairs [list ring_end [list tile $port] [list top $port]]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> side bit] && $bit < 4 * $tile_chains} {
        set tile_pin [list tile scan_$side\[[expr {$bit % $tile_chains}]\]]
        if {$side eq "in"} {
            lappend pairs [list scan [list top $port] $tile_pin]
        } else {
            lappend pairs [list scan $tile_pin [list top $port]]
        }
    }
}
if {![llength $pairs]} { error "no facing pins found" }

# ============================================================================
# Budgets
# ============================================================================

# A tile pin leaves its outside delay to the pin that it faces. A top port
# leaves the period less the setup uncertainty and its own outside delay,
# since the top's path runs between the port and the tile pin. Each pair
# must leave at least one period less the setup uncertainty, plus the wire.
proc share {level port} {
    global tile_budgets top_budgets clocks
    set budgets [expr {$level eq "tile" ? $tile_budgets : $top_budgets}]
    if {![dict exists $budgets $port max]} { return [list "" ""] }
    lassign [dict get $budgets $port max] clock delay
    if {$level eq "tile"} { return [list $clock $delay] }
    set period [dict get $clocks $clock period]
    set setup  [dict get $clocks $clock setup]
    return [list $clock [expr {$period - $setup - $delay}]]
}

set groups {}
foreach pair $pairs {
    lassign $pair kind driver load
    lassign [share {*}$driver] driver_clock driver_share
    lassign [share {*}$load] load_clock load_share
    set key [list $kind [lindex $driver 0] [port_group [lindex $driver 1]] [lindex $load 0] [port_group [lindex $load 1]]]
    if {$driver_share eq "" || $load_share eq ""} {
        dict set groups $key fault "[join $driver /] or [join $load /] has no max budget"
        continue
    }
    if {$driver_clock ne $load_clock} {
        dict set groups $key fault "[join $driver /] on $driver_clock faces [join $load /] on $load_clock"
        continue
    }
    set need [expr {[dict get $clocks $driver_clock period] - [dict get $clocks $driver_clock setup] + $wire_ps}]
    set margin [expr {$driver_share + $load_share - $need}]
    set pins [expr {[dict exists $groups $key pins] ? [dict get $groups $key pins] + 1 : 1}]
    dict set groups $key pins $pins
    if {![dict exists $groups $key margin] || $margin < [dict get $groups $key margin]} {
        dict set groups $key margin $margin
        dict set groups $key figures [list $driver_clock $driver_share $load_share $need [lindex $driver 1] [lindex $load 1]]
    }
}

# ============================================================================
# Report
# ============================================================================

puts "budget pairs, $::env(PAIR_MODE), tile [join $::env(PAIR_TILE_SDC) { and }], wire [format %g $wire_ps] ps"
set failed {}
foreach key [lsort [dict keys $groups]] {
    lassign $key kind driver_level driver_group load_level load_group
    set name "$driver_level $driver_group to $load_level $load_group"
    if {[dict exists $groups $key fault]} {
        puts [format "  %-8s %-34s %-64s FAIL" $kind $name [dict get $groups $key fault]]
        lappend failed $name
        continue
    }
    lassign [dict get $groups $key figures] clock driver_share load_share need driver_pin load_pin
    set margin [dict get $groups $key margin]
    set text [format "%s %g + %g ps against %g ps (%s to %s, %d pins)" \
                  $clock $driver_share $load_share $need $driver_pin $load_pin [dict get $groups $key pins]]
    set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
    puts [format "  %-8s %-34s %-64s margin %7.1f ps  %s" $kind $name $text $margin $verdict]
    if {$margin < 0} { lappend failed $name }
}

if {[info exists ::env(PAIR_EXPECT_FAIL)] && $::env(PAIR_EXPECT_FAIL) ne ""} {
    set caught [lsearch -all -inline $failed *$::env(PAIR_EXPECT_FAIL)*]
    if {[llength $caught]} {
        puts "budget pairs on the bad input: FAIL on [join $caught {, }], as it must"
        exit 0
    }
    puts "budget pairs on the bad input: no failure on $::env(PAIR_EXPECT_FAIL), so the check does not catch it"
    exit 1
}
puts "budget pairs: [llength $failed] of [dict size $groups] groups fail: [expr {[llength $failed] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failed] ? 1 : 0}]
