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


# ----------------------------------------------------------------------------
# Kernel store write data
# ----------------------------------------------------------------------------

# The write data of the kernel macros is constrained as a two-cycle path. The
# proof shows that its sources never change in the cycle before a write, on
# the RTL and, as a check of the proof itself, fails on a copy whose row
# registers load in every cycle.
KERNEL_WRITE_DIR ?= $(BUILD)/formal/kernel_write

kernel-write-proof:
	mkdir -p $(KERNEL_WRITE_DIR)
	@timeout 1800 $(SBY) -f -d $(KERNEL_WRITE_DIR)/rtl formal/kernel_write/kernel_write.sby \
	  > $(KERNEL_WRITE_DIR)/rtl.log 2>&1; \
	result=$$(cut -d " " -f 1 $(KERNEL_WRITE_DIR)/rtl/status 2>/dev/null); \
	if [ "$$result" = "PASS" ]; then \
	  echo "PROOF PASS kernel_write"; \
	else \
	  echo "PROOF FAIL kernel_write ($${result:-no result}, see $(KERNEL_WRITE_DIR)/rtl.log)"; \
	  exit 1; \
	fi

kernel-write-fault:
	mkdir -p $(KERNEL_WRITE_DIR)/fault/rtl/top
	sed 's/assign row_load\[h\]    = read_valid && /assign row_load[h]    = 1'"'"'b1 || /' \
	  rtl/top/hge_kernel.sv > $(KERNEL_WRITE_DIR)/fault/rtl/top/hge_kernel.sv
	@if cmp -s rtl/top/hge_kernel.sv $(KERNEL_WRITE_DIR)/fault/rtl/top/hge_kernel.sv; then \
	  echo "FAULT NOT MADE kernel_write"; exit 1; fi
	sed 's#^rtl/top/hge_kernel.sv#$(KERNEL_WRITE_DIR)/fault/rtl/top/hge_kernel.sv#' \
	  formal/kernel_write/kernel_write.sby > $(KERNEL_WRITE_DIR)/fault/kernel_write.sby
	@timeout 1800 $(SBY) -f -d $(KERNEL_WRITE_DIR)/fault/run $(KERNEL_WRITE_DIR)/fault/kernel_write.sby \
	  > $(KERNEL_WRITE_DIR)/fault.log 2>&1; \
	result=$$(cut -d " " -f 1 $(KERNEL_WRITE_DIR)/fault/run/status 2>/dev/null); \
	if [ "$$result" = "FAIL" ]; then \
	  echo "PROOF FAILS AS IT MUST kernel_write on row registers loaded in every cycle"; \
	else \
	  echo "PROOF FAULT MISSED kernel_write ($${result:-no result}, see $(KERNEL_WRITE_DIR)/fault.log)"; \
	  exit 1; \
	fi

.PHONY: mutant-proofs-top kernel-write-proof kernel-write-fault
