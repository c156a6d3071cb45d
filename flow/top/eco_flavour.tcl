# ============================================================================
# eco_flavour.tcl : SLVT views from the ECO stage on
# ============================================================================

# The stages up to routing place LVT and RVT cells only. The ECO stage's
# repair may also swap cells on failing paths to SLVT, within the
# specification's share of 25% a level, so each session from there on
# reads that flavour's abstract and timing as well.
set eco_flavour SLVT

proc read_eco_flavour {corners} {
    global eco_flavour platform_dir vt_list
    set lef [file join $platform_dir lef asap7sc7p5t_28_[vt_tag $eco_flavour]_1x_220121a.lef]
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }

    set flavours $vt_list
    set vt_list [list $eco_flavour]
    foreach corner $corners {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set vt_list $flavours
}
