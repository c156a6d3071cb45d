# ============================================================================
# sta.mk : flat timing, tile budgets and clock skew across the levels
# ============================================================================

.PHONY: check-flat-timing check-tile-budgets check-clock-skew \
        check-flat-timing-bad check-tile-budgets-bad check-clock-skew-bad flat-inputs \
        check-budget-pairs check-budget-pairs-bad

FLAT_MODES         := func shift
FLAT_CORNERS       := SS FF
FLAT_SKEW_LIMIT_PS ?= 30
FLAT_TIMEOUT       ?= 3600
FLAT_BUDGET_SDC    := constraints/vqm_tile.func.sdc
FLAT_SCRIPTS       := scripts/flat_timing/session.tcl scripts/flat_timing/boundary.tcl flow/common/platform.tcl
FLAT_JUDGE         := python3 scripts/flat_timing/judge.py
STA                := timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off reads the routed netlists and their extracted parasitics.
# FLAT_DEV=1 reads the placed netlists instead, with parasitics estimated from
# placement and ideal clocks. Those inputs belong to flows that are still
# changing, so a development run always starts afresh and never asks make to
# rebuild a placement.
ifeq ($(FLAT_DEV),1)
FLAT_DIR          := $(BUILD)/checks/flat_dev
FLAT_TILE_DB      ?= $(TILE_DIR)/5_place.odb
FLAT_TOP_DB       ?= $(TOP_DIR)/6_place.odb
FLAT_TILE_NETLIST ?= $(TILE_DIR)/5_place.v
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/6_place.v
FLAT_TILE_SPEF    := $(FLAT_DIR)/vqm_tile.spef
FLAT_TOP_SPEF     := $(FLAT_DIR)/vqm_top.spef
FLAT_INPUTS       := flat-inputs $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF)
else
FLAT_DIR          := $(BUILD)/checks/flat
FLAT_TILE_NETLIST ?= $(TILE_DIR)/final.v
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final.v
FLAT_TILE_SPEF    ?= $(TILE_DIR)/final.spef
FLAT_TOP_SPEF     ?= $(TOP_DIR)/final.spef
FLAT_INPUTS       := $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF)
endif

FLAT_BAD_DIR := $(FLAT_DIR)_bad

flat-inputs:
	@for file in $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_DB) $(FLAT_TOP_DB); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done

# run_estimate: database, macros, SPEF
define run_estimate
	mkdir -p $(dir $(3))
	CHECKPOINT=$(1) MACROS="$(2)" SPEF=$(3) \
	  $(OPENROAD) scripts/flat_timing/estimate_parasitics.tcl > $(3:.spef=.log) 2>&1 \
	  || { tail -20 $(3:.spef=.log); false; }
endef

$(BUILD)/checks/flat_dev/vqm_tile.spef: flat-inputs scripts/flat_timing/estimate_parasitics.tcl
	$(call run_estimate,$(FLAT_TILE_DB),$(TILE_MACROS),$@)

$(BUILD)/checks/flat_dev/vqm_top.spef: flat-inputs scripts/flat_timing/estimate_parasitics.tcl
	$(call run_estimate,$(FLAT_TOP_DB),$(TOP_MACROS),$@)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner writes the slack, the paths
# across the tiles' pins and, in func, the tile budgets and clock arrivals.
# The checks below only read its tables.
# OpenSTA reads its command file as it runs, so each session runs a copy
# that an edit to the committed script cannot change halfway.
# run_flat_session: folder, mode, corner, overlays, tile budget SDC files
define run_flat_session
	rm -rf $(1)
	mkdir -p $(1)
	cp scripts/flat_timing/session.tcl $(1)/session.run.tcl
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1) FLAT_DEV=$(if $(filter 1,$(FLAT_DEV)),1,0) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SDC=constraints/vqm_top.$(2).sdc FLAT_BUDGET_SDC="$(5)" FLAT_OVERLAY="$(4)" \
	  $(STA) $(1)/session.run.tcl > $(1)/session.log 2>&1 \
	  || { tail -20 $(1)/session.log; false; }
endef

FLAT_SESSION_DEPS := $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(FLAT_BUDGET_SDC) \
                     $(foreach mode,$(FLAT_MODES),constraints/vqm_top.$(mode).sdc)

$(FLAT_DIR)/%/session.tsv: $(FLAT_SESSION_DEPS)
	$(call run_flat_session,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),,$(FLAT_BUDGET_SDC))

flat_session = $(FLAT_DIR)/$(1)_$(2)/session.tsv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	$(FLAT_JUDGE) timing $(^D) | tee $(FLAT_DIR)/flat_timing.txt

