ARRAY_DIR ?= build/jet_array
ARRAY_NETLIST ?= $(ARRAY_DIR)/1_synth.v
ARRAY_SDC ?= constraints/jet_array.sdc
TILE_DIR ?= build/jet_tile
# the placed tile's abstract; a run for hand-off takes the routed tile's
# views with ARRAY_TILE_VIEWS=$(TILE_DIR)/views
ARRAY_TILE_VIEWS ?= $(TILE_DIR)/abstract
ARRAY_TILE_LEF ?= $(ARRAY_TILE_VIEWS)/jet_tile.lef
ARRAY_TILE_LIB ?= $(ARRAY_TILE_VIEWS)/jet_tile_ss.lib
ARRAY_STAGE_TIMEOUT ?= 3600
OPENROAD ?= openroad
OPENROAD_THREADS ?= 4

ARRAY_ENV = QT_QPA_PLATFORM=offscreen TOP_DIR=$(ARRAY_DIR) TOP_NETLIST=$(ARRAY_NETLIST) TOP_SDC=$(ARRAY_SDC) \
	TILE_LEF=$(ARRAY_TILE_LEF) TILE_LIB=$(ARRAY_TILE_LIB)
ARRAY_COMMON = flow/top/settings.tcl flow/top/common.tcl $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIB)
ARRAY_TIMING = $(ARRAY_COMMON) flow/common/constraints.tcl $(ARRAY_SDC)

# stage NAME SCRIPT [VARIABLES]: one OpenROAD session, its log and run time in $(ARRAY_DIR)/logs
array_stage = mkdir -p $(ARRAY_DIR)/logs && \
	$(ARRAY_ENV) $(3) /usr/bin/time -f "$(1) %e s" -o $(ARRAY_DIR)/logs/$(1).time \
	timeout $(ARRAY_STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) $(2) \
	> $(ARRAY_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(ARRAY_DIR)/logs/$(1).log; exit 1; }

$(ARRAY_DIR)/2_1_floorplan.odb: $(ARRAY_NETLIST) flow/top/floorplan.tcl flow/common/pins.tcl $(ARRAY_COMMON)
	$(call array_stage,2_1_floorplan,flow/top/floorplan.tcl)

$(ARRAY_DIR)/2_2_scan.odb: $(ARRAY_DIR)/2_1_floorplan.odb flow/top/scan_swap.tcl $(ARRAY_COMMON)
	$(call array_stage,2_2_scan,flow/top/scan_swap.tcl)

$(ARRAY_DIR)/2_3_pdn.odb: $(ARRAY_DIR)/2_2_scan.odb flow/top/pdn.tcl $(ARRAY_COMMON)
	$(call array_stage,2_3_pdn,flow/top/pdn.tcl)

$(ARRAY_DIR)/3_1_gpl.odb: $(ARRAY_DIR)/2_3_pdn.odb flow/top/global_place.tcl flow/top/scan_stitch.tcl $(ARRAY_TIMING)
	$(call array_stage,3_1_gpl,flow/top/global_place.tcl)

$(ARRAY_DIR)/3_2_place.odb: $(ARRAY_DIR)/3_1_gpl.odb flow/top/detail_place.tcl $(ARRAY_TIMING)
	$(call array_stage,3_2_place,flow/top/detail_place.tcl)

# placed timing in each mode of the SDC, slow corner, estimated parasitics
$(ARRAY_DIR)/reports/3_2_%.rpt: $(ARRAY_DIR)/3_2_place.odb flow/top/report.tcl $(ARRAY_TIMING)
	$(call array_stage,report_$*,flow/top/report.tcl,SIGNOFF_MODE=$*)

# A trial global route of the placed top, before the clock tree; the log
# gives the overflow by area of the floorplan.
$(ARRAY_DIR)/reports/5_1_trial_congestion.rpt: $(ARRAY_DIR)/3_2_place.odb flow/top/route_trial.tcl $(ARRAY_COMMON)
	$(call array_stage,5_1_route_trial,flow/top/route_trial.tcl)

# placed top, drawn large and averaged down to 500 pixels
$(ARRAY_DIR)/jet_array_placed.png: $(ARRAY_DIR)/3_2_place.odb flow/top/picture.tcl
	$(call array_stage,picture,flow/top/picture.tcl,TOP_PICTURE=$(ARRAY_DIR)/jet_array_placed_full.png)
	convert $(ARRAY_DIR)/jet_array_placed_full.png -filter box -resize 500x $@
	rm $(ARRAY_DIR)/jet_array_placed_full.png

.PHONY: array-floorplan array-place array-place-report array-route-trial array-picture array-floorplan-check \
	array-floorplan-check-case

array-floorplan: $(ARRAY_DIR)/2_3_pdn.odb

array-place: $(ARRAY_DIR)/3_2_place.odb

array-place-report: $(ARRAY_DIR)/reports/3_2_func.rpt $(ARRAY_DIR)/reports/3_2_shift.rpt

array-route-trial: $(ARRAY_DIR)/reports/5_1_trial_congestion.rpt

array-picture: $(ARRAY_DIR)/jet_array_placed.png

array-floorplan-check: $(ARRAY_DIR)/3_2_place.odb flow/check_floorplan_top.tcl $(ARRAY_COMMON)
	mkdir -p $(ARRAY_DIR)/logs
	$(ARRAY_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init flow/check_floorplan_top.tcl > $(ARRAY_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep "^floorplan check" $(ARRAY_DIR)/logs/check_floorplan.log; exit $$status

# The case puts one flop into an inner channel, turns one SRAM to R0 and
# leaves a tie driving a net named scan_out[32], and the check must fail on
# exactly those three items.
array-floorplan-check-case: $(ARRAY_DIR)/3_2_place.odb flow/check_floorplan_top.tcl tests/cases/floorplan_top_faults.tcl
	mkdir -p $(ARRAY_DIR)/cases
	CASE_SOURCE=$< CASE_DB=$(ARRAY_DIR)/cases/floorplan_top_faults.odb \
		$(OPENROAD) -exit -no_init tests/cases/floorplan_top_faults.tcl > $(ARRAY_DIR)/cases/floorplan_top_faults.log 2>&1
	$(ARRAY_ENV) CHECK_DB=$(ARRAY_DIR)/cases/floorplan_top_faults.odb $(OPENROAD) -exit -no_init flow/check_floorplan_top.tcl \
		> $(ARRAY_DIR)/cases/check_floorplan.log 2>&1; \
	status=$$?; grep "^floorplan check" $(ARRAY_DIR)/cases/check_floorplan.log; \
	test $$status -ne 0 && grep -q "FAIL keepout:channels: .*SDFH" $(ARRAY_DIR)/cases/check_floorplan.log && \
	grep -q "FAIL macros: .* R0" $(ARRAY_DIR)/cases/check_floorplan.log && \
	grep -q "FAIL scan:outputs: .*scan_out\[32\]" $(ARRAY_DIR)/cases/check_floorplan.log && \
	grep -q "items, 3 failed" $(ARRAY_DIR)/cases/check_floorplan.log
