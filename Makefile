# ============================================================================
# Makefile : Zoanthid-VQM build of the bank tile and the top
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
BUILD           := build
THREADS         ?= 4
BLOCKS_PER_BANK ?= 256
CLOCK_PERIOD_PS := 1000

include flow/common/platform.mk

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export THREADS

.PHONY: all synth synth-tile synth-tile-trial synth-top
.DELETE_ON_ERROR:

all: place-tile

# ----------------------------------------------------------------------------
# Synthesis of both levels
# ----------------------------------------------------------------------------
# run_synth: design, design.json, macros, blackboxes, parameters, folder
define run_synth
	mkdir -p $(6)
	DESIGN=$(1) DESIGN_JSON=$(2) MACROS="$(3)" BLACKBOXES="$(4)" \
	PARAMETERS="$(5)" SYNTH_DIR=$(6) PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -q -c flow/synth/synth.tcl -l $(6)/synth.log
endef

TILE_MACROS := fakeram_256x128 fakeram7_256x32
TOP_MACROS  := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------
# A stage depends on the signatures of its committed inputs, which change only
# when a file's content does, so a fresh checkout redoes no stage.
SIG := $(BUILD)/sig

sources = $(addprefix $(SIG)/,$(addsuffix .sha1,$(1)))

$(SIG)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ 2> /dev/null || sha1sum $< > $@

.PHONY: FORCE
FORCE:

SYNTH_DEPS := $(call sources,flow/synth/synth.tcl flow/common/platform.tcl) $(PLATFORM_LIB)/.done

# A level's RTL is the list in its design.json.
design_files = $(if $(wildcard $(1)),$(shell sed -n '/"files"/,/]/{s/.*"\([^"]*\.s\?v\)".*/\1/p;/]/q}' $(1)))

# Synthesis depends on a level's list of RTL files, kept apart from the rest
# of its design.json (the bench's runs, for example), and written only when
# the list changes.
$(BUILD)/synth/%.files: FORCE
	@mkdir -p $(@D)
	@echo "$(call design_files,designs/$*.json)" | cmp -s - $@ 2> /dev/null \
	  || echo "$(call design_files,designs/$*.json)" > $@

TILE_NETLIST := $(BUILD)/synth/vqm_tile/synth.v
TOP_NETLIST  := $(BUILD)/synth/vqm_top/synth.v

$(TILE_NETLIST): $(BUILD)/synth/vqm_tile.files $(call sources,$(call design_files,designs/vqm_tile.json)) $(SYNTH_DEPS)
	$(call run_synth,vqm_tile,designs/vqm_tile.json,$(TILE_MACROS),,BLOCKS_PER_BANK=$(BLOCKS_PER_BANK),$(@D))

# Trial synthesis at the smallest accepted size, for the run records.
$(BUILD)/synth/vqm_tile_bpb128/synth.v: $(BUILD)/synth/vqm_tile.files $(call sources,$(call design_files,designs/vqm_tile.json)) $(SYNTH_DEPS)
	$(call run_synth,vqm_tile,designs/vqm_tile.json,$(TILE_MACROS),,BLOCKS_PER_BANK=128,$(@D))

# The top sees the tile as a hardened block; the tile's macros are read only
# so that its wrappers parse.
$(TOP_NETLIST): $(BUILD)/synth/vqm_top.files $(call sources,$(call design_files,designs/vqm_top.json)) $(SYNTH_DEPS)
	$(call run_synth,vqm_top,designs/vqm_top.json,$(TOP_MACROS) $(TILE_MACROS),vqm_tile,,$(@D))

synth-tile: $(TILE_NETLIST)
synth-tile-trial: $(BUILD)/synth/vqm_tile_bpb128/synth.v
synth-top: $(TOP_NETLIST)
synth: synth-tile synth-top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
include flow/tile.mk
include $(wildcard flow/top.mk)

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------
include $(wildcard flow/checks/*.mk)
include flow/signoff.mk

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
include model/murphi/model.mk
