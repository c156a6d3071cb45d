# ============================================================================
# scan_shift_tile_cut.sed : tile netlist with one chain cut at a flop
# ============================================================================
# The flop for SWEEP_CONTROL bit 4 takes its scan input from its own output,
# so its chain loses everything ahead of it.

/^ SDFH[^ ]* \\sweep_control\[4\]\$[^ ]* /,/;$/ {
  /\.QN(/ {
    h
    s/.*\.QN(\([^)]*\)).*/\1/
    x
  }
  /\.SI(/ {
    G
    s/\.SI([^)]*)\(.*\)\n\(.*\)/.SI(\2)\1/
  }
}
