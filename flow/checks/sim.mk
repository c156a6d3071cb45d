# ============================================================================
# sim.mk : scan shift and four-state simulation checks
# ============================================================================

# Each level is checked on its final netlist. Point these at a placed
# netlist (5_place.v, 6_place.v) to check an earlier stage.
SIM_TILE_NETLIST ?= $(TILE_DIR)/final.v
SIM_TOP_NETLIST  ?= $(TOP_DIR)/final.v
SIM_TILE_CHAINS  ?= $(TILE_DIR)/scan_chains.txt
SIM_TOP_CHAINS   ?= $(TOP_DIR)/scan_chains.txt
SIM_CHECKS       := $(BUILD)/checks

SCAN_SHIFT := python3 scripts/scan_shift/scan_shift.py --macros model/macros
FOUR_STATE := python3 scripts/four_state/four_state.py --macros model/macros

.PHONY: check-scan-shift-tile check-scan-shift-top check-scan-shift-tile-bad check-scan-shift-top-bad \
        check-four-state-tile check-four-state-top check-four-state-tile-bad check-four-state-top-bad

# expect_failure: case name, folder, finding, command. The check must have
# run and failed (exit 1) with the finding that the bad input was made for,
# so that neither a check that could not run (exit 2) nor an unrelated
# failure counts.
define expect_failure
	@status=0; $(4) > $(2)/check.log 2>&1 || status=$$?; \
	grep -E "FAIL|error:|unknown from" $(2)/check.log | tail -n 4; \
	if [ $$status -eq 1 ] && grep -Eq "$(3)" $(2)/check.log; then \
	  echo "$(1): the check failed on its bad input  PASS"; \
	else \
	  echo "$(1): exit $$status on its bad input, without '$(3)'  FAIL"; exit 1; \
	fi
endef

# edited_copy: tool, rule, source, copy. A rule that matches nothing fails.
define edited_copy
	$(1) -f $(2) $(3) > $(4)
	@! cmp -s $(3) $(4) || { echo "$(2) changed nothing in $(3)  FAIL"; exit 1; }
endef

# ============================================================================
# Scan shift
# ============================================================================

check-scan-shift-tile:
	$(SCAN_SHIFT) --level vqm_tile --netlist $(SIM_TILE_NETLIST) --chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_tile.json --out $(SIM_CHECKS)/scan_shift_tile

check-scan-shift-top:
	$(SCAN_SHIFT) --level vqm_top --netlist $(SIM_TOP_NETLIST) --chains $(SIM_TOP_CHAINS) \
	  --tile-netlist $(SIM_TILE_NETLIST) --tile-chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_top.json --out $(SIM_CHECKS)/scan_shift_top

# Two chains swapped at their inputs, a chain cut at one flop, and a chain
# list that is one flop long
SCAN_TILE_BAD := $(SIM_CHECKS)/scan_shift_tile_bad

check-scan-shift-tile-bad:
	mkdir -p $(SCAN_TILE_BAD)/swap $(SCAN_TILE_BAD)/cut $(SCAN_TILE_BAD)/length
	$(call edited_copy,sed,tests/cases/scan_shift_tile_swap.sed,$(SIM_TILE_NETLIST),$(SCAN_TILE_BAD)/swap.v)
	$(call edited_copy,sed,tests/cases/scan_shift_tile_cut.sed,$(SIM_TILE_NETLIST),$(SCAN_TILE_BAD)/cut.v)
	$(call edited_copy,awk,tests/cases/scan_shift_tile_length.awk,$(SIM_TILE_CHAINS),$(SCAN_TILE_BAD)/chains.txt)
	$(call expect_failure,swapped chains,$(SCAN_TILE_BAD)/swap,scan_out\[2\] .*from scan_in\[3\],$(SCAN_SHIFT) --level vqm_tile \
	  --netlist $(SCAN_TILE_BAD)/swap.v --chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_tile.json --out $(SCAN_TILE_BAD)/swap)
	$(call expect_failure,cut chain,$(SCAN_TILE_BAD)/cut,FAIL  first mismatch,$(SCAN_SHIFT) --level vqm_tile \
	  --netlist $(SCAN_TILE_BAD)/cut.v --chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_tile.json --out $(SCAN_TILE_BAD)/cut)
	$(call expect_failure,chain length,$(SCAN_TILE_BAD)/length,scan_out\[0\] .*FAIL,$(SCAN_SHIFT) --level vqm_tile \
	  --netlist $(SIM_TILE_NETLIST) --chains $(SCAN_TILE_BAD)/chains.txt \
	  --design designs/vqm_tile.json --out $(SCAN_TILE_BAD)/length)

