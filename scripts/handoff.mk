# ----------------------------------------------------------------------------
# handoff.mk: views that chip integration receives
# ----------------------------------------------------------------------------

OPENROAD ?= openroad
STA      ?= sta
PYTHON   ?= python3
BUILD    ?= build
THREADS  ?= 4

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LOG_DIR ?= $(BUILD)/handoff-logs
HANDOFF_LEVELS  := hge_part hge_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA      = $(STA) -no_init -no_splash -threads $(THREADS) -exit

# ASAP7 ships one set of extraction rules for every corner, so the three
# SPEF files of a level hold the same parasitics and differ only in name and
# date. The manifest says so.
HANDOFF_RULES_slow    ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_RULES_typical ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_RULES_fast    ?= $(ASAP7_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Layout outputs
# ----------------------------------------------------------------------------

# The hand-off packs each layout as it was built. Its files are named by
# absolute path, which no layout rule matches, so the hand-off never starts a
# layout stage and a missing file stops it.
built_hge_part = $(abspath $(PART_DIR)/$(1))
built_hge_top  = $(abspath $(TOP_DIR)/$(1))

HANDOFF_DEF_hge_part      := $(call built_hge_part,6_route.def)
HANDOFF_DEF_hge_top       := $(call built_hge_top,6_final.def)
HANDOFF_GDS_hge_part      := $(call built_hge_part,hge_part.gds)
HANDOFF_GDS_hge_top       := $(call built_hge_top,6_final.gds)
HANDOFF_PART_LEF_hge_part :=
HANDOFF_PART_LEF_hge_top  := $(call built_hge_part,hge_part.lef)
HANDOFF_PART_LIB_hge_part :=
HANDOFF_PART_LIB_hge_top  := $(abspath $(HANDOFF_DIR)/lib)/hge_part_CORNER.lib

HANDOFF_SCRIPTS = $(call sig,scripts/handoff_views.tcl $(1))

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------

# Hand-off file, its source
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES   += $(HANDOFF_DIR)/$(1)
HANDOFF_ORIGINS += $(1)=$(2)
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,gds/$(level).gds,$(HANDOFF_GDS_$(level)))) \
  $(eval $(call handoff_copy,lef/$(level).lef,$(call built_$(level),$(level).lef))) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,lib/$(level)_$(corner).lib,$(call built_$(level),$(level)_$(corner).lib)))))

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# One netlist for timing without fill, decap and tap cells, and one with every
# cell and the supply pins.
define handoff_netlist
$(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/netlist/$(1)_physical.v &: $(HANDOFF_DEF_$(1)) $(HANDOFF_PART_LEF_$(1)) \
    $(call HANDOFF_SCRIPTS,scripts/handoff_layout.tcl)
	@mkdir -p $$(@D) $(HANDOFF_LOG_DIR)
	LEVEL=$(1) STEP=netlist DEF=$(HANDOFF_DEF_$(1)) PART_LEF=$(HANDOFF_PART_LEF_$(1)) \
	  NETLIST=$(HANDOFF_DIR)/netlist/$(1).v PHYSICAL_NETLIST=$(HANDOFF_DIR)/netlist/$(1)_physical.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF_LOG_DIR)/$(1)_netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG_DIR)/$(1)_netlist.log; false)
HANDOFF_FILES   += $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/netlist/$(1)_physical.v
HANDOFF_ORIGINS += netlist/$(1).v=$(HANDOFF_DEF_$(1)) netlist/$(1)_physical.v=$(HANDOFF_DEF_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each corner is extracted in a session of its own from the routed layout,
# because extraction changes the wires that a second run would read.
define handoff_parasitics
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(HANDOFF_DEF_$(1)) $(HANDOFF_PART_LEF_$(1)) $(HANDOFF_RULES_$(2)) \
    $(call HANDOFF_SCRIPTS,scripts/handoff_layout.tcl)
	@mkdir -p $$(@D) $(HANDOFF_LOG_DIR)
	LEVEL=$(1) STEP=parasitics CORNER=$(2) DEF=$(HANDOFF_DEF_$(1)) PART_LEF=$(HANDOFF_PART_LEF_$(1)) \
	  RULES=$(HANDOFF_RULES_$(2)) SPEF=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF_LOG_DIR)/$(1)_spef_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG_DIR)/$(1)_spef_$(2).log; false)
