# ============================================================================
# eco.tcl : timing repair rounds of the routed vqm_top
# ============================================================================

source flow/top/setup.tcl
source flow/top/closure.tcl
source flow/top/route_markers.tcl
source flow/top/eco_flavour.tcl

# These replace the closure settings' eco_rounds of 0, which stay there only
# because the clock tree and routing stages depend on that file. A round
# repairs by sizing and threshold swaps and routes again only the nets whose
# pins changed, so it is for a routed top whose misses are a few
# picoseconds, as the tile's round was. A second round repairs what the
# first one's new wires cost, on its own extraction of them. Each round's
# database is kept (11_eco_round1.odb and so on) to judge the rounds one by
# one.
set eco_rounds 2

# Each round, and each move of the cells at a round's markers, runs in a
# session of its own, since the router can keep a marker from an earlier
# call in the same session (route_markers.tcl).
set checkpoint $::env(CHECKPOINT)
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set round_checkpoint $top_dir/11_eco_round$round.odb
    file delete -force $round_checkpoint $top_dir/eco_drc_$round.rpt
    exec env ECO_ROUND=$round ECO_ROUND_CHECKPOINT=$checkpoint ECO_ROUND_OUT=$round_checkpoint \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/top/eco_round.tcl \
        > $top_dir/eco_round_$round.log 2>@1
    set checkpoint [fix_markers $round_checkpoint $top_dir/eco_drc_$round.rpt eco_fix_$round]
}

# Last round's database
read_top_checkpoint_corners $checkpoint SS
read_eco_flavour SS
check_placement -verbose
require_connected_supplies
if {[check_antennas] > 0} {
    utl::error FLW 43 "antenna violations after the ECO route"
}

write_checkpoint $top_dir/11_eco.odb
