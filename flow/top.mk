# ----------------------------------------------------------------------------
# top.mk: layout stages of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_NETLIST ?= $(BUILD)/hge_top/synth/hge_top.v
TOP_SDC     ?= constraints/hge_top_func.sdc
TOP_DIR     ?= $(BUILD)/hge_top/pnr

TOP_ENV = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PNR_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR) \
          THREADS=$(THREADS)
TOP_COMMON = flow/top/settings.tcl flow/platform.tcl flow/procs.tcl
PART_VIEWS = $(PART_DIR)/hge_part.lef $(PART_DIR)/hge_part_slow.lib

define top_stage
	mkdir -p $(TOP_DIR)
	$(TOP_ENV) $(PNR) -exit flow/top/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(TOP_DIR)/$(1).log; false)
endef

$(TOP_DIR)/1_floorplan.odb: $(call sig,flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) constraints/hge_top_common.sdc) $(TOP_NETLIST) $(PART_VIEWS)
	$(call top_stage,floorplan)

$(TOP_DIR)/2_scan.odb: $(call sig,flow/top/scan.tcl flow/scan.tcl) $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,scan)

$(TOP_DIR)/3_pdn.odb: $(call sig,flow/top/pdn.tcl) $(TOP_DIR)/2_scan.odb
	$(call top_stage,pdn)

$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def &: $(call sig,flow/top/place.tcl) $(TOP_DIR)/3_pdn.odb
	$(call top_stage,place)

$(TOP_DIR)/4_place.png: $(call sig,flow/image.tcl) $(TOP_DIR)/4_place.def
	SETTINGS=flow/top/settings.tcl DEF=$(TOP_DIR)/4_place.def IMAGE=$@ PART_DIR=$(PART_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/image.tcl \
	  > $(TOP_DIR)/image.log 2>&1 || (tail -20 $(TOP_DIR)/image.log; false)

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-scan:      $(TOP_DIR)/2_scan.odb
top-pdn:       $(TOP_DIR)/3_pdn.odb
top-place:     $(TOP_DIR)/4_place.odb
top-image:     $(TOP_DIR)/4_place.png

top-early: $(TOP_DIR)/4_place.def
	$(SIGNOFF) run signoff/hge_top.toml --early $(TOP_DIR)/4_place.def
