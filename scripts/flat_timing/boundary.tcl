# ============================================================================
# boundary.tcl : tile budgets, pin timing and clock arrivals
# ============================================================================

# ============================================================================
# Budgets from the tile's SDC
# ============================================================================

# The tile's SDC is evaluated in a separate interpreter in which get_ports
# matches the tile's port names and the port delays are recorded, so the
# budgets are exactly those that the tile is timed against. Commands that
# set no port delay do nothing there, and any other command is an error.
set sdc_ignored {
    create_generated_clock set_case_analysis
    set_driving_cell set_load set_timing_derate set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_fanout
    set_max_capacitance set_clock_groups set_propagated_clock
    set_clock_latency set_clock_transition set_disable_timing group_path
    source
}

# Returns the port delays, {port {direction input|output max {clock ps} min
# {clock ps}}}, and the clocks, {clock {port name period ps setup ps hold ps}}.
# With the ports' directions, {port input|output}, get_ports also takes a
# direction filter, as the top's SDC uses.
proc read_budgets {files ports {directions {}}} {
    global sdc_ignored
    set reader [interp create -safe]
    foreach command $sdc_ignored {
        $reader eval [list proc $command args {}]
    }
    foreach command {get_lib_cells all_inputs all_outputs} {
        $reader eval [list proc $command args {return {}}]
    }
    $reader eval {proc at_mean_arrival {clock} {list -clock $clock}}
    $reader eval {proc mean_clock_arrival args {return 0}}
    $reader eval {proc get_name {object} {return $object}}
    $reader alias get_ports             budget_get_ports $ports $directions
    $reader alias get_clocks            budget_get_clocks
    $reader alias all_clocks            budget_get_clocks *
    $reader alias create_clock          budget_create_clock
    $reader alias set_clock_uncertainty budget_uncertainty
    $reader alias set_input_delay       budget_port_delay input
    $reader alias set_output_delay      budget_port_delay output

    set ::budgets {}
    set ::budget_clocks {}
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[catch {$reader eval $text} message]} {
            interp delete $reader
            error "$file: $message"
        }
    }
    interp delete $reader
    return [list $::budgets $::budget_clocks]
}

# A port matches a pattern by its own name or, for a bus bit, by its bus.
proc budget_get_ports {ports directions args} {
    set patterns {}
    set direction ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-quiet"} continue
        if {$word eq "-filter"} {
            set filter [lindex $args [incr i]]
            if {![regexp {^direction\s*==\s*(input|output)$} $filter -> direction] || ![llength $directions]} {
                error "get_ports -filter \"$filter\" is not read for budgets"
            }
            continue
        }
        if {[string match -* $word]} { error "get_ports $word is not read for budgets" }
        lappend patterns {*}$word
    }
    if {$direction ne ""} {
        set ports [lmap port $ports { if {[dict get $directions $port] eq $direction} { set port } else continue }]
    }
    set found {}
    foreach pattern $patterns {
        set glob [string map {\[ \\[ \] \\] \\ \\\\} $pattern]
        set matched 0
        foreach port $ports {
            regsub {\[\d+\]$} $port {} bus
            if {[string match $glob $port] || [string match $glob $bus]} {
                lappend found $port
                set matched 1
            }
        }
        if {!$matched} { error "get_ports $pattern matches no port" }
    }
    return [lsort -unique $found]
}

proc budget_create_clock {args} {
    set name ""
    set period ""
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        switch -- [lindex $args $i] {
            -name   { set name   [lindex $args [incr i]] }
            -period { set period [lindex $args [incr i]] }
        }
    }
    if {$name eq "" || $period eq ""} { error "create_clock needs -name and -period: $args" }
    dict set ::budget_clocks $name [dict create port [lindex $args end] period $period setup 0 hold 0]
}

proc budget_get_clocks {args} {
    set found {}
    foreach pattern [concat {*}[lsearch -all -inline -not $args -*]] {
        lappend found {*}[lsearch -all -inline -glob [dict keys $::budget_clocks] $pattern]
    }
    return $found
}

proc budget_uncertainty {args} {
    set sides {setup hold}
    set values {}
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        switch -- [lindex $args $i] {
            -setup  { set sides setup }
            -hold   { set sides hold }
            default { lappend values [lindex $args $i] }
        }
    }
    if {[llength $values] != 1} { error "set_clock_uncertainty needs one value: $args" }
    foreach clock [lindex $args end] {
        foreach side $sides {
            dict set ::budget_clocks $clock $side [lindex $values 0]
        }
    }
}

