# ----------------------------------------------------------------------------
# top.mk: layout stages of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_NETLIST ?= $(BUILD)/hge_top/synth/hge_top.v
TOP_SDC     ?= constraints/hge_top_func.sdc
TOP_DIR     ?= $(BUILD)/hge_top/pnr
KLAYOUT     ?= klayout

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

$(TOP_DIR)/3_pdn.odb: $(call sig,flow/top/pdn.tcl flow/top/channel.tcl) $(TOP_DIR)/2_scan.odb
	$(call top_stage,pdn)

$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def &: $(call sig,flow/top/place.tcl flow/top/channel.tcl) $(TOP_DIR)/3_pdn.odb
	$(call top_stage,place)

$(TOP_DIR)/4_place.png: $(call sig,flow/image.tcl) $(TOP_DIR)/4_place.def
	SETTINGS=flow/top/settings.tcl DEF=$(TOP_DIR)/4_place.def IMAGE=$@ PART_DIR=$(PART_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/image.tcl \
	  > $(TOP_DIR)/image.log 2>&1 || (tail -20 $(TOP_DIR)/image.log; false)

# The tree and routing stages time both corners in one session.
TOP_CORNERS = $(call sig,flow/top/corners.tcl flow/top/clock_procs.tcl) $(PART_DIR)/hge_part_fast.lib

$(TOP_DIR)/4_1_spares.odb: $(call sig,flow/top/spares.tcl flow/spares.tcl flow/top/channel.tcl) $(TOP_DIR)/4_place.odb
	$(call top_stage,spares)

$(TOP_DIR)/5_1_htree.odb: $(call sig,flow/top/htree.tcl flow/top/corners.tcl flow/top/clock_procs.tcl) \
                          $(TOP_DIR)/4_1_spares.odb $(TOP_CORNERS)
	$(call top_stage,htree)

$(TOP_DIR)/5_cts.odb $(TOP_DIR)/5_cts.def &: $(call sig,flow/top/cts.tcl flow/top/channel.tcl flow/top/corners.tcl flow/top/clock_procs.tcl) \
                                            $(TOP_DIR)/5_1_htree.odb
	$(call top_stage,cts)

$(TOP_DIR)/6_1_grt.odb: $(call sig,flow/top/grt.tcl flow/top/route_capacity.tcl flow/top/channel.tcl flow/top/corners.tcl flow/top/clock_procs.tcl) \
                        $(TOP_DIR)/5_cts.odb
	$(call top_stage,grt)

$(TOP_DIR)/6_2_shift.odb: $(call sig,flow/top/shift_hold.tcl flow/top/route_capacity.tcl flow/top/channel.tcl constraints/hge_top_shift.sdc) \
                          $(TOP_DIR)/6_1_grt.odb
	$(call top_stage,shift_hold)

$(TOP_DIR)/6_route.odb: $(call sig,flow/top/route.tcl flow/top/route_capacity.tcl flow/top/channel.tcl) $(TOP_DIR)/6_2_shift.odb
	$(call top_stage,route)

$(TOP_DIR)/6_3_eco.odb: $(call sig,flow/top/eco.tcl flow/top/route_capacity.tcl flow/top/channel.tcl) $(TOP_DIR)/6_route.odb
	$(call top_stage,eco)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(call sig,flow/top/final.tcl) \
                                                                      $(TOP_DIR)/6_3_eco.odb
	$(call top_stage,final)

# The partition's GDS joins the merge once its layout has one. The SRAMs have
# no layout and stay empty. The reader takes LEF paths from the DEF's folder,
# so they are absolute.
PART_GDS      ?= $(PART_DIR)/hge_part.gds
TOP_GDS_CELLS  = $(foreach flavor,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                 $(abspath $(wildcard $(PART_GDS)))
TOP_GDS_LEFS   = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(ASAP7_LEF_DIR)/fakeram7_256x256.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef \
                 $(abspath $(PART_DIR)/hge_part.lef)

$(TOP_DIR)/6_final.gds: $(call sig,flow/gds_merge.py) $(TOP_DIR)/6_final.def $(TOP_GDS_CELLS)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(TOP_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" > $(TOP_DIR)/gds.log 2>&1 || (tail -20 $(TOP_DIR)/gds.log; false)

$(TOP_DIR)/final.png: $(call sig,flow/image.tcl) $(TOP_DIR)/6_final.def
	SETTINGS=flow/top/settings.tcl DEF=$(TOP_DIR)/6_final.def IMAGE=$@ PART_DIR=$(PART_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/image.tcl \
	  > $(TOP_DIR)/final_image.log 2>&1 || (tail -20 $(TOP_DIR)/final_image.log; false)

# Hand-off views of the top: the LEF with the slow view, each corner's
# Liberty in a session of its own, from the final database.
TOP_VIEW_SDC = $(TOP_SDC) constraints/hge_top_common.sdc
define top_view
	CORNER=$(1) $(TOP_ENV) $(PNR) -exit flow/top/abstract.tcl \
	  > $(TOP_DIR)/abstract_$(1).log 2>&1 || (tail -20 $(TOP_DIR)/abstract_$(1).log; false)
endef

$(TOP_DIR)/hge_top.lef $(TOP_DIR)/hge_top_slow.lib &: $(call sig,flow/top/abstract.tcl $(TOP_VIEW_SDC)) \
                                                     $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
	$(call top_view,slow)

$(TOP_DIR)/hge_top_typical.lib: $(call sig,flow/top/abstract.tcl $(TOP_VIEW_SDC)) \
                                $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
	$(call top_view,typical)

$(TOP_DIR)/hge_top_fast.lib: $(call sig,flow/top/abstract.tcl $(TOP_VIEW_SDC)) \
                             $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
	$(call top_view,fast)

top-abstract:  $(TOP_DIR)/hge_top.lef $(TOP_DIR)/hge_top_slow.lib $(TOP_DIR)/hge_top_typical.lib \
               $(TOP_DIR)/hge_top_fast.lib

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-scan:      $(TOP_DIR)/2_scan.odb
top-pdn:       $(TOP_DIR)/3_pdn.odb
top-place:     $(TOP_DIR)/4_place.odb
top-spares:    $(TOP_DIR)/4_1_spares.odb
top-image:     $(TOP_DIR)/4_place.png
top-htree:     $(TOP_DIR)/5_1_htree.odb
top-cts:       $(TOP_DIR)/5_cts.odb
top-grt:       $(TOP_DIR)/6_1_grt.odb
top-shift:     $(TOP_DIR)/6_2_shift.odb
top-route:     $(TOP_DIR)/6_route.odb
top-eco:       $(TOP_DIR)/6_3_eco.odb
top-final:     $(TOP_DIR)/6_final.def
top-gds:       $(TOP_DIR)/6_final.gds
top-final-image: $(TOP_DIR)/final.png

top-early: $(TOP_DIR)/4_place.def
	$(SIGNOFF) run signoff/hge_top.toml --early $(TOP_DIR)/4_place.def
