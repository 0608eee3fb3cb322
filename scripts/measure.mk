# ----------------------------------------------------------------------------
# measure.mk: flat timing, clock targets and H-tree across both levels
# ----------------------------------------------------------------------------

-include tools/measure_tools.mk

OPENROAD ?= openroad
BUILD    ?= build
THREADS  ?= 4

# openroad extracts. Without the tool include OpenSTA times, since openroad's
# own hierarchical link left boundary nets partly annotated. OpenSTA does the
# same on routed parasitics, so that its session stops at the annotation check.
MEASURE_LAYOUT_TOOL ?= $(OPENROAD) -no_init -exit
MEASURE_TIMER       ?= sta -no_init -exit

MEASURE_DIR      ?= $(BUILD)/measure
PART_MEASURE_PNR ?= $(BUILD)/hge_part/pnr
TOP_MEASURE_PNR  ?= $(BUILD)/hge_top/pnr
SIGNOFF_RUNS     ?= $(BUILD)/signoff
MEASURE_CORNERS  ?= slow fast

# ----------------------------------------------------------------------------
# Database of each level
# ----------------------------------------------------------------------------

# Each level is measured on its latest database: the sign-off run's netlist
# and extracted parasitics, else the last layout stage that wrote both its
# DEF and its netlist. A routed stage is extracted, a placed one gets the
# placement estimate.
LAYOUT_STAGES ?= 6_final 6_route 5_cts 4_place
ROUTED_STAGES ?= 6_final 6_route
TREED_STAGES  ?= 6_final 6_route 5_cts signoff

# A sign-off run keeps its outputs under OUT/, or right in its folder.
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
signoff_file = $(firstword $(wildcard $(foreach name,$(2),$(SIGNOFF_RUNS)/$(1)/OUT/$(name) $(SIGNOFF_RUNS)/$(1)/$(name))))
signoff_spef = $(call signoff_file,$(1),parasitics/$(call corner_tag,$(2)).spef parasitics/$(2).spef)
signoff_netlist = $(call signoff_file,$(1),layout/final.v)
signoff_ready = $(and $(call signoff_netlist,$(1)),$(call signoff_spef,$(1),slow),$(call signoff_spef,$(1),fast),signoff)
level_stage = $(or $(call signoff_ready,$(1)), \
                   $(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(and $(wildcard $(2)/$(stage).def),$(wildcard $(2)/$(stage).v)),$(stage)))))

PART_STAGE ?= $(call level_stage,hge_part,$(PART_MEASURE_PNR))
TOP_STAGE  ?= $(call level_stage,hge_top,$(TOP_MEASURE_PNR))

level_netlist = $(if $(filter signoff,$(2)),$(call signoff_netlist,$(1)),$(3)/$(2).v)
level_spef    = $(if $(filter signoff,$(2)),$(call signoff_spef,$(1),$(4)),$(MEASURE_DIR)/$(1)/$(2).spef)

# A netlist or SPEF given on the command line stands in for the database's,
# at every corner.
MEASURE_PART_NETLIST ?= $(call level_netlist,hge_part,$(PART_STAGE),$(PART_MEASURE_PNR))
MEASURE_TOP_NETLIST  ?= $(call level_netlist,hge_top,$(TOP_STAGE),$(TOP_MEASURE_PNR))
MEASURE_PART_SPEF    ?=
MEASURE_TOP_SPEF     ?=
part_spef_used = $(or $(MEASURE_PART_SPEF),$(call level_spef,hge_part,$(PART_STAGE),,$(1)))
top_spef_used  = $(or $(MEASURE_TOP_SPEF),$(call level_spef,hge_top,$(TOP_STAGE),,$(1)))

# Latencies mean something only once both levels have a tree.
MEASURE_CLOCKS ?= $(if $(and $(filter $(TREED_STAGES),$(PART_STAGE)),$(filter $(TREED_STAGES),$(TOP_STAGE))),propagated,ideal)

# ----------------------------------------------------------------------------
# Parasitics of the layout stages
# ----------------------------------------------------------------------------

