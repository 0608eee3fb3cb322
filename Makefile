# ----------------------------------------------------------------------------
# Makefile: build, check and sign off Chachalaca-HGE
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all
SHELL         := /bin/bash
BUILD         ?= build
THREADS       ?= 4
SIGNOFF       ?= signoff

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A checkout gives every file a new date, so a stage depends on the content of
# its inputs: each input has a signature file that is rewritten only when the
# input's hash changes, and targets depend on the signature.
SIG_DIR := $(BUILD)/sig
sig      = $(foreach file,$(1),$(SIG_DIR)/$(subst /,__,$(file)).sig)

$(SIG_DIR)/%.sig: FORCE
	@mkdir -p $(SIG_DIR)
	@source_file='$(subst __,/,$*)'; \
	  sha256sum "$$source_file" > $@.new; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

include tools/tools.mk
include flow/layout.mk
-include scripts/checks.mk
-include scripts/measure.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Lock, design description and testbench runs of each level, each into its own
# folder because a run empties its folder first.
bench-part:
	$(SIGNOFF) run signoff/hge_part.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff-bench/hge_part

bench-top:
	$(SIGNOFF) run signoff/hge_top.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff-bench/hge_top

bench: bench-part bench-top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# What chip integration takes: the merged GDS, the abstracts, each corner's
# Liberty, the netlists, the extracted parasitics and the constraints of both
# levels, with a list of checksums.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FILES = $(TOP_DIR)/6_final.gds $(PART_DIR)/hge_part.gds \
                $(TOP_DIR)/hge_top.lef $(PART_DIR)/hge_part.lef \
                $(foreach corner,slow typical fast,$(TOP_DIR)/hge_top_$(corner).lib $(PART_DIR)/hge_part_$(corner).lib) \
                $(TOP_DIR)/6_final.v $(PART_DIR)/6_route.v \
                $(TOP_DIR)/6_final.spef $(PART_DIR)/6_route.spef

handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/gds/hge_top.gds
	cp $(PART_DIR)/hge_part.gds $(HANDOFF_DIR)/gds/hge_part.gds
	cp $(TOP_DIR)/hge_top.lef $(PART_DIR)/hge_part.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,slow typical fast,$(TOP_DIR)/hge_top_$(corner).lib $(PART_DIR)/hge_part_$(corner).lib) \
	  $(HANDOFF_DIR)/lib/
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/netlist/hge_top.v
	cp $(PART_DIR)/6_route.v $(HANDOFF_DIR)/netlist/hge_part.v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/spef/hge_top.spef
	cp $(PART_DIR)/6_route.spef $(HANDOFF_DIR)/spef/hge_part.spef
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

all: synth equiv layout

ci:
	bash scripts/ci.sh

# Rebuilds every level to GDS, runs the sign-off command at each level and the
# project's own checks; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff:
	THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

.PHONY: all bench bench-part bench-top ci handoff signoff FORCE
