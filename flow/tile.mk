# ============================================================================
# tile.mk : floorplan, scan, power grid and placement of vqm_tile
# ============================================================================

TILE_DIR      := $(BUILD)/vqm_tile
TILE_SDC      := constraints/vqm_tile.func.sdc
TILE_COMMON   := flow/common/openroad.tcl flow/common/platform.tcl flow/tile/settings.tcl

export TILE_DIR

.PHONY: floorplan-tile scan-tile pdn-tile global-place-tile place-tile cts-tile \
        repair-tile global-route-tile route-tile eco-tile finish-tile gds-tile clean-tile

# OpenROAD reads a script as it runs, so each stage runs a copy that an edit
# to the committed script cannot change halfway.
# run_tile_stage: stage script, input checkpoint or netlist
define run_tile_stage
	mkdir -p $(TILE_DIR)
	cp flow/tile/$(1).tcl $(TILE_DIR)/$(1).run.tcl
	NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) CHECKPOINT=$(2) \
	  $(OPENROAD) $(TILE_DIR)/$(1).run.tcl > $(TILE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(1).log; false; }
endef

$(TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) $(call sources,$(TILE_SDC) flow/tile/floorplan.tcl $(TILE_COMMON))
	$(call run_tile_stage,floorplan,)

$(TILE_DIR)/2_scan.odb: $(TILE_DIR)/1_floorplan.odb $(call sources,flow/tile/scan.tcl flow/scan/scan.tcl)
	$(call run_tile_stage,scan,$<)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/2_scan.odb $(call sources,flow/tile/pdn.tcl)
	$(call run_tile_stage,pdn,$<)

$(TILE_DIR)/4_global.odb: $(TILE_DIR)/3_pdn.odb $(call sources,flow/tile/global_place.tcl)
	$(call run_tile_stage,global_place,$<)

$(TILE_DIR)/5_place.odb: $(TILE_DIR)/4_global.odb $(call sources,flow/tile/detail_place.tcl flow/scan/scan.tcl)
	$(call run_tile_stage,detail_place,$<)

$(TILE_DIR)/6_cts.odb: $(TILE_DIR)/5_place.odb $(call sources,flow/tile/cts.tcl flow/tile/closure.tcl flow/common/clock_tree.tcl)
	$(call run_tile_stage,cts,$<)

$(TILE_DIR)/7_repair.odb: $(TILE_DIR)/6_cts.odb $(call sources,$(TILE_SDC) flow/tile/repair.tcl flow/tile/closure.tcl)
	$(call run_tile_stage,repair,$<)

$(TILE_DIR)/8_global_route.odb: $(TILE_DIR)/7_repair.odb $(call sources,$(TILE_SDC) flow/tile/global_route.tcl flow/tile/closure.tcl)
	$(call run_tile_stage,global_route,$<)

$(TILE_DIR)/9_route.odb: $(TILE_DIR)/8_global_route.odb $(call sources,flow/tile/detail_route.tcl flow/tile/closure.tcl)
	$(call run_tile_stage,detail_route,$<)

$(TILE_DIR)/10_eco.odb: $(TILE_DIR)/9_route.odb $(call sources,$(TILE_SDC) flow/tile/eco.tcl flow/tile/closure.tcl flow/common/eco.tcl flow/common/extract.tcl)
	$(call run_tile_stage,eco,$<)

$(TILE_DIR)/final.odb: $(TILE_DIR)/10_eco.odb $(call sources,$(TILE_SDC) flow/tile/finish.tcl flow/tile/closure.tcl)
	$(call run_tile_stage,finish,$<)

# The finish stage writes these with the database. The empty recipe makes
# make read their new dates, so that the GDS is streamed again.
$(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef: $(TILE_DIR)/final.odb
	@test -f $@

floorplan-tile:    $(TILE_DIR)/1_floorplan.odb
scan-tile:         $(TILE_DIR)/2_scan.odb
pdn-tile:          $(TILE_DIR)/3_pdn.odb
global-place-tile: $(TILE_DIR)/4_global.odb
place-tile:        $(TILE_DIR)/5_place.odb
cts-tile:          $(TILE_DIR)/6_cts.odb
repair-tile:       $(TILE_DIR)/7_repair.odb
global-route-tile: $(TILE_DIR)/8_global_route.odb
route-tile:        $(TILE_DIR)/9_route.odb
eco-tile:          $(TILE_DIR)/10_eco.odb
finish-tile:       $(TILE_DIR)/final.odb
gds-tile:          $(TILE_DIR)/final.gds

clean-tile:
	rm -rf $(TILE_DIR)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAM views have no layout, so their cells stay empty.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(vt))))_1x_220121a.lef)
STREAM_GDS  := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(vt))))_220121a.gds)
STREAM_EMPTY := fakeram.*|fakeregfile.*

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(call sources,scripts/stream_gds.py)
	klayout -zz -r scripts/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$< \
	  -rd lefs="$(STREAM_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(TILE_MACROS)))" \
	  -rd gds="$(STREAM_GDS)" -rd allow_empty="$(STREAM_EMPTY)" -rd out=$@ \
	  > $(TILE_DIR)/stream.log 2>&1 || { tail -20 $(TILE_DIR)/stream.log; false; }

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
TILE_PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef \
                     $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                     $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: picture-tile

$(TILE_DIR)/5_place.def: $(TILE_DIR)/5_place.odb $(call sources,flow/common/write_def.tcl)
	CHECKPOINT=$< DEF=$@ $(OPENROAD) flow/common/write_def.tcl > $(TILE_DIR)/write_def.log 2>&1

runs/vqm_tile_place.png: $(TILE_DIR)/5_place.def $(call sources,scripts/layout_picture.py)
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$@ -rd width=900 \
	  -rd lefs="$(TILE_PICTURE_LEFS)" -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp

# The routed tile, with the grid's straps left out so that the cells and
# macros show.
runs/vqm_tile_final.png: $(TILE_DIR)/final.def $(call sources,scripts/layout_picture.py)
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$@ -rd width=900 \
	  -rd lefs="$(TILE_PICTURE_LEFS)" -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd hide="M1 M2 V1 V2 M5 M6 V5 V0"

picture-tile: runs/vqm_tile_place.png runs/vqm_tile_final.png
