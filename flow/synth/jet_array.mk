export DESIGN_NAME = jet_array
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# the first Vt named gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# the tile is hardened on its own
export SYNTH_BLACKBOXES = jet_tile

# capture buffer
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
