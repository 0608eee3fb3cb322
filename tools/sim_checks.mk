# ----------------------------------------------------------------------------
# sim_checks.mk: simulator command for the layout and reset checks
# ----------------------------------------------------------------------------

SIM     ?= poppy
SEED    ?= 1
THREADS ?= 4

# A bench run: file list, further sources, top module, log. The simulator
# starts every register at X and exits non-zero on $error.
define run_bench
	@$(SIM) sim -f $(1) $(2) --top $(3) --seed $(SEED) --threads $(THREADS) > $(4) 2>&1; \
	status=$$?; grep -v '^ *$$' $(4) | tail -n 48; exit $$status
endef

# The simulator's command up to the name of the top module, for scripts that
# add the top, the sources and plusargs themselves.
SIM_TOP_COMMAND = $(SIM) sim --seed $(SEED) --threads $(THREADS) --top
