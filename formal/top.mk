# ----------------------------------------------------------------------------
# top.mk: equivalence proofs of the top's surviving mutants
# ----------------------------------------------------------------------------

PYTHON          ?= $(or $(PYTHON_EXE),python3)
SBY             ?= sby
BUILD           ?= build
TOP_MUTANTS_DIR ?= $(BUILD)/formal/top_mutants
TOP_PROOFS      := apb_m2 cordic_m12 out_m100

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The mutated copies and the proof jobs are made from the current RTL at each
# run. A proof passes only when k-induction closes; a counterexample, an
# unknown result or a time-out fails the target.
mutant-proofs-top:
	$(PYTHON) formal/top_mutants/make_proofs.py --out $(TOP_MUTANTS_DIR)
	@status=0; \
	for proof in $(TOP_PROOFS); do \
	  timeout 1800 $(SBY) -f -d $(TOP_MUTANTS_DIR)/$$proof $(TOP_MUTANTS_DIR)/$$proof.sby \
	    > $(TOP_MUTANTS_DIR)/$$proof.log 2>&1; \
	  result=$$(cut -d " " -f 1 $(TOP_MUTANTS_DIR)/$$proof/status 2>/dev/null); \
	  if [ "$$result" = "PASS" ]; then \
	    echo "PROOF PASS $$proof"; \
	  else \
	    echo "PROOF FAIL $$proof ($${result:-no result}, see $(TOP_MUTANTS_DIR)/$$proof.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: mutant-proofs-top