HANDOFF_FILES   += $(HANDOFF_DIR)/spef/$(1)_$(2).spef
HANDOFF_ORIGINS += spef/$(1)_$(2).spef=$(HANDOFF_DEF_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's constraints are read on the hand-off netlist and parasitics
# of every corner and written back with each value expanded. A fresh session
# that reads no project file then loads the result and must write it back
# with the same lines, and it may source nothing.
define handoff_constraints
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(call sig,constraints/$(1)_$(2).sdc constraints/$(1)_common.sdc) \
    $(HANDOFF_DIR)/netlist/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) \
    $(if $(HANDOFF_PART_LIB_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/hge_part_$(corner).lib)) \
    $(call HANDOFF_SCRIPTS,scripts/handoff_sdc.tcl)
	@mkdir -p $$(@D) $(HANDOFF_LOG_DIR)
	LEVEL=$(1) STEP=write NETLIST=$(HANDOFF_DIR)/netlist/$(1).v PART_LIB=$(HANDOFF_PART_LIB_$(1)) \
	  SPEF=$(HANDOFF_DIR)/spef/$(1)_CORNER.spef PROJECT_SDC=constraints/$(1)_$(2).sdc SDC=$$@.new \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/$(1)_sdc_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG_DIR)/$(1)_sdc_$(2).log; false)
	! grep -n -E '^\s*source|/opt/signoff' $$@.new
	cd $(HANDOFF_LOG_DIR) && LEVEL=$(1) STEP=alone NETLIST=$(abspath $(HANDOFF_DIR)/netlist/$(1).v) \
	  PART_LIB=$(HANDOFF_PART_LIB_$(1)) SDC=$(abspath $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc).new \
	  ROUND_TRIP=$(1)_$(2)_round_trip.sdc \
	  $(HANDOFF_STA) $(abspath scripts/handoff_sdc.tcl) > $(1)_sdc_$(2)_alone.log 2>&1 \
	  || (tail -20 $(1)_sdc_$(2)_alone.log; false)
	diff <(sort -u $$@.new) <(sort -u $(HANDOFF_LOG_DIR)/$(1)_$(2)_round_trip.sdc)
	mv $$@.new $$@
HANDOFF_FILES   += $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc
HANDOFF_ORIGINS += sdc/$(1)_$(2).sdc=constraints/$(1)_$(2).sdc
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Size, checksum, content and source of every file, and the layout and
# sign-off run that each source belongs to.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

$(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/SHA256SUMS &: $(HANDOFF_FILES) $(call sig,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  --rules $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_RULES_$(corner))) \
	  --origins $(HANDOFF_ORIGINS)

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@echo "hand-off views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Timing of the hand-off views
# ----------------------------------------------------------------------------

# The top's views are timed afresh at each corner in the functional mode and
# compared with the figures of the top's last sign-off run. The inputs can be
# pointed elsewhere to check the comparison itself.
VIEWS_NETLIST      ?= $(HANDOFF_DIR)/netlist/hge_top.v
VIEWS_SPEF         ?= $(HANDOFF_DIR)/spef/hge_top_CORNER.spef
VIEWS_SDC          ?= $(HANDOFF_DIR)/sdc/hge_top_func.sdc
VIEWS_PART_LIB     ?= $(HANDOFF_DIR)/lib/hge_part_CORNER.lib
VIEWS_REPORT       ?= $(HANDOFF_SIGNOFF)/hge_top/report.json
VIEWS_TOLERANCE_PS ?= 5

define views_corner
	LEVEL=hge_top CORNER=$(1) NETLIST=$(VIEWS_NETLIST) SDC=$(VIEWS_SDC) PART_LIB=$(VIEWS_PART_LIB) \
	  SPEF=$(subst CORNER,$(1),$(VIEWS_SPEF)) \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_LOG_DIR)/views_$(1).log 2>&1 \
	  || (tail -5 $(HANDOFF_LOG_DIR)/views_$(1).log; false)

endef

views-timing: $(HANDOFF_DIR)/MANIFEST.tsv
	cd $(HANDOFF_DIR) && sha256sum --check --quiet SHA256SUMS
	@mkdir -p $(HANDOFF_LOG_DIR)
	rm -f $(HANDOFF_LOG_DIR)/views_*.log
	$(foreach corner,$(HANDOFF_CORNERS),$(call views_corner,$(corner)))
	$(PYTHON) scripts/handoff_compare.py --report $(VIEWS_REPORT) --mode func \
	  --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--views $(corner)=$(HANDOFF_LOG_DIR)/views_$(corner).log)

.PHONY: handoff views-timing
