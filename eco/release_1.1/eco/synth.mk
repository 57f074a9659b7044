include $(dir $(lastword $(MAKEFILE_LIST)))../flow/synth/jet_array.mk

# patched copy, in the order of the frozen file list
ECO_SRC_DIR ?= $(project_root)/build/eco/src
export VERILOG_FILES = $(addprefix $(ECO_SRC_DIR)/,$(design_files))
