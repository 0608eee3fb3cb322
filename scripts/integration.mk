# ----------------------------------------------------------------------------
# integration.mk: datasheet checks and measured figures
# ----------------------------------------------------------------------------

PYTHON  ?= $(or $(PYTHON_EXE),python3)
BUILD   ?= build

INTEGRATION_DIR ?= $(BUILD)/integration

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Any netlist of a level serves, since only its ports are read. The timer
# runs on one thread.
PART_BUDGET_NETLIST ?= $(firstword $(wildcard $(BUILD)/hge_part/synth/hge_part.v $(BUILD)/hge_part/pnr/6_route.v))
TOP_BUDGET_NETLIST  ?= $(firstword $(wildcard $(BUILD)/hge_top/synth/hge_top.v $(BUILD)/hge_top/pnr/6_final.v))
BUDGET_DOC          ?= doc/integration.rst
BUDGET_SDC_DIR      ?= constraints

# $(1) level, $(2) netlist. Both levels run, and the target fails afterwards
# if either failed.
define port_budget_check
	if [ -z "$(2)" ]; then echo "PORT BUDGETS ERROR: no netlist of $(1); run make synth"; failed=1; \
	else $(PYTHON) scripts/port_budgets.py --level $(1) --doc $(BUDGET_DOC) --constraints $(BUDGET_SDC_DIR) \
	  --netlist $(2) --work $(INTEGRATION_DIR)/port_budgets || failed=1; fi;
endef

check-port-budgets:
	@failed=0; \
	$(call port_budget_check,hge_part,$(PART_BUDGET_NETLIST)) \
	$(call port_budget_check,hge_top,$(TOP_BUDGET_NETLIST)) \
	exit $$failed

# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------

# The figures come from the last sign-off run of each level and the flat
# measurements on it. FIGURES_COMMIT names the commit of that run.
FIGURES_COMMIT  ?=
FIGURES_RUN     ?=
FIGURES_SIGNOFF ?= $(BUILD)/signoff
FIGURES_MEASURE ?= $(BUILD)/measure
FIGURES_DEF     ?= $(FIGURES_SIGNOFF)/hge_top/layout/final.def
FIGURES_LEF     ?= $(BUILD)/hge_part/pnr/hge_part.lef
FIGURES_OUT     ?= doc/integration_figures.rst

integration-figures:
	@test -n "$(FIGURES_COMMIT)" -a -n "$(FIGURES_RUN)" || \
	  { echo "INTEGRATION FIGURES ERROR: give FIGURES_COMMIT and FIGURES_RUN of the sign-off run"; exit 2; }
	$(PYTHON) scripts/integration_figures.py --commit $(FIGURES_COMMIT) --run $(FIGURES_RUN) \
	  --signoff $(FIGURES_SIGNOFF) --measure $(FIGURES_MEASURE) --def $(FIGURES_DEF) --part-lef $(FIGURES_LEF) \
	  --out $(FIGURES_OUT)

.PHONY: check-port-budgets integration-figures