proc budget_port_delay {direction args} {
    set clock ""
    set sides {max min}
    set values {}
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock          { set clock [lindex $args [incr i]] }
            -reference_pin  { incr i }
            -max            { set sides max }
            -min            { set sides min }
            default {
                if {[string match -* $word]} { error "set_${direction}_delay $word is not read for budgets" }
                lappend values $word
            }
        }
    }
    if {$clock eq "" || [llength $values] != 1} {
        error "set_${direction}_delay needs one clock and one delay: $args"
    }
    # The top's SDC appends whole get_ports results to its scan port lists,
    # so each item is read as a list of ports, as OpenSTA flattens them.
    foreach item [lindex $args end] {
        foreach port $item {
            foreach side $sides {
                dict set ::budgets $port direction $direction
                dict set ::budgets $port $side [list $clock [lindex $values 0]]
            }
        }
    }
}

# Ports are reported in the groups that the specification's budget table
# uses, and the remaining ports alone.
set port_groups {
    fwd_in_ fwd_out_ ret_in_ ret_out_ lnk_req_ lnk_rsp_ cand_cmd_ cand_
    req_ rsp_ ring_in_ ring_out_ scan_in scan_out
}

proc port_group {port} {
    global port_groups
    foreach prefix $port_groups {
        if {[string match $prefix* $port]} { return $prefix }
    }
    regsub {\[\d+\]$} $port {} bus
    return $bus
}

# ============================================================================
# Data arrivals and required times
# ============================================================================

# Every data path at a leaf pin that one clock (or any, for *) launched, as
# {rise_fall arrival_ps required_ps}. Clock paths are left out, and the
# required time is empty where no check is reached.
proc data_paths {pin clock side} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach rise_fall {rise fall} {
            set paths [$vertex path_iterator $rise_fall $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (.*)$} [$path tag] -> launch rest]} continue
                if {($clock ne "*" && $launch ne $clock) || [string match "(clock*" $rest]} continue
                set required [$path required]
                if {abs($required) > 1e-6} { set required "" } else { set required [expr {$required * 1e12}] }
                lappend found [list $rise_fall [expr {[$path arrival] * 1e12}] $required]
            }
            $paths finish
        }
    }
    return $found
}

# Latest (max) or earliest (min) arrival of one transition, or "".
proc worst_arrival {pin clock side rise_fall} {
    set worst ""
    foreach path [data_paths $pin $clock $side] {
        lassign $path edge arrival
        if {$edge ne $rise_fall} continue
        if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
    }
    return $worst
}

# Tightest required time of one transition: least for max, greatest for
# min, or "" where no check is reached.
proc worst_required {pin clock side rise_fall} {
    set worst ""
    foreach path [data_paths $pin $clock $side] {
        lassign $path edge arrival required
        if {$edge ne $rise_fall || $required eq ""} continue
        if {$worst eq "" || ($side eq "max" ? $required < $worst : $required > $worst)} { set worst $required }
    }
    return $worst
}

proc extreme {side values} {
    set values [lsearch -all -inline -not $values ""]
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$side {*}$values]
}

# ============================================================================
# Boundary pins
# ============================================================================