# $(1) DEF, $(2) SPEF, $(3) stage, $(4) further settings
define level_parasitics
	mkdir -p $(@D)
	DEF=$(1) SPEF=$(2) PARASITICS=$(if $(filter $(ROUTED_STAGES),$(3)),extraction,placement) $(4) \
	  THREADS=$(THREADS) $(MEASURE_LAYOUT_TOOL) scripts/level_parasitics.tcl > $(2:.spef=.log) 2>&1 \
	  || (tail -20 $(2:.spef=.log); false)
endef

$(MEASURE_DIR)/hge_part/%.spef: $(PART_MEASURE_PNR)/%.def scripts/level_parasitics.tcl scripts/measure_views.tcl
	$(call level_parasitics,$<,$@,$*)

$(MEASURE_DIR)/hge_top/%.spef: $(TOP_MEASURE_PNR)/%.def scripts/level_parasitics.tcl scripts/measure_views.tcl
	$(call level_parasitics,$<,$@,$*,PART_LEF=$(PART_MEASURE_PNR)/hge_part.lef \
	  PART_LIB=$(PART_MEASURE_PNR)/hge_part_slow.lib)

MEASURE_SPEFS = $(sort $(foreach corner,$(MEASURE_CORNERS), \
                  $(call level_spef,hge_part,$(PART_STAGE),,$(corner)) \
                  $(call level_spef,hge_top,$(TOP_STAGE),,$(corner))))

measure-parasitics: $(filter $(MEASURE_DIR)/%,$(MEASURE_SPEFS))

measure-source:
	@echo "hge_part: $(or $(PART_STAGE),none) $(MEASURE_PART_NETLIST) $(call part_spef_used,slow)"
	@echo "hge_top:  $(or $(TOP_STAGE),none) $(MEASURE_TOP_NETLIST) $(call top_spef_used,slow)"
	@echo "clocks:   $(MEASURE_CLOCKS)"

# The partition's files at one corner, one a line, for scripts that copy them
measure-part-files:
	@echo $(MEASURE_PART_NETLIST)
	@echo $(call part_spef_used,$(firstword $(MEASURE_CORNERS)))

# ----------------------------------------------------------------------------
# Flat timing and clock targets
# ----------------------------------------------------------------------------

# $(1) script, $(2) corner, $(3) log name, $(4) further settings. Every corner
# runs, and the target fails afterwards if any of them failed.
define flat_session
	PART_NETLIST=$(MEASURE_PART_NETLIST) TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  PART_SPEF=$(call part_spef_used,$(2)) TOP_SPEF=$(call top_spef_used,$(2)) \
	  CORNER=$(2) THREADS=$(THREADS) REPORT=$(MEASURE_DIR)/$(3).rpt $(4) \
	  $(MEASURE_TIMER) $(1) > $(MEASURE_DIR)/$(3).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|FLAT|CLOCK|MEASURE|PATHCLASS|PORTPATH|HTREE|SRAMLEAD|corner|skew|no clock)' $(MEASURE_DIR)/$(3).log \
	  || tail -n 20 $(MEASURE_DIR)/$(3).log; \
	[ $$status -eq 0 ] || failed=1;
endef

# Each corner also writes the worst path of every path class and partition
# port group. The ten classes times setup and hold make twenty lines.
PATH_CLASS_LINES ?= 20

flat-timing: measure-parasitics
	@test -n "$(PART_STAGE)" -a -n "$(TOP_STAGE)" || { echo "MEASURE ERROR: a level has no database"; exit 2; }
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/flat_paths_$(corner).rpt)
	@echo "flat timing on hge_part $(PART_STAGE), hge_top $(TOP_STAGE), clocks $(MEASURE_CLOCKS)"
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(call flat_session,scripts/flat_timing.tcl,$(corner),flat_timing_$(corner), \
	  CLOCKS=$(MEASURE_CLOCKS) PATHS_REPORT=$(MEASURE_DIR)/flat_paths_$(corner).rpt)) \
	for corner in $(MEASURE_CORNERS); do \
	  lines=$$(grep -c '^PATHCLASS ' $(MEASURE_DIR)/flat_paths_$$corner.rpt 2>/dev/null); \
	  if [ "$${lines:-0}" -ne $(PATH_CLASS_LINES) ]; then \
	    echo "FLAT PATHS FAIL corner $$corner: $${lines:-0} path class lines, $(PATH_CLASS_LINES) expected"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# A limit on clock-path slew in any constraint file adds the shift mode.
