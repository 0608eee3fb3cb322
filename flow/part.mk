# ----------------------------------------------------------------------------
# part.mk: layout stages of the partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PART_NETLIST ?= $(BUILD)/hge_part/synth/hge_part.v
PART_SDC     ?= constraints/hge_part_func.sdc
PART_DIR     ?= $(BUILD)/hge_part/pnr

PART_ENV = NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) PNR_DIR=$(PART_DIR) THREADS=$(THREADS)
PART_COMMON = flow/part/settings.tcl flow/platform.tcl flow/procs.tcl

# Each stage reads the previous stage's database; the log keeps the whole run.
define part_stage
	mkdir -p $(PART_DIR)
	$(PART_ENV) $(PNR) -exit flow/part/$(1).tcl > $(PART_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(PART_DIR)/$(1).log; false)
endef

$(PART_DIR)/1_floorplan.odb: $(call sig,flow/part/floorplan.tcl $(PART_COMMON) $(PART_SDC) constraints/hge_part_common.sdc) $(PART_NETLIST)
	$(call part_stage,floorplan)

$(PART_DIR)/2_scan.odb: $(call sig,flow/part/scan.tcl flow/scan.tcl) $(PART_DIR)/1_floorplan.odb
	$(call part_stage,scan)

$(PART_DIR)/3_pdn.odb: $(call sig,flow/part/pdn.tcl) $(PART_DIR)/2_scan.odb
	$(call part_stage,pdn)

$(PART_DIR)/4_place.odb $(PART_DIR)/4_place.def &: $(call sig,flow/part/place.tcl) $(PART_DIR)/3_pdn.odb
	$(call part_stage,place)

# The LEF comes with the slow view. Each corner has a session of its own, and
# the typical view serves the power analysis at the top. The views come from
# the routed database.
PART_VIEW_SDC = $(PART_SDC) constraints/hge_part_common.sdc
$(PART_DIR)/hge_part.lef $(PART_DIR)/hge_part_slow.lib &: $(call sig,flow/part/abstract.tcl $(PART_VIEW_SDC)) \
                                                       $(PART_DIR)/6_route.odb
	CORNER=slow $(PART_ENV) $(PNR) -exit flow/part/abstract.tcl \
	  > $(PART_DIR)/abstract_slow.log 2>&1 || (tail -20 $(PART_DIR)/abstract_slow.log; false)

$(PART_DIR)/hge_part_fast.lib: $(call sig,flow/part/abstract.tcl $(PART_VIEW_SDC)) $(PART_DIR)/6_route.odb
	CORNER=fast $(PART_ENV) $(PNR) -exit flow/part/abstract.tcl \
	  > $(PART_DIR)/abstract_fast.log 2>&1 || (tail -20 $(PART_DIR)/abstract_fast.log; false)

$(PART_DIR)/hge_part_typical.lib: $(call sig,flow/part/abstract.tcl $(PART_VIEW_SDC)) $(PART_DIR)/6_route.odb
	CORNER=typical $(PART_ENV) $(PNR) -exit flow/part/abstract.tcl \
	  > $(PART_DIR)/abstract_typical.log 2>&1 || (tail -20 $(PART_DIR)/abstract_typical.log; false)

$(PART_DIR)/4_place.png: $(call sig,flow/image.tcl) $(PART_DIR)/4_place.def
	SETTINGS=flow/part/settings.tcl DEF=$(PART_DIR)/4_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/image.tcl > $(PART_DIR)/image.log 2>&1 \
	  || (tail -20 $(PART_DIR)/image.log; false)

$(PART_DIR)/4_1_spares.odb: $(call sig,flow/part/spares.tcl flow/spares.tcl) $(PART_DIR)/4_place.odb
	$(call part_stage,spares)

$(PART_DIR)/5_cts.odb: $(call sig,flow/part/cts.tcl) $(PART_DIR)/4_1_spares.odb
	$(call part_stage,cts)

$(PART_DIR)/6_route.odb $(PART_DIR)/6_route.def $(PART_DIR)/6_route.v &: $(call sig,flow/part/route.tcl) \
                                                                     $(PART_DIR)/5_cts.odb
	$(call part_stage,route)

# Layout stream with the kit's cells. The banks and tables have no layout and
# stay black boxes.
PART_GDS_CELLS = $(foreach flavor,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
PART_GDS_LEFS  = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef

$(PART_DIR)/hge_part.gds: $(call sig,flow/gds_merge.py) $(PART_DIR)/6_route.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(PART_DIR)/6_route.def -rd out=$@ \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PART_GDS_LEFS)" \
	  -rd gds="$(PART_GDS_CELLS)" > $(PART_DIR)/gds.log 2>&1 || (tail -20 $(PART_DIR)/gds.log; false)

part-floorplan: $(PART_DIR)/1_floorplan.odb
part-scan:      $(PART_DIR)/2_scan.odb
part-pdn:       $(PART_DIR)/3_pdn.odb
part-place:     $(PART_DIR)/4_place.odb
part-spares:    $(PART_DIR)/4_1_spares.odb
part-cts:       $(PART_DIR)/5_cts.odb
part-route:     $(PART_DIR)/6_route.odb
part-gds:       $(PART_DIR)/hge_part.gds
part-abstract:  $(PART_DIR)/hge_part.lef $(PART_DIR)/hge_part_slow.lib $(PART_DIR)/hge_part_fast.lib \
                $(PART_DIR)/hge_part_typical.lib
part-image:     $(PART_DIR)/4_place.png

part-early: $(PART_DIR)/4_place.def
	$(SIGNOFF) run signoff/hge_part.toml --early $(PART_DIR)/4_place.def
