# ----------------------------------------------------------------------------
# tools.mk: synthesis, simulation and equivalence commands
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
TCLSH    ?= tclsh
THREADS  ?= 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
ASAP7_DIR      ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  ?= $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR  ?= $(ASAP7_DIR)/lef

VT_FLAVOURS    := RVT LVT SLVT
CELL_GROUPS    := AO INVBUF OA SIMPLE
MACROS         := fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32

# Standard cells at SS in every flavour, macros last
SS_LIBS := $(foreach vt,$(VT_FLAVOURS), \
             $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
             $(foreach group,$(CELL_GROUPS), \
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_[LR]_1x_*.lef) \
              $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_*.lef) \
              $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SYNTH_RC   := $(ASAP7_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The top level reads the partition as a black box, so only its own file.
PKG_RTL   ?= rtl/hge_pkg.sv
LIB_RTL   ?= $(sort $(wildcard rtl/lib/*.sv))
PART_RTL  ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL   ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/part/hge_part.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

BUILD        ?= build
SYNTH_SCRIPT ?= tools/synth.tcl

SYNTH_ENV = SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
            SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_RC="$(SYNTH_RC)" \
            SYNTH_THREADS=$(THREADS)

# Each run reads a copy of the RTL, so that files edited during the run can't
# make the netlist and the equivalence reference disagree.
$(BUILD)/hge_part/synth/hge_part.v: $(call sig,$(PART_RTL) $(SYNTH_SCRIPT) \
                                    constraints/hge_part_func.sdc constraints/hge_part_common.sdc)
	rm -rf $(BUILD)/hge_part/synth $(BUILD)/hge_part/rtl
	mkdir -p $(BUILD)/hge_part/synth $(BUILD)/hge_part/rtl
	cp --parents $(PART_RTL) $(BUILD)/hge_part/rtl/
	@echo "synthesis of hge_part, log in $(BUILD)/hge_part/synth.log"
	@$(SYNTH_ENV) SYNTH_RESETS=rst_n \
	  $(SYNTH) $(SYNTH_SCRIPT) hge_part $(BUILD)/hge_part/synth $(addprefix $(BUILD)/hge_part/rtl/,$(PART_RTL)) \
	  > $(BUILD)/hge_part/synth.log 2>&1 || (tail -20 $(BUILD)/hge_part/synth.log; false)

$(BUILD)/hge_top/synth/hge_top.v: $(call sig,$(TOP_RTL) $(SYNTH_SCRIPT) \
                                  constraints/hge_top_func.sdc constraints/hge_top_common.sdc)
	rm -rf $(BUILD)/hge_top/synth $(BUILD)/hge_top/rtl
	mkdir -p $(BUILD)/hge_top/synth $(BUILD)/hge_top/rtl
	cp --parents $(TOP_RTL) $(BUILD)/hge_top/rtl/
	@echo "synthesis of hge_top, log in $(BUILD)/hge_top/synth.log"
	@$(SYNTH_ENV) SYNTH_BLACKBOXES=hge_part \
	  $(SYNTH) $(SYNTH_SCRIPT) hge_top $(BUILD)/hge_top/synth $(addprefix $(BUILD)/hge_top/rtl/,$(TOP_RTL)) \
	  > $(BUILD)/hge_top/synth.log 2>&1 || (tail -20 $(BUILD)/hge_top/synth.log; false)

synth-part: $(BUILD)/hge_part/synth/hge_part.v
synth-top: $(BUILD)/hge_top/synth/hge_top.v
synth: synth-part synth-top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder, so
# it runs in the level's real build folder on the synthesis outputs below it.
equiv-part: LEVEL = hge_part
equiv-part: EQUIV_CLOCKS = clk
equiv-part: $(BUILD)/hge_part/synth/hge_part.v

equiv-top: LEVEL = hge_top
equiv-top: EQUIV_CLOCKS = clk pclk
equiv-top: $(BUILD)/hge_top/synth/hge_top.v

equiv-part equiv-top:
	mkdir -p $(BUILD)/$(LEVEL)/equiv
	@$(TCLSH) tools/equiv.tcl $(BUILD)/$(LEVEL) $(LEVEL) "$(EQUIV_CLOCKS)" $(THREADS) \
	  $(SS_LIBS) $(MACRO_LIBS) > $(BUILD)/$(LEVEL)/equiv/job.yaml
	cd "$$(realpath $(BUILD)/$(LEVEL))" && $(EQUIV) --config equiv/job.yaml \
	  > equiv/equiv.log 2>&1 || (tail -5 equiv/equiv.log; false)
	tail -1 $(BUILD)/$(LEVEL)/equiv/equiv.log

equiv: equiv-part equiv-top

# ----------------------------------------------------------------------------
# Equivalence of the layout netlists
# ----------------------------------------------------------------------------

# The last netlist of each layout flow against the level's synthesized
# netlist, register by register; make equiv proves that netlist against the
# RTL. The scan outputs carry the stitched chains, which synthesis ties low,
# so they are taken off both sides and the scan enable is held low.
LAYOUT_EQUIV_SCRIPT ?= tools/equiv_layout.tcl
LAYOUT_EQUIV_REMOVE ?= scan_out
LAYOUT_EQUIV_HOLD   ?= scan_en
PHYSICAL_CELLS      ?= TAPCELL_* FILLER* DECAP*

# The layout include names the last netlists after this file is read, so the
# prerequisites below are expanded a second time. No rule in the includes
# writes $$ in its prerequisites, which this would change.
.SECONDEXPANSION:

equiv-layout-part: LEVEL = hge_part
equiv-layout-part: EQUIV_CLOCKS = clk
equiv-layout-part: LAYOUT_NETLIST = $(PART_LAST_NETLIST)
equiv-layout-part: $(BUILD)/hge_part/synth/hge_part.v $$(PART_LAST_NETLIST)

equiv-layout-top: LEVEL = hge_top
equiv-layout-top: EQUIV_CLOCKS = clk pclk
equiv-layout-top: LAYOUT_NETLIST = $(TOP_LAST_NETLIST)
equiv-layout-top: $(BUILD)/hge_top/synth/hge_top.v $$(TOP_LAST_NETLIST)

# The fault runs damage a copy of each level's netlist and pass only when the
# checker finds the difference (exit 1). No answer or a refusal fails.
equiv-layout-fault-part: LEVEL = hge_part
equiv-layout-fault-part: EQUIV_CLOCKS = clk
equiv-layout-fault-part: LAYOUT_NETLIST = $(PART_LAST_NETLIST)
equiv-layout-fault-part: FAULT = 1
equiv-layout-fault-part: $(BUILD)/hge_part/synth/hge_part.v $$(PART_LAST_NETLIST)

equiv-layout-fault-top: LEVEL = hge_top
equiv-layout-fault-top: EQUIV_CLOCKS = clk pclk
equiv-layout-fault-top: LAYOUT_NETLIST = $(TOP_LAST_NETLIST)
equiv-layout-fault-top: FAULT = 1
equiv-layout-fault-top: $(BUILD)/hge_top/synth/hge_top.v $$(TOP_LAST_NETLIST)

LAYOUT_EQUIV_DIR = $(BUILD)/$(LEVEL)/$(LAYOUT_EQUIV_FOLDER)
LAYOUT_EQUIV_FOLDER = $(if $(FAULT),equiv_fault,equiv_layout)

define layout_equiv_job
	rm -rf $(LAYOUT_EQUIV_DIR)
	mkdir -p $(LAYOUT_EQUIV_DIR)
	@$(TCLSH) $(LAYOUT_EQUIV_SCRIPT) -level_dir $(BUILD)/$(LEVEL) -top $(LEVEL) \
	  -golden $(BUILD)/$(LEVEL)/synth/$(LEVEL).v -netlist $(LAYOUT_NETLIST) \
	  -folder $(LAYOUT_EQUIV_FOLDER) -fault $(if $(FAULT),1,0) \
	  -clocks "$(EQUIV_CLOCKS)" -threads $(THREADS) -remove "$(LAYOUT_EQUIV_REMOVE)" \
	  -hold "$(LAYOUT_EQUIV_HOLD)" -physical "$(PHYSICAL_CELLS)" -- $(SS_LIBS) $(MACRO_LIBS) \
	  > $(LAYOUT_EQUIV_DIR)/job.yaml
endef

equiv-layout-part equiv-layout-top:
	$(layout_equiv_job)
	cd "$$(realpath $(BUILD)/$(LEVEL))" && $(EQUIV) --config $(LAYOUT_EQUIV_FOLDER)/job.yaml \
	  > $(LAYOUT_EQUIV_FOLDER)/equiv.log 2>&1 || (tail -5 $(LAYOUT_EQUIV_FOLDER)/equiv.log; false)
	tail -1 $(LAYOUT_EQUIV_DIR)/equiv.log

equiv-layout-fault-part equiv-layout-fault-top:
	$(layout_equiv_job)
	@cd "$$(realpath $(BUILD)/$(LEVEL))"; \
	  $(EQUIV) --config $(LAYOUT_EQUIV_FOLDER)/job.yaml > $(LAYOUT_EQUIV_FOLDER)/equiv.log 2>&1; \
	  status=$$?; tail -1 $(LAYOUT_EQUIV_FOLDER)/equiv.log; \
	  if [ $$status -ne 1 ]; then echo "damaged netlist not found different (exit $$status)"; exit 1; fi

equiv-layout: equiv-layout-part equiv-layout-top
equiv-layout-fault: equiv-layout-fault-part equiv-layout-fault-top

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# A testbench run: make sim SIM_FILES=tb/NAME.f SIM_TOP=NAME SEED=1
SIM_FILES ?=
SIM_TOP   ?= tb
SEED      ?= 1

sim:
	$(SIM) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SEED)

# Every tool above must be installed; a missing one fails the build.
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: synth synth-part synth-top equiv equiv-part equiv-top sim tools-present \
        equiv-layout equiv-layout-part equiv-layout-top equiv-layout-fault \
        equiv-layout-fault-part equiv-layout-fault-top
