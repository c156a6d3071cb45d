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
              check-flat-timing check-tile-budgets check-clock-skew check-budget-pairs \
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

# The top's timing models, one session a corner, as for the tile's
TOP_VIEW_CORNERS := $(TILE_VIEW_CORNERS)
TOP_VIEWS        := $(foreach corner,$(TOP_VIEW_CORNERS),$(HANDOFF)/vqm_top/vqm_top_$(corner).lib)

$(HANDOFF)/vqm_top/vqm_top_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TILE_VIEWS) \
                                  $(call sources,flow/top/top_views.tcl flow/top/top_view.sdc)
	mkdir -p $(@D)
	CHECKPOINT=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef CORNER=$* LIBERTY=$@ \
	  $(OPENROAD) flow/top/top_views.tcl > $(HANDOFF)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/views_$*.log; false; }

# Flat timing reports
FLAT_REPORTS      := flat_timing.txt tile_budgets.txt clock_skew.txt
FLAT_ALL_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ALL_TABLES   := $(foreach session,$(FLAT_ALL_SESSIONS),$(FLAT_DIR)/$(session)/session.tsv)
FLAT_FUNC_TABLES  := $(foreach corner,$(FLAT_CORNERS),$(call flat_session,func,$(corner)))

HANDOFF_FILES := $(addprefix $(HANDOFF)/vqm_tile/, \
                   vqm_tile.gds vqm_tile.v vqm_tile.spef $(notdir $(TILE_VIEWS)) \
                   vqm_tile.func.sdc vqm_tile.shift.sdc) \
                 $(addprefix $(HANDOFF)/vqm_top/, \
                   vqm_top.gds vqm_top.v vqm_top.spef vqm_top.lef \
                   vqm_top.func.sdc vqm_top.shift.sdc) \
                 $(TOP_VIEWS) \
                 $(addprefix $(HANDOFF)/flat/,$(FLAT_REPORTS)) \
                 $(foreach session,$(FLAT_ALL_SESSIONS),$(addprefix $(HANDOFF)/flat/$(session)/, \
                   paths_setup.rpt paths_hold.rpt crossing_setup.rpt crossing_hold.rpt slack.tsv))

# The flat reports are written with the same judges as the flat checks and
# go with the views whatever their verdict, because an open design is handed
# off from its best routed database. A report that could not judge a
# session, or ends without a verdict, stops the target, as does any view or
# report that is missing or empty.
handoff: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds $(TILE_VIEWS) $(TOP_VIEWS) $(FLAT_ALL_TABLES)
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

	rm -rf $(HANDOFF)/flat
	mkdir -p $(HANDOFF)/flat
	-$(FLAT_JUDGE) timing $(FLAT_ALL_TABLES:/session.tsv=) > $(HANDOFF)/flat/flat_timing.txt
	-$(FLAT_JUDGE) budgets $(FLAT_FUNC_TABLES:/session.tsv=) > $(HANDOFF)/flat/tile_budgets.txt
	-$(FLAT_JUDGE) skew --skew-limit-ps $(FLAT_SKEW_LIMIT_PS) $(FLAT_FUNC_TABLES:/session.tsv=) \
	  > $(HANDOFF)/flat/clock_skew.txt
	for report in $(addprefix $(HANDOFF)/flat/,$(FLAT_REPORTS)); do \
	  ! grep "cannot judge" $$report || exit 1; \
	  tail -1 $$report | grep -Eq ': (PASS|FAIL)$$' || { echo "$$report ends without a verdict"; exit 1; }; \
	done
	for session in $(FLAT_ALL_SESSIONS); do \
	  mkdir -p $(HANDOFF)/flat/$$session; \
	  cp $(FLAT_DIR)/$$session/*.rpt $(FLAT_DIR)/$$session/*.tsv $(HANDOFF)/flat/$$session/ || exit 1; \
	done

	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "$$file is missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "hand-off incomplete: $$missing file(s) missing or empty"; false; }
	@echo "hand-off complete: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
