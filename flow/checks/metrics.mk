# ============================================================================
# metrics.mk : utilization, SLVT share and static drop per rail
# ============================================================================

TILE_DB     ?= $(TILE_DIR)/final.odb
TOP_DB      ?= $(TOP_DIR)/final.odb
TILE_REPORT ?= $(BUILD)/signoff/vqm_tile/report.json
TOP_REPORT  ?= $(BUILD)/signoff/vqm_top/report.json

UTILIZATION_OUT ?= $(BUILD)/checks/metrics_utilization
SLVT_OUT        ?= $(BUILD)/checks/metrics_slvt
IR_RAILS_OUT    ?= $(BUILD)/checks/metrics_ir_rails

METRICS_BAD     := $(BUILD)/checks/metrics_bad
METRICS_TIMEOUT := 600

.PHONY: check-metrics check-metrics-bad \
        check-utilization check-utilization-bad \
        check-slvt check-slvt-bad \
        check-ir-rails check-ir-rails-bad

check-metrics:     check-utilization check-slvt check-ir-rails
check-metrics-bad: check-utilization-bad check-slvt-bad check-ir-rails-bad

# metrics_level: check, script, level, database, folder
# A session that ends without its result, by a crash or the time-out, leaves
# a failed row in its place.
metrics_level = CHECK=$(1) LEVEL=$(3) ODB=$(4) RESULT=$(5)/$(3).txt \
    timeout $(METRICS_TIMEOUT) $(OPENROAD) scripts/metrics/$(2) > $(5)/$(3).log 2>&1 \
    || { [ -s $(5)/$(3).txt ] || printf '%-11s %-20s %-75s FAIL\n' $(1) $(3) "no result, see $(5)/$(3).log" > $(5)/$(3).txt; false; }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
check-utilization:
	@rm -rf $(UTILIZATION_OUT) && mkdir -p $(UTILIZATION_OUT)
	@status=0; \
	$(call metrics_level,utilization,utilization.tcl,vqm_tile,$(TILE_DB),$(UTILIZATION_OUT)) || status=1; \
	$(call metrics_level,utilization,top_region.tcl,vqm_top,$(TOP_DB),$(UTILIZATION_OUT)) || status=1; \
	cat $(UTILIZATION_OUT)/vqm_tile.txt $(UTILIZATION_OUT)/vqm_top.txt > $(UTILIZATION_OUT)/summary.txt; \
	cat $(UTILIZATION_OUT)/summary.txt; \
	exit $$status

check-utilization-bad:
	rm -rf $(METRICS_BAD)/utilization && mkdir -p $(METRICS_BAD)/utilization
	CHECKPOINT=$(TILE_DB) BAD_ODB=$(METRICS_BAD)/utilization/vqm_tile.odb \
	  $(OPENROAD) tests/cases/metrics_utilization_core.tcl > $(METRICS_BAD)/utilization/edit.log 2>&1
	! $(MAKE) --no-print-directory check-utilization \
	    TILE_DB=$(METRICS_BAD)/utilization/vqm_tile.odb UTILIZATION_OUT=$(METRICS_BAD)/utilization/check
	grep -q '^utilization *vqm_tile outline .*FAIL$$' $(METRICS_BAD)/utilization/check/summary.txt
	grep -q '^utilization *vqm_tile utilization .*FAIL$$' $(METRICS_BAD)/utilization/check/summary.txt
	@echo "check-utilization-bad: PASS, the narrowed core failed its outline and utilization"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt:
	@rm -rf $(SLVT_OUT) && mkdir -p $(SLVT_OUT)
	@status=0; \
	$(call metrics_level,slvt,slvt_share.tcl,vqm_tile,$(TILE_DB),$(SLVT_OUT)) || status=1; \
	$(call metrics_level,slvt,slvt_share.tcl,vqm_top,$(TOP_DB),$(SLVT_OUT)) || status=1; \
	cat $(SLVT_OUT)/vqm_tile.txt $(SLVT_OUT)/vqm_top.txt > $(SLVT_OUT)/summary.txt; \
	cat $(SLVT_OUT)/summary.txt; \
	exit $$status

check-slvt-bad:
	rm -rf $(METRICS_BAD)/slvt && mkdir -p $(METRICS_BAD)/slvt
	CHECKPOINT=$(TILE_DB) BAD_ODB=$(METRICS_BAD)/slvt/vqm_tile.odb \
	SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(OPENROAD) tests/cases/metrics_slvt_swap.tcl > $(METRICS_BAD)/slvt/edit.log 2>&1
	! $(MAKE) --no-print-directory check-slvt \
	    TILE_DB=$(METRICS_BAD)/slvt/vqm_tile.odb SLVT_OUT=$(METRICS_BAD)/slvt/check
	grep -q '^slvt *vqm_tile .*FAIL$$' $(METRICS_BAD)/slvt/check/summary.txt
	@echo "check-slvt-bad: PASS, the tile with a third of its cells in SLVT failed"

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------
# The figures are those of the full sign-off runs of both levels.
check-ir-rails:
	@rm -rf $(IR_RAILS_OUT) && mkdir -p $(IR_RAILS_OUT)
	@python3 scripts/metrics/ir_rails.py $(TILE_REPORT) $(TOP_REPORT) $(IR_RAILS_OUT)/summary.txt

check-ir-rails-bad:
	! $(MAKE) --no-print-directory check-ir-rails \
	    TILE_REPORT=tests/cases/metrics_ir_tile.json TOP_REPORT=tests/cases/metrics_ir_top.json \
	    IR_RAILS_OUT=$(METRICS_BAD)/ir_rails
	grep -q '^ir-rails *VDD .*FAIL$$' $(METRICS_BAD)/ir_rails/summary.txt
	@echo "check-ir-rails-bad: PASS, a VDD drop of 3.15% over both levels failed"
