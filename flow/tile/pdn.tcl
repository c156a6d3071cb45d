# ============================================================================
# pdn.tcl : power grid of vqm_tile
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/settings.tcl

read_checkpoint $::env(CHECKPOINT) [list $data_sram_master $link_sram_master] SS

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M2 rails double the cells' M1 rails, as the kit's cells expect. Supply
# pins are the M6 straps, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro, taken up by extra M5
# straps over each macro for the 2.5 mW that a data SRAM draws.
# The core straps stop at the grid's halo. With the placement halo there too,
# the first rail above the SRAM row had no strap for 10 um and dropped 1.26%,
# so the grid has no halo above and below the macros. The side halos keep
# the straps clear of the SRAMs' pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $data_sram_master $link_sram_master] -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

require_connected_supplies

write_checkpoint $::env(TILE_DIR)/3_pdn.odb
