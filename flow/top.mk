# ============================================================================
# top.mk : tile views, floorplan, scan, power grid and placement of vqm_top
# ============================================================================

TOP_DIR        := $(BUILD)/vqm_top
TOP_SDC        := constraints/vqm_top.func.sdc
TOP_TILE_VIEWS := $(TOP_DIR)/tile
TOP_COMMON     := flow/common/openroad.tcl flow/common/platform.tcl flow/top/setup.tcl

# The tile's views come from its routed database and extracted parasitics.
TILE_VIEW_SOURCE ?= $(TILE_DIR)/final.odb
TILE_VIEW_SPEF   ?= $(TILE_DIR)/final.spef

export TOP_DIR TOP_TILE_VIEWS

.PHONY: tile-views floorplan-top scan-top pdn-top pins-top global-place-top place-top \
        cts-top repair-top global-route-top droute-top route-top eco-top finish-top gds-top \
        bumps-top ir-top check-floorplan-top clean-top

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# One session a corner, so that each model keeps its own clock-to-output.
TILE_VIEW_CORNERS := SS TT FF
TILE_VIEWS := $(TOP_TILE_VIEWS)/vqm_tile.lef \
              $(foreach corner,$(TILE_VIEW_CORNERS),$(TOP_TILE_VIEWS)/vqm_tile_$(corner).lib)

$(TOP_TILE_VIEWS)/vqm_tile_%.lib: $(TILE_VIEW_SOURCE) $(call sources,flow/top/tile_views.tcl flow/top/tile_view.sdc)
	mkdir -p $(@D)
	CHECKPOINT=$(TILE_VIEW_SOURCE) SPEF=$(TILE_VIEW_SPEF) CORNER=$* \
	  $(OPENROAD) flow/top/tile_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; false; }

$(TOP_TILE_VIEWS)/vqm_tile.lef: $(TOP_TILE_VIEWS)/vqm_tile_SS.lib

tile-views: $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# OpenROAD reads a script as it runs, so each stage runs a copy that an edit
# to the committed script cannot change halfway.
# run_top_stage: stage script, input checkpoint
define run_top_stage
	mkdir -p $(TOP_DIR)
	cp flow/top/$(1).tcl $(TOP_DIR)/$(1).run.tcl
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) CHECKPOINT=$(2) \
	  $(OPENROAD) $(TOP_DIR)/$(1).run.tcl > $(TOP_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1).log; false; }
endef

# Placement needs the tile's abstract, whose content does not change with the
# tile's routing. Global and detailed placement time the tile by its slow
# model, and the stages from the clock tree on need all its timing models.
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(call sources,$(TOP_TILE_VIEWS)/vqm_tile.lef $(TOP_SDC) flow/top/floorplan.tcl $(TOP_COMMON))
	$(call run_top_stage,floorplan,)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_floorplan.odb $(call sources,flow/top/scan.tcl flow/scan/scan.tcl)
	$(call run_top_stage,scan,$<)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb $(call sources,flow/top/pdn.tcl)
	$(call run_top_stage,pdn,$<)

$(TOP_DIR)/4_pins.odb: $(TOP_DIR)/3_pdn.odb $(call sources,flow/top/pins.tcl)
	$(call run_top_stage,pins,$<)

$(TOP_DIR)/5_global.odb: $(TOP_DIR)/4_pins.odb $(call sources,$(TOP_TILE_VIEWS)/vqm_tile_SS.lib $(TOP_SDC) flow/top/global_place.tcl)
	$(call run_top_stage,global_place,$<)

$(TOP_DIR)/6_place.odb: $(TOP_DIR)/5_global.odb $(call sources,$(TOP_TILE_VIEWS)/vqm_tile_SS.lib $(TOP_SDC) flow/top/detail_place.tcl flow/scan/scan.tcl)
	$(call run_top_stage,detail_place,$<)

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_place.odb $(TILE_VIEWS) $(call sources,flow/top/cts.tcl flow/top/closure.tcl flow/common/clock_tree.tcl flow/scan/scan.tcl)
	$(call run_top_stage,cts,$<)

$(TOP_DIR)/8_repair.odb: $(TOP_DIR)/7_cts.odb $(call sources,$(TOP_SDC) flow/top/repair.tcl flow/top/clock_balance.tcl flow/common/clock_tree.tcl flow/top/closure.tcl)
	$(call run_top_stage,repair,$<)

$(TOP_DIR)/9_global_route.odb: $(TOP_DIR)/8_repair.odb $(call sources,$(TOP_SDC) flow/top/global_route.tcl flow/top/closure.tcl)
	$(call run_top_stage,global_route,$<)

$(TOP_DIR)/10_droute.odb: $(TOP_DIR)/9_global_route.odb $(call sources,flow/top/detail_route.tcl flow/top/closure.tcl)
	$(call run_top_stage,detail_route,$<)

# The detailed route's report comes with its database.
$(TOP_DIR)/route_drc.rpt: $(TOP_DIR)/10_droute.odb
	@test -f $@

$(TOP_DIR)/10_route.odb: $(TOP_DIR)/10_droute.odb $(TOP_DIR)/route_drc.rpt $(call sources,flow/top/route_fix.tcl flow/top/route_fix_attempt.tcl flow/top/route_markers.tcl flow/top/closure.tcl flow/common/eco.tcl)
	$(call run_top_stage,route_fix,$<)

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/10_route.odb $(call sources,$(TOP_SDC) flow/top/eco.tcl flow/top/eco_round.tcl flow/top/eco_repair.tcl flow/top/eco_edits.tcl flow/top/eco_flavour.tcl flow/top/closure.tcl flow/top/route_markers.tcl flow/top/route_fix_attempt.tcl flow/common/eco.tcl flow/common/extract.tcl)
	$(call run_top_stage,eco,$<)

