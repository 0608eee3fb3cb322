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

layout: part-place part-abstract part-image top-place top-image

.PHONY: layout part-floorplan part-scan part-pdn part-place part-abstract part-image part-early \
        top-floorplan top-scan top-pdn top-place top-image top-early
