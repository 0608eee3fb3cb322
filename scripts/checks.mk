# ----------------------------------------------------------------------------
# checks.mk: floorplan, scan shift and reset checks
# ----------------------------------------------------------------------------

OPENROAD   ?= openroad
PYTHON     ?= $(or $(PYTHON_EXE),python3)
YOSYS      ?= yosys
BUILD      ?= build
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
ASAP7_DIR  ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed layouts
# ----------------------------------------------------------------------------

PART_CHECK_DEF ?= $(BUILD)/hge_part/pnr/4_place.def
TOP_CHECK_DEF  ?= $(BUILD)/hge_top/pnr/4_place.def
PART_CHECK_LEF ?= $(BUILD)/hge_part/pnr/hge_part.lef

# The script prints one line a check and exits non-zero on any failure.
define floorplan_check
	mkdir -p $(CHECKS_DIR)
	@LEVEL=$(1) DEF=$(2) PART_LEF=$(PART_CHECK_LEF) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/floorplan_$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(CHECKS_DIR)/floorplan_$(1).log \
	  || tail -n 20 $(CHECKS_DIR)/floorplan_$(1).log; exit $$status
endef

check-floorplan-part:
	$(call floorplan_check,hge_part,$(PART_CHECK_DEF))

check-floorplan-top:
	$(call floorplan_check,hge_top,$(TOP_CHECK_DEF))

# ----------------------------------------------------------------------------
# Spare cells of the final layouts
# ----------------------------------------------------------------------------

PART_SPARE_DEF   ?= $(or $(PART_LAST_DEF),$(BUILD)/hge_part/pnr/6_route.def)
TOP_SPARE_DEF    ?= $(or $(TOP_LAST_DEF),$(BUILD)/hge_top/pnr/6_final.def)
PART_SPARE_START ?= $(BUILD)/hge_part/pnr/4_1_spares.def
TOP_SPARE_START  ?= $(BUILD)/hge_top/pnr/4_1_spares.def

# Level, final DEF, the spare stage's DEF, the fault and the log's name
define spare_check
	mkdir -p $(CHECKS_DIR)
	@LEVEL=$(1) DEF=$(2) START_DEF=$(3) FAULT=$(4) PART_LEF=$(PART_CHECK_LEF) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_spares.tcl \
	  > $(CHECKS_DIR)/$(5).log 2>&1
endef

check-spares-part:
	$(call spare_check,hge_part,$(PART_SPARE_DEF),$(PART_SPARE_START),none,spares_hge_part) \
	  || status=$$?; grep -E '^(PASS|FAIL|SPARE|FIGURE)' $(CHECKS_DIR)/spares_hge_part.log \
	  || tail -n 20 $(CHECKS_DIR)/spares_hge_part.log; exit $${status:-0}

check-spares-top:
	$(call spare_check,hge_top,$(TOP_SPARE_DEF),$(TOP_SPARE_START),none,spares_hge_top) \
	  || status=$$?; grep -E '^(PASS|FAIL|SPARE|FIGURE)' $(CHECKS_DIR)/spares_hge_top.log \
	  || tail -n 20 $(CHECKS_DIR)/spares_hge_top.log; exit $${status:-0}

# The check must fail on a partition layout with its last group removed and
# one input left floating, and name both faults.
check-spares-fault:
	$(call spare_check,hge_part,$(PART_SPARE_DEF),$(PART_SPARE_START),group_and_input,spares_fault) \
	  && { echo "check_spares passed a damaged layout"; exit 1; } || true
	@grep -E '^(PASS|FAIL|SPARE|fault)' $(CHECKS_DIR)/spares_fault.log
	@grep -q '^FAIL  count .*missing' $(CHECKS_DIR)/spares_fault.log
	@grep -q '^FAIL  ties .*floating' $(CHECKS_DIR)/spares_fault.log
	@grep -q '^SPARE CHECK FAIL' $(CHECKS_DIR)/spares_fault.log

# ----------------------------------------------------------------------------
# Slack and router figures of the last layout stages
# ----------------------------------------------------------------------------

LAYOUT_REPORT_CASES := tests/cases/layout_reports

# Run name, case, its levels, the exit status expected, the start of a line
# that the output must hold, and the pending list. A failing case must fail on
# that line alone.
define layout_reports_case
	@$(PYTHON) scripts/layout_reports.py $(foreach level,$(3),$(LAYOUT_REPORT_CASES)/$(2)/$(level)/pnr) \
	  $(6) > $(CHECKS_DIR)/layout_reports_$(1).log 2>&1; status=$$?; \
	  sed 's/^/$(1): /' $(CHECKS_DIR)/layout_reports_$(1).log; \
	  if [ $$status -ne $(4) ]; then echo "$(1): exit $$status where $(4) was expected"; exit 1; fi; \
	  if ! grep -q '^$(5)' $(CHECKS_DIR)/layout_reports_$(1).log; then echo "$(1): no line '$(5)'"; exit 1; fi; \
	  if [ $(4) -ne 0 ] && [ $$(grep -c '^FAIL' $(CHECKS_DIR)/layout_reports_$(1).log) -ne 1 ]; then \
	    echo "$(1): more than the one failure expected"; exit 1; fi
