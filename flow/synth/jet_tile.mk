export DESIGN_NAME = jet_tile
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# SLVT is left to timing repair, because ABC alone took the tile close to the
# limit of 32% of cells with slack to spare
export ASAP7_USE_VT = LVT RVT
