# ============================================================================
# signoff.mk : both levels to GDS, sign-off runs and own checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-top handoff

SIGNOFF_DIR := $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# Each run writes its verdict to a file of its own, so that the own checks
# still run after a miss and the target fails at the end. Its figures go to
# runs/signoff.csv.
$(SIGNOFF_DIR)/vqm_tile.verdict: $(TILE_DIR)/final.gds $(TILE_DIR)/final.odb
	mkdir -p $(@D)
	signoff run signoff/vqm_tile.toml -j $(THREADS) --record > $(SIGNOFF_DIR)/vqm_tile.log 2>&1; \
	  tail -1 $(SIGNOFF_DIR)/vqm_tile.log > $@

$(SIGNOFF_DIR)/vqm_top.verdict: $(TOP_DIR)/final.gds $(TOP_DIR)/final.odb $(SIGNOFF_DIR)/vqm_tile.verdict
	mkdir -p $(@D)
	signoff run signoff/vqm_top.toml -j $(THREADS) --record > $(SIGNOFF_DIR)/vqm_top.log 2>&1; \
	  tail -1 $(SIGNOFF_DIR)/vqm_top.log > $@

signoff-tile: $(SIGNOFF_DIR)/vqm_tile.verdict
signoff-top:  $(SIGNOFF_DIR)/vqm_top.verdict

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# Only SIGNOFF PASS at both levels and every own check passing is a pass.
OWN_CHECKS := check-scan-shift-tile check-scan-shift-top \
              check-four-state-tile check-four-state-top \
              check-flat-timing check-tile-budgets check-clock-skew \
              check-utilization check-slvt check-ir-rails

signoff: $(SIGNOFF_DIR)/vqm_tile.verdict $(SIGNOFF_DIR)/vqm_top.verdict
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 \
	    && echo "PASS  $$check" || { echo "FAIL  $$check"; failed="$$failed $$check"; }; \
	done; \
	for level in vqm_tile vqm_top; do \
	  echo "$$(cat $(SIGNOFF_DIR)/$$level.verdict)  ($$level)"; \
	  grep -qx "SIGNOFF PASS" $(SIGNOFF_DIR)/$$level.verdict || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "not signed off:$$failed"; false; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

handoff: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds $(TILE_VIEWS)
	mkdir -p $(HANDOFF)/vqm_tile $(HANDOFF)/vqm_top
	cp $(TILE_DIR)/final.gds $(HANDOFF)/vqm_tile/vqm_tile.gds
	cp $(TILE_DIR)/final.v $(HANDOFF)/vqm_tile/vqm_tile.v
	cp $(TILE_DIR)/final.spef $(HANDOFF)/vqm_tile/vqm_tile.spef
	cp $(TILE_VIEWS) $(HANDOFF)/vqm_tile/
	cp constraints/vqm_tile.func.sdc constraints/vqm_tile.shift.sdc $(HANDOFF)/vqm_tile/
	cp $(TOP_DIR)/final.gds $(HANDOFF)/vqm_top/vqm_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF)/vqm_top/vqm_top.v
	cp $(TOP_DIR)/final.spef $(HANDOFF)/vqm_top/vqm_top.spef
	CHECKPOINT=$(TOP_DIR)/final.odb LEF=$(HANDOFF)/vqm_top/vqm_top.lef \
	  $(OPENROAD) flow/common/write_abstract.tcl > $(HANDOFF)/abstract.log 2>&1
	cp constraints/vqm_top.func.sdc constraints/vqm_top.shift.sdc $(HANDOFF)/vqm_top/
