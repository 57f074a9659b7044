SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES = 4
export NUM_CORES

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
signoff_run = signoff run -j $(NUM_CORES)

include flow/backend.mk
include flow/top.mk
include flow/checks.mk
include flow/check_targets.mk
include flow/handoff.mk
include flow/formal.mk
include flow/sort_test.mk
include flow/config_reset_test.mk

# synthesis
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin: without it every flop maps to DFFHQN, which
# the scan swap replaces with SDFH.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The flow's synthesis rule names its netlist and its SDC as two targets of
# one recipe, so a parallel make runs Yosys twice into the same folder, and
# one run then read the other's half-written mem.json. Its make runs serially.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(dont_use)'

define synthesise
rm -rf build/$(1)/orfs
mkdir -p build/$(1)
$(orfs) DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk WORK_HOME=$(CURDIR)/build/$(1)/orfs $(2)
cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v
cp constraints/$(1).sdc build/$(1)/1_synth.sdc
cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
tclsh flow/synth/cell_report.tcl build/$(1)/1_synth.v $(1) | tee build/$(1)/cells.txt
endef

synth_inputs = flow/synth/common.mk flow/synth/$(1).mk flow/synth/cell_report.tcl \
  constraints/$(1).sdc designs/$(1).json $(call design_files,$(1))

.PHONY: synth synth-tile synth-array
synth: synth-tile synth-array
synth-tile: build/jet_tile/1_synth.v
synth-array: build/jet_array/1_synth.v

build/jet_tile/1_synth.v build/jet_tile/1_synth.sdc &: $(call synth_inputs,jet_tile)
	$(call synthesise,jet_tile,synth)

# The hardened tile has no LEF at this point, so the array stops at the
# Yosys netlist and its database is made by the back end.
build/jet_array/1_synth.v build/jet_array/1_synth.sdc &: $(call synth_inputs,jet_array)
	$(call synthesise,jet_array,$(CURDIR)/build/jet_array/orfs/results/asap7/jet_array/base/1_2_yosys.v)

# continuous integration
# The steps run side by side, each on a fixed thread count. The top's
# function check, the longest step, takes 8, the tile's takes 3 and the back
# end its NUM_CORES of 4, which fills the 15 cores of the CI machine.
CI_JOBS = 6
CI_TILE_THREADS = 3
CI_ARRAY_THREADS = 8
CI_EARLY_THREADS = 2

.PHONY: ci ci-steps model-test function-check function-check-tile function-check-array early-tile early-array
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-steps

ci-steps: model-test function-check formal formal-case sort-test sort-test-case power-sources-case early-tile early-array floorplan-check config-reset-test config-reset-test-case

model-test:
	python3 -m pytest -q -p no:cacheprovider model

function-check: function-check-tile function-check-array

function-check-tile:
	signoff run -j $(CI_TILE_THREADS) signoff/jet_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/jet_tile.function

function-check-array:
	signoff run -j $(CI_ARRAY_THREADS) signoff/jet_array.toml --only lock,design,bench,coverage,mutants --out build/ci/jet_array.function

early-tile: build/jet_tile/placed.odb
	signoff run -j $(CI_EARLY_THREADS) signoff/jet_tile.toml --early $< --out build/ci/jet_tile.early

early-array: build/jet_array/1_synth.v
	signoff run -j $(CI_EARLY_THREADS) signoff/jet_array_early.toml --early $< --out build/ci/jet_array.early

# sign-off
# Both levels are built to GDS, then five lanes run side by side, and each
# goes on whatever the others give. The target fails if any lane does.
# Thread counts keep to the 15 cores: the tile's sign-off (3) beside the
# top's routing (12), then the top's sign-off (6) beside the own checks (2
# each lane). Targets read the clock file of flat timing, and the
# comparison reads the views, so each pair shares a lane.
SIGNOFF_LANES = tile array timing views scan
SIGNOFF_TILE_CORES = 3
SIGNOFF_ARRAY_CORES = 6
SIGNOFF_CHECK_CORES = 2
signoff_check = $(MAKE) -j1 CHECK_THREADS=$(SIGNOFF_CHECK_CORES) HANDOFF_THREADS=$(SIGNOFF_CHECK_CORES) \
  NUM_CORES=$(SIGNOFF_CHECK_CORES)

.PHONY: signoff signoff-tile signoff-array $(addprefix signoff-lane-,$(SIGNOFF_LANES))
signoff:
	$(MAKE) -k -j $(words $(SIGNOFF_LANES)) $(addprefix signoff-lane-,$(SIGNOFF_LANES))

signoff-lane-tile: tile-final
	signoff run -j $(SIGNOFF_TILE_CORES) signoff/jet_tile.toml

signoff-lane-array: tile-final array-final
	signoff run -j $(SIGNOFF_ARRAY_CORES) signoff/jet_array.toml

signoff-lane-timing: tile-final array-final
	status=0; $(signoff_check) flat-timing || status=1; $(signoff_check) targets || status=1; exit $$status

signoff-lane-views: tile-final array-final
	status=0; $(signoff_check) handoff || status=1; $(signoff_check) handoff-compare || status=1; exit $$status

signoff-lane-scan: tile-final array-final
	status=0; $(signoff_check) scan-shift || status=1; $(signoff_check) fourstate || status=1; exit $$status

signoff-tile: tile-final
	$(signoff_run) signoff/jet_tile.toml

signoff-array: tile-final array-final
	$(signoff_run) signoff/jet_array.toml
