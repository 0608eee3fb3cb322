# ----------------------------------------------------------------------------
# measure_tools.mk: timer command of the flat measurements
# ----------------------------------------------------------------------------

# The router's timer links the hierarchy and reads the partitions' parasitics
# in seconds, where OpenSTA takes minutes. Extraction stays with openroad,
# as in sign-off, because the router's extractor keeps no parasitics of a
# layout that has shorts.
PNR ?= laypnr

MEASURE_TIMER = $(PNR) -exit