endef

# Every case but the last lists nothing as pending. The last shows that a
# listed key passes its figure.
check-layout-reports-fault:
	mkdir -p $(CHECKS_DIR)
	$(call layout_reports_case,good,good,hge_part hge_top,0,LAYOUT REPORTS PASS,/dev/null)
	$(call layout_reports_case,part_markers,part_markers,hge_part,1,FAIL hge_part: 3 router violations in 6_route_markers.rpt,/dev/null)
	$(call layout_reports_case,part_unrouted,part_unrouted,hge_part,1,FAIL hge_part: 3 unrouted nets,/dev/null)
	$(call layout_reports_case,part_hold,part_hold,hge_part,1,FAIL hge_part: hold slack -6.4 ps,/dev/null)
	$(call layout_reports_case,part_inf_slack,part_inf_slack,hge_part,1,FAIL hge_part: setup slack: unparsed,/dev/null)
	$(call layout_reports_case,top_hold,top_hold,hge_top,1,FAIL hge_top: hold slack -25.0 ps,/dev/null)
	$(call layout_reports_case,top_no_summary,top_no_summary,hge_top,1,FAIL hge_top: unrouted nets: no report 6_route_drc.rpt,/dev/null)
	$(call layout_reports_case,top_hold_listed,top_hold,hge_top,0,PASS hge_top: hold slack -25.0 ps .*(pending hge_top:hold),$(LAYOUT_REPORT_CASES)/top_hold/pending)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Models of every flavour come from the typical Liberty views. The clock gate
# has no function there, so its own model is in tb/models. Taps and R fill come
# from the platform's empty modules, fill of the other flavours from tb/models.
CELL_MODELS  := $(CHECKS_DIR)/models/asap7_cells.v
EMPTY_CELLS  := $(ASAP7_DIR)/verilog/stdcell/empty.v tb/models/physical_cells.v
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT, \
                  $(foreach group,AO INVBUF OA SIMPLE, \
                    $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) \
                  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib))

$(CELL_MODELS):
	mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func -ignore_miss_dir \
	  -ignore_miss_data_latch $(lib);) write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

PART_SCAN_NETLIST ?= $(BUILD)/hge_part/pnr/4_place.v
TOP_SCAN_NETLIST  ?= $(BUILD)/hge_top/pnr/4_place.v

# The chain table is traced afresh on every run, because the netlist can be
# given on the command line and be older than a table left by another run.
scan-sim-part: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_part
	$(PYTHON) scripts/scan_chains.py $(PART_SCAN_NETLIST) hge_part 8 $(CHECKS_DIR)/scan_part/scan_part_chains.svh
	$(call run_bench,tb/scan/scan_part.f,+incdir+$(CHECKS_DIR)/scan_part $(CELL_MODELS) $(EMPTY_CELLS) \
	  $(PART_SCAN_NETLIST),scan_part,$(CHECKS_DIR)/scan_part/scan_part.log)

scan-sim-top: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_top
	$(PYTHON) scripts/scan_chains.py $(TOP_SCAN_NETLIST) hge_top 36 $(CHECKS_DIR)/scan_top/scan_top_chains.svh
	$(call run_bench,tb/scan/scan_top.f,+incdir+$(CHECKS_DIR)/scan_top $(CELL_MODELS) $(EMPTY_CELLS) \
	  $(TOP_SCAN_NETLIST),scan_top,$(CHECKS_DIR)/scan_top/scan_top.log)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# A file of the same name in XCHECK_PATCHED stands in for the RTL file.
XCHECK_PATCHED ?=
# The reset bypass came after the file list and holds kit cells, whose models
# are made from the Liberty views.
XCHECK_SOURCES := $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lib/rst_bypass.sv
XCHECK_RTL = $(foreach file,$(XCHECK_SOURCES), \
               $(or $(if $(XCHECK_PATCHED),$(wildcard $(XCHECK_PATCHED)/$(notdir $(file)))),$(file)))

xcheck: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	$(call run_bench,tb/xcheck_top.f,$(strip $(XCHECK_RTL)) $(CELL_MODELS),xcheck_top,$(CHECKS_DIR)/xcheck.log)

# ----------------------------------------------------------------------------
# Power intent checks against mutants
# ----------------------------------------------------------------------------

# The sign-off mutation check simulates a flattened model, to which the power
# intent checks bound into the partition's modules cannot attach, so its
# mutants 98 and 99 are made here in copies of the RTL and must fail them.
power-mutants: $(CELL_MODELS)
	bash scripts/power_mutants.sh $(CHECKS_DIR)/power_mutants $(CELL_MODELS) $(SIM_TOP_COMMAND)

.PHONY: check-spares-part check-spares-top check-spares-fault check-layout-reports-fault check-floorplan-part check-floorplan-top scan-sim-part scan-sim-top xcheck power-mutants

include tools/sim_checks.mk
