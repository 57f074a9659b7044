project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7

# design
design_files := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/designs/$(DESIGN_NAME).json)
export VERILOG_FILES = $(addprefix $(project_root)/,$(design_files))
export SDC_FILE = $(project_root)/constraints/$(DESIGN_NAME).sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
export CORNER = WC

# mapping
# the stock full-adder map gave slow multipliers on this kit, so adders are
# left to the Kogge-Stone map and to one ABC pass with the delay script
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
