# ----------------------------------------------------------------------------
# part.mk: proofs for the partition's surviving mutants
# ----------------------------------------------------------------------------

BUILD          ?= build
PART_PROOF_DIR := $(BUILD)/formal/part_mutants

# splat clock gate test enable, as configuration:task
PART_PROOFS := point_gate:start point_gate:point splat_gate:hold splat_gate:lane splat_gate:xbar

# Each task runs on its own and passes only when the solver returns PASS. A
# failure, a time-out or an unknown result fails the target.
mutant-proofs-part:
	@mkdir -p $(PART_PROOF_DIR)
	@failed=0; \
	for proof in $(PART_PROOFS); do \
	  config=$${proof%%:*}; \
	  task=$${proof##*:}; \
	  work=$(PART_PROOF_DIR)/$${config}_$$task; \
	  start=$$(date +%s); \
	  timeout 1800 sby -f -d $$work formal/part_mutants/$$config.sby $$task > $$work.log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  echo "$$config $$task: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s"; \
	  if [ "$$verdict" != PASS ]; then failed=1; fi; \
	done; \
	exit $$failed

.PHONY: mutant-proofs-part
