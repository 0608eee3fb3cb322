# ----------------------------------------------------------------------------
# layout.mk: layout of the partition and the top level
# ----------------------------------------------------------------------------

# The top Makefile may have read the tool commands already.
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

OPENROAD ?= openroad
SIGNOFF  ?= signoff
BUILD    ?= build

include flow/part.mk
include flow/top.mk

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The last stage that each level's flow reaches, for CI and the checks
PART_LAST_DEF ?= $(PART_DIR)/6_route.def
TOP_LAST_DEF  ?= $(TOP_DIR)/6_final.def

part-layout: $(PART_LAST_DEF) part-abstract part-gds part-image
top-layout:  $(TOP_LAST_DEF) top-image

PART_LAST_NETLIST ?= $(PART_LAST_DEF:.def=.v)
TOP_LAST_NETLIST  ?= $(TOP_LAST_DEF:.def=.v)

part-last-def:
	@echo $(PART_LAST_DEF)

part-last-netlist:
	@echo $(PART_LAST_NETLIST)

top-last-netlist:
	@echo $(TOP_LAST_NETLIST)

top-last-def:
	@echo $(TOP_LAST_DEF)

layout: part-layout top-layout

# Checksums of each level's final database, the base of a metal-only revision
layout-checksums:
	@sha256sum $(PART_LAST_DEF) $(PART_LAST_NETLIST) $(TOP_LAST_DEF) $(TOP_LAST_NETLIST)

.PHONY: layout layout-checksums part-layout top-layout part-last-def top-last-def part-last-netlist top-last-netlist part-floorplan part-scan part-pdn part-place part-spares part-cts part-route part-gds part-abstract part-image part-early \
        top-floorplan top-scan top-pdn top-place top-spares top-image top-early