# Chain 0 of u_tile1 and of u_tile2 swapped at the top's scan inputs, and
# the clock gates shut in shift
SCAN_TOP_BAD := $(SIM_CHECKS)/scan_shift_top_bad

check-scan-shift-top-bad:
	mkdir -p $(SCAN_TOP_BAD)/swap $(SCAN_TOP_BAD)/gates
	$(call edited_copy,sed,tests/cases/scan_shift_top_swap.sed,$(SIM_TOP_NETLIST),$(SCAN_TOP_BAD)/swap.v)
	$(call edited_copy,sed,tests/cases/scan_shift_top_gates.sed,$(SIM_TOP_NETLIST),$(SCAN_TOP_BAD)/gates.v)
	$(call expect_failure,swapped tile chains,$(SCAN_TOP_BAD)/swap,scan_out\[8\] .*from scan_in\[16\],$(SCAN_SHIFT) --level vqm_top \
	  --netlist $(SCAN_TOP_BAD)/swap.v --chains $(SIM_TOP_CHAINS) \
	  --tile-netlist $(SIM_TILE_NETLIST) --tile-chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_top.json --out $(SCAN_TOP_BAD)/swap)
	$(call expect_failure,shut clock gates,$(SCAN_TOP_BAD)/gates,stuck at x,$(SCAN_SHIFT) --level vqm_top \
	  --netlist $(SCAN_TOP_BAD)/gates.v --chains $(SIM_TOP_CHAINS) \
	  --tile-netlist $(SIM_TILE_NETLIST) --tile-chains $(SIM_TILE_CHAINS) \
	  --design designs/vqm_top.json --out $(SCAN_TOP_BAD)/gates)

# ============================================================================
# Four-state simulation
# ============================================================================
# The RTL and the netlist with the kit's cells both run, and either one's
# failure fails the check.
check-four-state-tile:
	status=0; \
	$(FOUR_STATE) --level vqm_tile --design designs/vqm_tile.json \
	  --out $(SIM_CHECKS)/four_state_tile/rtl || status=1; \
	$(FOUR_STATE) --level vqm_tile --design designs/vqm_tile.json --netlist $(SIM_TILE_NETLIST) \
	  --out $(SIM_CHECKS)/four_state_tile/netlist || status=1; \
	exit $$status

check-four-state-top:
	status=0; \
	$(FOUR_STATE) --level vqm_top --design designs/vqm_top.json \
	  --out $(SIM_CHECKS)/four_state_top/rtl || status=1; \
	$(FOUR_STATE) --level vqm_top --design designs/vqm_top.json --netlist $(SIM_TOP_NETLIST) \
	  --tile-netlist $(SIM_TILE_NETLIST) --out $(SIM_CHECKS)/four_state_top/netlist || status=1; \
	exit $$status

# A control register that loses its reset
FOUR_TILE_BAD := $(SIM_CHECKS)/four_state_tile_bad
FOUR_TOP_BAD  := $(SIM_CHECKS)/four_state_top_bad

check-four-state-tile-bad:
	mkdir -p $(FOUR_TILE_BAD)
	$(call edited_copy,sed,tests/cases/four_state_tile_synced.sed,rtl/vqm_ring_copy.sv,$(FOUR_TILE_BAD)/vqm_ring_copy.sv)
	$(call expect_failure,synced without reset,$(FOUR_TILE_BAD),ring_synced +unknown,$(FOUR_STATE) --level vqm_tile \
	  --design designs/vqm_tile.json --replace rtl/vqm_ring_copy.sv=$(FOUR_TILE_BAD)/vqm_ring_copy.sv \
	  --out $(FOUR_TILE_BAD))

check-four-state-top-bad:
	mkdir -p $(FOUR_TOP_BAD)
	$(call edited_copy,sed,tests/cases/four_state_top_awvalid.sed,rtl/vqm_axi_master.sv,$(FOUR_TOP_BAD)/vqm_axi_master.sv)
	$(call expect_failure,awvalid without reset,$(FOUR_TOP_BAD),axi_awvalid +unknown,$(FOUR_STATE) --level vqm_top \
	  --design designs/vqm_top.json --replace rtl/vqm_axi_master.sv=$(FOUR_TOP_BAD)/vqm_axi_master.sv \
	  --out $(FOUR_TOP_BAD))