check-tile-budgets: $(foreach corner,$(FLAT_CORNERS),$(call flat_session,func,$(corner)))
	$(FLAT_JUDGE) budgets $(^D) | tee $(FLAT_DIR)/tile_budgets.txt

check-clock-skew: $(foreach corner,$(FLAT_CORNERS),$(call flat_session,func,$(corner)))
	$(FLAT_JUDGE) skew --skew-limit-ps $(FLAT_SKEW_LIMIT_PS) $(^D) | tee $(FLAT_DIR)/clock_skew.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail once, at SS in func, on a deliberately bad input: an
# uncertainty that leaves clk no setup slack, a link request budget cut to
# 100 ps, and clk reaching u_tile3 300 ps late.
$(FLAT_BAD_DIR)/timing/session.tsv: $(FLAT_SESSION_DEPS) tests/cases/flat_timing_uncertainty.sdc
	$(call run_flat_session,$(@D),func,SS,tests/cases/flat_timing_uncertainty.sdc,$(FLAT_BUDGET_SDC))

$(FLAT_BAD_DIR)/budgets/session.tsv: $(FLAT_SESSION_DEPS) tests/cases/flat_budget_cut.sdc
	$(call run_flat_session,$(@D),func,SS,,$(FLAT_BUDGET_SDC) tests/cases/flat_budget_cut.sdc)

$(FLAT_BAD_DIR)/skew/session.tsv: $(FLAT_SESSION_DEPS) tests/cases/flat_skew_late_tile.tcl
	$(call run_flat_session,$(@D),func,SS,tests/cases/flat_skew_late_tile.tcl,$(FLAT_BUDGET_SDC))

check-flat-timing-bad: $(FLAT_BAD_DIR)/timing/session.tsv
	$(FLAT_JUDGE) timing --expect-fail "func SS setup" $(<D) | tee $(<D)/judge.txt

check-tile-budgets-bad: $(FLAT_BAD_DIR)/budgets/session.tsv
	$(FLAT_JUDGE) budgets --expect-fail "lnk_req_" $(<D) | tee $(<D)/judge.txt

check-clock-skew-bad: $(FLAT_BAD_DIR)/skew/session.tsv
	$(FLAT_JUDGE) skew --skew-limit-ps $(FLAT_SKEW_LIMIT_PS) --expect-fail "SS clk u_tile3" $(<D) | tee $(<D)/judge.txt

# ----------------------------------------------------------------------------
# Budget pairs
# ----------------------------------------------------------------------------
# Facing pins across a channel, and the top's ports wired to tile pins, must
# leave one period less the setup uncertainty between their budgets, plus the
# wire, in each mode. This needs only the synthesized netlists' ports, so it
# runs with no layout, on the 30 ps of channel wire that the specification
# allows. The bad inputs restore the return lane's 150 ps in func and the
# scan ports' 5 ns in shift, on which the check must fail.
PAIR_WIRE_PS := 30
PAIR_SCRIPTS := scripts/flat_timing/budget_pairs.tcl scripts/flat_timing/boundary.tcl

# run_budget_pairs: mode, tile budget SDC files after the mode's own, pair
# that must fail
define run_budget_pairs
PAIR_MODE=$(1) PAIR_TILE_NETLIST=$(TILE_NETLIST) PAIR_TOP_NETLIST=$(TOP_NETLIST) \
  PAIR_TILE_SDC="constraints/vqm_tile.$(1).sdc $(2)" PAIR_TOP_SDC=constraints/vqm_top.$(1).sdc \
  PAIR_WIRE_PS=$(PAIR_WIRE_PS) PAIR_EXPECT_FAIL="$(3)" tclsh scripts/flat_timing/budget_pairs.tcl
endef

check-budget-pairs: $(TILE_NETLIST) $(TOP_NETLIST) $(PAIR_SCRIPTS)
	mkdir -p $(BUILD)/checks
	{ $(call run_budget_pairs,func,,) && $(call run_budget_pairs,shift,,); } \
	  | tee $(BUILD)/checks/budget_pairs.txt

check-budget-pairs-bad: $(TILE_NETLIST) $(TOP_NETLIST) $(PAIR_SCRIPTS) \
                        tests/cases/budget_pairs_old.sdc tests/cases/budget_pairs_shift_old.sdc
	mkdir -p $(BUILD)/checks
	{ $(call run_budget_pairs,func,tests/cases/budget_pairs_old.sdc,ret_in_) && \
	  $(call run_budget_pairs,shift,tests/cases/budget_pairs_shift_old.sdc,scan_); } \
	  | tee $(BUILD)/checks/budget_pairs_bad.txt