CLOCK_SLEW_SDCS  := $(shell grep -l -E '^[[:space:]]*set_max_transition.*-clock_path' constraints/*.sdc 2>/dev/null)
CLOCK_MODES      ?= func $(if $(CLOCK_SLEW_SDCS),shift)
CLOCK_CHECKS     ?= all

clock-targets: measure-parasitics
	@test -n "$(PART_STAGE)" -a -n "$(TOP_STAGE)" || { echo "MEASURE ERROR: a level has no database"; exit 2; }
	@mkdir -p $(MEASURE_DIR)
	@echo "clock targets on hge_part $(PART_STAGE), hge_top $(TOP_STAGE)"
	@failed=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call flat_session,scripts/clock_targets.tcl,$(corner),clock_targets_$(mode)_$(corner), \
	    MODE=$(mode) CHECKS=$(CLOCK_CHECKS)))) \
	exit $$failed

# ----------------------------------------------------------------------------
# H-tree arrivals
# ----------------------------------------------------------------------------

htree-report: measure-parasitics
	@test -n "$(PART_STAGE)" -a -n "$(TOP_STAGE)" || { echo "MEASURE ERROR: a level has no database"; exit 2; }
	@test "$(MEASURE_CLOCKS)" = propagated || { echo "MEASURE ERROR: a level has no clock tree"; exit 2; }
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/htree_$(corner).rpt)
	@echo "H-tree report on hge_part $(PART_STAGE), hge_top $(TOP_STAGE)"
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(call flat_session,scripts/htree_report.tcl,$(corner),htree_$(corner))) \
	exit $$failed

# ----------------------------------------------------------------------------
# Top grid drop at the partitions' pins
# ----------------------------------------------------------------------------

# The sign-off command draws each partition's power at one node, so the drop
# of the top's upper grid under the partitions is also solved here with each
# partition's load spread over its supply vias. The load is the top's own
# configuration's (macro_mw.hge_part), the top's instances draw their power
# from the top's sign-off run, and the model is compared with that run's
# drop at the top's own cells in the spine.
TOP_IR_DEF   ?= $(TOP_MEASURE_PNR)/6_final.def
TOP_IR_LOAD  ?= signoff/hge_top_load.toml
TOP_IR_LIMIT ?= 1.5

partition_ir = python3 scripts/partition_ir.py $(TOP_IR_DEF) $(PART_MEASURE_PNR)/hge_part.lef \
  signoff/hge_top_bumps.toml $(1) $(SIGNOFF_RUNS)/hge_top/power/instances.tsv $(TOP_IR_LIMIT) \
  $(SIGNOFF_RUNS)/hge_top/ir

partition-ir:
	@mkdir -p $(MEASURE_DIR)
	@$(call partition_ir,$(TOP_IR_LOAD)) | tee $(MEASURE_DIR)/partition_ir.rpt; exit $${PIPESTATUS[0]}

# The model must fail on a wrong load: each partition at its whole sign-off
# power (the SRAM models' Liberty power included), the command's default.
partition-ir-bad-load:
	@mkdir -p $(MEASURE_DIR)
	@python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  print("macro_mw.hge_part = %.3f" % (power["value"] if isinstance(power, dict) else power))' \
	  $(SIGNOFF_RUNS)/hge_part/report.json > $(MEASURE_DIR)/hge_top_load_liberty.toml
	@$(call partition_ir,$(MEASURE_DIR)/hge_top_load_liberty.toml) > $(MEASURE_DIR)/partition_ir_bad_load.rpt; \
	  status=$$?; grep -E '^(loads|PASS|FAIL|PARTITION)' $(MEASURE_DIR)/partition_ir_bad_load.rpt; \
	  if [ $$status -eq 1 ]; then echo "partition-ir-bad-load: the model fails on the wrong load, as it must"; \
	  else echo "partition-ir-bad-load: the model did not fail on the wrong load (exit $$status)"; exit 1; fi

# Both run, so that a timing miss does not hide the clock figures.
measure:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-targets || status=1; \
	exit $$status

.PHONY: measure measure-parasitics measure-source measure-part-files flat-timing clock-targets htree-report \
        partition-ir partition-ir-bad-load