# The leaf pins and top ports on the flat net through a tile pin, split
# into those inside the tile instance and those outside: {inside_drivers
# inside_loads outside_drivers outside_loads}.
proc boundary_leaves {instance hierarchical_pin} {
    set leaves [dict create inside_drivers {} inside_loads {} outside_drivers {} outside_loads {}]
    set term [$hierarchical_pin term]
    set net [expr {$term eq "NULL" ? [$hierarchical_pin net] : [$term net]}]
    if {$net eq "NULL"} { set net [$hierarchical_pin net] }
    if {$net eq "NULL"} { return $leaves }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
        set side [expr {[string match $instance/* [get_full_name $pin]] ? "inside" : "outside"}]
        if {[$pin is_driver]} { dict lappend leaves ${side}_drivers $pin }
        if {[$pin is_load]}   { dict lappend leaves ${side}_loads $pin }
    }
    $pins finish
    return $leaves
}

# Names of the registers and macros that launch into, or capture from, a
# set of leaf pins.
proc launching_registers {pins} {
    global register_clock_pin
    set found {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        set name [get_full_name [$start instance]]
        if {[dict exists $register_clock_pin $name]} { lappend found $name }
    }
    return [lsort -unique $found]
}

proc capturing_registers {pins} {
    global register_clock_pin
    set found {}
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
        set name [get_full_name [$end instance]]
        if {[dict exists $register_clock_pin $name]} { lappend found $name }
    }
    return [lsort -unique $found]
}

# ============================================================================
# Budget use at one tile pin
# ============================================================================

# Each returns {status use_max use_min inside outside}: the status is ok,
# unconnected, constant (no data arrives), other_clock (data arrives from
# another clock only) or unchecked (an output that reaches no check), and
# inside and outside are the registers that the pin connects.
proc input_use {leaves clock reference} {
    set cells  [dict get $leaves inside_loads]
    set source [dict get $leaves outside_drivers]
    if {![llength $cells] || ![llength $source]} { return [list unconnected "" "" {} {}] }
    set latest   {}
    set earliest {}
    foreach rise_fall {rise fall} {
        foreach pin $cells {
            lappend latest [worst_arrival $pin $clock max $rise_fall]
        }
        foreach pin $source {
            lappend earliest [worst_arrival $pin $clock min $rise_fall]
        }
    }
    set latest   [extreme max $latest]
    set earliest [extreme min $earliest]
    if {$latest eq "" && $earliest eq ""} { return [list [no_arrival $cells] "" "" {} {}] }

    # A path that reaches only hold checks, such as a scan input in func,
    # carries no max arrival.
    set use_max [expr {$latest eq "" ? "" : $latest - [dict get $reference late]}]
    set use_min [expr {$earliest eq "" ? "" : $earliest - [dict get $reference early]}]
    return [list ok $use_max $use_min [capturing_registers $cells] [launching_registers $source]]
}

proc output_use {leaves clock reference period setup hold} {
    set drivers [dict get $leaves inside_drivers]
    set loads   [dict get $leaves outside_loads]
    if {![llength $drivers] || ![llength $loads]} { return [list unconnected "" "" {} {}] }
    set required_max {}
    set required_min {}
    foreach driver $drivers {
        foreach load $loads {
            foreach rise_fall {rise fall} {
                set start    [worst_arrival $driver $clock max $rise_fall]
                set end      [worst_arrival $load $clock max $rise_fall]
                set required [worst_required $load $clock max $rise_fall]
                if {$start ne "" && $end ne "" && $required ne ""} {
                    lappend required_max [expr {$required - ($end - $start)}]
                }
                set required [worst_required $load $clock min $rise_fall]
                if {$required ne ""} {
                    lappend required_min $required
                }
            }
        }
    }
    if {![llength $required_max] && ![llength $required_min]} {
        foreach driver $drivers {
            if {[llength [data_paths $driver $clock max]] || [llength [data_paths $driver $clock min]]} {
                return [list unchecked "" "" {} {}]
            }
        }
        return [list [no_arrival $drivers] "" "" {} {}]
    }
    set use_max ""
    set use_min ""
    if {[llength $required_max]} {
        set use_max [expr {$period + [dict get $reference late] - $setup - [extreme min $required_max]}]
    }
    if {[llength $required_min]} {
        set use_min [expr {[dict get $reference early] + $hold - [extreme max $required_min]}]
    }
    return [list ok $use_max $use_min [launching_registers $drivers] [capturing_registers $loads]]
}

# Why a pin has no arrival from its budget's clock.
proc no_arrival {pins} {
    foreach pin $pins {
        if {[llength [data_paths $pin * max]] || [llength [data_paths $pin * min]]} { return other_clock }
    }
    return constant
}

# ============================================================================
# Clock arrivals
# ============================================================================

# OpenSTA's clock paths carry the network's delay even for an ideal clock,
# whose registers are all clocked at the edge itself.
proc propagated {clock} {
    [sta::find_clock $clock] is_propagated
}

# Early (min) or late (max) arrival of a clock's rising edge at a clock pin,
# in ps, where the pin sees the clock upright.
proc clock_arrival {pin clock side} {
    if {![propagated $clock]} { return 0.0 }
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] || $name ne $clock} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    return $found
}

# The level of an instance: a tile instance's name, or top.
proc level_of {name} {
    if {[regexp {^(u_tile\d+)/} $name -> instance]} { return $instance }
    return top
}

proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc format_ps {value} {
    if {$value eq ""} { return - }
    format %.1f $value
}
