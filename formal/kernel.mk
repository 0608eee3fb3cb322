# ----------------------------------------------------------------------------
# kernel.mk: kernel server proof against release 1.2
# ----------------------------------------------------------------------------

PYTHON                 ?= $(or $(PYTHON_EXE),python3)
SBY                    ?= sby
BUILD                  ?= build
KERNEL_EQUIV_DIR       ?= $(BUILD)/formal/kernel_equiv
KERNEL_EQUIV_CANDIDATE ?= rtl/top/hge_kernel.sv
KERNEL_EQUIV_SPLIT     ?= --slices
KERNEL_EQUIV_TIMEOUT   ?= 1800

# ----------------------------------------------------------------------------
# Job runner
# ----------------------------------------------------------------------------

# $(1) job folder, $(2) options of make_jobs.py, $(3) result every job must
# end with. A time-out, an unknown result or a tool error never matches.
define kernel_equiv_run
	@mkdir -p $(1)
	@jobs=$$($(PYTHON) formal/kernel_equiv/make_jobs.py --out $(1) $(2)) || exit 1; \
	status=0; \
	for job in $$jobs; do \
	  start=$$(date +%s); \
	  timeout $(KERNEL_EQUIV_TIMEOUT) $(SBY) -f -d $(1)/$$job $(1)/$$job.sby > $(1)/$$job.log 2>&1; \
	  result=$$(cut -d " " -f 1 $(1)/$$job/status 2>/dev/null); \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "PROOF $${result:-ERROR} $$job ($$seconds s, $(1)/$$job.log)"; \
	  if [ "$$result" != "$(3)" ]; then status=1; fi; \
	done; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Every job must end PASS. KERNEL_EQUIV_CANDIDATE=reference proves release
# 1.2 against itself, and an empty KERNEL_EQUIV_SPLIT runs a single job.
kernel-equiv:
	$(call kernel_equiv_run,$(KERNEL_EQUIV_DIR)/proof,--candidate $(KERNEL_EQUIV_CANDIDATE) $(KERNEL_EQUIV_SPLIT),PASS)

# Each damaged copy must end FAIL with a counterexample, otherwise the
# proof cannot be trusted to see that fault.
kernel-equiv-fault:
	$(call kernel_equiv_run,$(KERNEL_EQUIV_DIR)/fault_valid,--candidate $(KERNEL_EQUIV_CANDIDATE) --fault valid $(KERNEL_EQUIV_SPLIT),FAIL)
	$(call kernel_equiv_run,$(KERNEL_EQUIV_DIR)/fault_word,--candidate $(KERNEL_EQUIV_CANDIDATE) --fault word $(KERNEL_EQUIV_SPLIT),FAIL)

.PHONY: kernel-equiv kernel-equiv-fault
