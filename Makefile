# ----------------------------------------------------------------------------
# Makefile: build, check and sign off Chachalaca-HGE
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all
SHELL         := /bin/bash
BUILD         ?= build
THREADS       ?= 4
RUN_NAME      ?= signoff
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
include scripts/checks.mk
include scripts/measure.mk
include scripts/handoff.mk
include scripts/integration.mk
include formal/part.mk
include formal/top.mk
include formal/kernel.mk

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
# Everything
# ----------------------------------------------------------------------------

all: synth equiv layout

ci:
	bash scripts/ci.sh

# Rebuilds every level to GDS, runs the sign-off command at each level and the
# project's own checks; SIGNOFF_FLAGS=--record renews runs/signoff.csv, and
# RUN_NAME names the run in the datasheet's generated figures.
signoff:
	THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" RUN_NAME="$(RUN_NAME)" bash scripts/signoff.sh

.PHONY: all bench bench-part bench-top ci handoff signoff FORCE
