# ============================================================================
# synth.tcl : flat Yosys synthesis of one level for ASAP7
# ============================================================================

yosys -import
package require json
source flow/common/platform.tcl

set design     $::env(DESIGN)
set synth_dir  $::env(SYNTH_DIR)
set macros     $::env(MACROS)
set blackboxes $::env(BLACKBOXES)
set parameters $::env(PARAMETERS)
set period_ps  $::env(PERIOD_PS)

# Synthesis times the slow corner, as sign-off's setup does.
set corner SS

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle

foreach lib [macro_liberty $macros] {
    read_liberty -lib $lib
}
foreach lib [liberty_files $corner] {
    read_liberty -lib -ignore_miss_func $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
foreach setting $parameters {
    lappend slang_args -G $setting
}
read_slang {*}$slang_args {*}[dict get $description files]
setattr -unset init

hierarchy -check -top $design

# The reset tree's pipelines, one for each sink, are equal functions that
# synthesis would merge into one. Each is kept, so that the last stages of a
# tile's pipelines can stand beside that tile.
if {"rtl/vqm_reset_tree.sv" in [dict get $description files]} {
    yosys proc
    setattr -set keep 1 w:u_reset.g_sink* %ci1 {t:$dff} %i
    select -assert-count 20 w:u_reset.g_sink* %ci1 {t:$dff} %i
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder map and no ABC pass here: the single delay-driven ABC run below
# gave the shortest logic at this clock.
synth -top $design -flatten -noabc
chformal -remove
opt -purge

# Register names carry over to the netlist for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [liberty_files $corner] {
    lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib [macro_liberty $macros] {
    lappend macro_args -liberty $lib
}

# Each group of at least 16 flops with one enable gets an ICG in place of
# its hold muxes; the scan step moves the gates' SE to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 16
dfflibmap -liberty [sequential_liberty $corner] {*}$dont_use_args
opt
setundef -zero

set constraints $synth_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $period_ps \
    -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# A hardened block's instance keeps no parameters, which the timer's Verilog
# reader cannot parse on a cell it knows only by its Liberty view.
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
tee -o $synth_dir/check.txt check -mapped
check -assert -mapped
tee -o $synth_dir/stat.txt stat {*}$liberty_args {*}$macro_args
tee -q -o $synth_dir/stat.json stat -json

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/synth.v

# ----------------------------------------------------------------------------
# Cell summary for the run records
# ----------------------------------------------------------------------------
set handle [open $synth_dir/stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set counts [dict get $stat modules \\$design num_cells_by_type]

set total 0
set flops 0
set by_vt [dict create L 0 R 0 SL 0 macro 0]
dict for {cell count} $counts {
    incr total $count
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops $count
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
        dict incr by_vt $tag $count
    } else {
        dict incr by_vt macro $count
    }
}

set handle [open $synth_dir/summary.txt w]
puts $handle [format "%-10s %s" design $design]
puts $handle [format "%-10s %s" parameters [join $parameters]]
puts $handle [format "%-10s %d" cells $total]
puts $handle [format "%-10s %d" flops $flops]
dict for {tag count} $by_vt {
    puts $handle [format "%-10s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $total}]]
}
close $handle
