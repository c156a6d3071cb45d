# ============================================================================
# platform.tcl : ASAP7 paths, threshold flavours and cell lists
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib $::env(PLATFORM_LIB)

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives the flip-flops, ties and clock buffers.
set vt_list    $::env(VT_LIST)
set vt_primary [lindex $vt_list 0]

proc vt_tag {vt} {
    dict get {LVT L RVT R SLVT SL} $vt
}

set vt_suffix _ASAP7_75t_[vt_tag $vt_primary]

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# Corner letters follow the kit: SS at 0.63 V and 100 C, FF at 0.77 V and 25 C.
proc liberty_files {corner} {
    global vt_list platform_lib
    set files {}
    foreach vt $vt_list {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $platform_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
        }
    }
    return $files
}

proc sequential_liberty {corner} {
    global vt_primary platform_lib
    return $platform_lib/asap7sc7p5t_SEQ_${vt_primary}_${corner}_nldm_220123.lib
}

# Macros have a typical view only, used at every corner.
proc macro_liberty {masters} {
    global platform_dir
    lmap master $masters { file join $platform_dir lib NLDM $master.lib }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

proc cell_lefs {} {
    global vt_list platform_dir
    lmap vt $vt_list { file join $platform_dir lef asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef }
}

proc macro_lefs {masters} {
    global platform_dir
    lmap master $masters { file join $platform_dir lef $master.lef }
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops map to DFFHQN and scan swaps them to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tie_high_cell  TIEHIx1$vt_suffix
set tie_low_cell   TIELOx1$vt_suffix
set buffer_cell    BUFx2$vt_suffix
set tap_cell       TAPCELL$vt_suffix
set site_name      asap7sc7p5t
set row_height     0.270

# Each flavour's rows take its own fillers.
set filler_cells {}
foreach vt $vt_list {
    lappend filler_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
set rcx_rules      $platform_dir/rcx_patterns.rules