$(TOP_DIR)/final.odb: $(TOP_DIR)/11_eco.odb $(call sources,$(TOP_SDC) flow/top/finish.tcl flow/top/closure.tcl flow/top/eco_flavour.tcl)
	$(call run_top_stage,finish,$<)

# The finish stage writes these with the database. The empty recipe makes
# make read their new dates, so that the GDS is streamed again.
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	@test -f $@

# The tile's own GDS fills its abstract. Its LEF path is made absolute: the
# reader counts a relative LEF path from the DEF's folder, found no tile LEF,
# and placed the mirrored tiles 2 and 3 of the first GDS over tile 1. The
# ECO stage's SLVT cells come from their own abstract and layout.
TOP_STREAM_LEFS := $(STREAM_LEFS) $(filter-out $(STREAM_LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
TOP_STREAM_GDS  := $(STREAM_GDS) $(filter-out $(STREAM_GDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_DIR)/final.gds $(call sources,scripts/stream_gds.py)
	klayout -zz -r scripts/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$< \
	  -rd lefs="$(TOP_STREAM_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(TOP_MACROS))) $(abspath $(TOP_TILE_VIEWS)/vqm_tile.lef)" \
	  -rd gds="$(TOP_STREAM_GDS) $(TILE_DIR)/final.gds" -rd allow_empty="$(STREAM_EMPTY)" -rd blocks=vqm_tile -rd out=$@ \
	  > $(TOP_DIR)/stream.log 2>&1 || { tail -20 $(TOP_DIR)/stream.log; false; }

floorplan-top:    $(TOP_DIR)/1_floorplan.odb
scan-top:         $(TOP_DIR)/2_scan.odb
pdn-top:          $(TOP_DIR)/3_pdn.odb
pins-top:         $(TOP_DIR)/4_pins.odb
global-place-top: $(TOP_DIR)/5_global.odb
place-top:        $(TOP_DIR)/6_place.odb
cts-top:          $(TOP_DIR)/7_cts.odb
repair-top:       $(TOP_DIR)/8_repair.odb
global-route-top: $(TOP_DIR)/9_global_route.odb
droute-top:       $(TOP_DIR)/10_droute.odb
route-top:        $(TOP_DIR)/10_route.odb
eco-top:          $(TOP_DIR)/11_eco.odb
finish-top:       $(TOP_DIR)/final.odb
gds-top:          $(TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Report reader of the route_fix stage
# ----------------------------------------------------------------------------
# Three markers of the eleventh pass are read as three, an empty report as
# none, and a report with a cut bbox line stops the reader.
.PHONY: check-route-markers
check-route-markers: flow/top/route_markers.tcl scripts/route_markers_case.tcl \
                     tests/cases/route_drc_three.rpt tests/cases/route_drc_unread.rpt
	mkdir -p $(BUILD)/checks
	: > $(BUILD)/checks/route_drc_empty.rpt
	MARKER_REPORT=tests/cases/route_drc_three.rpt MARKER_EXPECT=3 \
	  $(OPENROAD) scripts/route_markers_case.tcl
	MARKER_REPORT=$(BUILD)/checks/route_drc_empty.rpt MARKER_EXPECT=0 \
	  $(OPENROAD) scripts/route_markers_case.tcl
	MARKER_REPORT=tests/cases/route_drc_unread.rpt MARKER_EXPECT=fail \
	  $(OPENROAD) scripts/route_markers_case.tcl

# ----------------------------------------------------------------------------
# Bumps, drop estimate and floorplan check
# ----------------------------------------------------------------------------
# The tile's logic power for the drop estimate. The tile's own sign-off run
# gives 54.9 mW in all, of which its SRAMs take 21 mW at the specification's
# figures.
TILE_LOGIC_MW ?= 33.9
export TILE_LOGIC_MW

$(TOP_DIR)/bumps.toml: $(TOP_DIR)/3_pdn.odb $(call sources,flow/top/bumps.tcl)
	$(call run_top_stage,bumps,$<)

$(TOP_DIR)/ir_summary.txt: $(TOP_DIR)/6_place.odb $(TOP_DIR)/bumps.toml $(call sources,flow/top/ir.tcl)
	$(call run_top_stage,ir,$<)

bumps-top: $(TOP_DIR)/bumps.toml
ir-top:    $(TOP_DIR)/ir_summary.txt

check-floorplan-top: $(TOP_DIR)/6_place.odb
	CHECKPOINT=$< CHAINS=$(TOP_DIR)/scan_chains.txt \
	  $(OPENROAD) flow/top/check_floorplan.tcl

clean-top:
	rm -rf $(TOP_DIR)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
TOP_PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                    $(TOP_TILE_VIEWS)/vqm_tile.lef

.PHONY: picture-top

$(TOP_DIR)/6_place.def: $(TOP_DIR)/6_place.odb $(call sources,flow/common/write_def.tcl)
	CHECKPOINT=$< DEF=$@ $(OPENROAD) flow/common/write_def.tcl > $(TOP_DIR)/write_def.log 2>&1

runs/vqm_top_place.png: $(TOP_DIR)/6_place.def $(call sources,scripts/layout_picture.py)
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$@ -rd width=1400 \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd hide="M6 M7 M8 M9 V6 V7 V8"

runs/vqm_top_final.png: $(TOP_DIR)/final.def $(call sources,scripts/layout_picture.py)
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$@ -rd width=1400 \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd hide="M6 M7 M8 M9 V6 V7 V8"

picture-top: runs/vqm_top_place.png runs/vqm_top_final.png
