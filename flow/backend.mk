TILE_DIR ?= build/jet_tile
TILE_NETLIST ?= $(TILE_DIR)/1_synth.v
TILE_SDC ?= $(TILE_DIR)/1_synth.sdc
TILE_DRIVE_SDC ?= constraints/jet_tile_drive.sdc
OPENROAD ?= openroad
OPENROAD_THREADS ?= 4

TILE_ENV = QT_QPA_PLATFORM=offscreen TILE_DIR=$(TILE_DIR) TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) TILE_DRIVE_SDC=$(TILE_DRIVE_SDC)
TILE_COMMON = flow/tile/settings.tcl flow/tile/platform.tcl flow/common/constraints.tcl $(TILE_DRIVE_SDC)

# stage NAME SCRIPT [VARIABLES]: one OpenROAD session, its log and run time in $(TILE_DIR)/logs
tile_stage = mkdir -p $(TILE_DIR)/logs && \
	$(TILE_ENV) $(3) /usr/bin/time -f "$(1) %e s" -o $(TILE_DIR)/logs/$(1).time \
	$(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) $(2) > $(TILE_DIR)/logs/$(1).log 2>&1 || \
	{ tail -n 20 $(TILE_DIR)/logs/$(1).log; exit 1; }

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.tcl flow/common/pins.tcl $(TILE_COMMON)
	$(call tile_stage,2_1_floorplan,flow/tile/floorplan.tcl)

$(TILE_DIR)/2_2_scan.odb: $(TILE_DIR)/2_1_floorplan.odb flow/tile/scan_swap.tcl flow/tile/settings.tcl
	$(call tile_stage,2_2_scan,flow/tile/scan_swap.tcl)

$(TILE_DIR)/2_3_pdn.odb: $(TILE_DIR)/2_2_scan.odb flow/tile/pdn.tcl flow/tile/settings.tcl
	$(call tile_stage,2_3_pdn,flow/tile/pdn.tcl)

$(TILE_DIR)/3_1_gpl.odb: $(TILE_DIR)/2_3_pdn.odb flow/tile/global_place.tcl flow/common/port_registers.tcl $(TILE_COMMON)
	$(call tile_stage,3_1_gpl,flow/tile/global_place.tcl)

$(TILE_DIR)/3_2_place.odb: $(TILE_DIR)/3_1_gpl.odb flow/tile/place.tcl flow/common/scan_chains.tcl $(TILE_COMMON)
	$(call tile_stage,3_2_place,flow/tile/place.tcl)

$(TILE_DIR)/views/jet_tile.lef $(TILE_DIR)/views/jet_tile_ss.lib &: $(TILE_DIR)/3_2_place.odb flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,abstract,flow/tile/abstract.tcl)

# placed timing in each mode of the SDC, slow corner, estimated parasitics
$(TILE_DIR)/reports/3_2_%.rpt: $(TILE_DIR)/3_2_place.odb flow/tile/report.tcl $(TILE_COMMON)
	$(call tile_stage,report_$*,flow/tile/report.tcl,SIGNOFF_MODE=$*)

$(TILE_DIR)/jet_tile.png: $(TILE_DIR)/3_2_place.odb flow/tile/picture.tcl
	$(call tile_stage,picture,flow/tile/picture.tcl)

# the placed tile that CI holds to its early sign-off and floorplan checks
$(TILE_DIR)/placed.odb: $(TILE_DIR)/3_2_place.odb
	cp $< $@

.PHONY: tile-floorplan tile-place tile-place-report tile-abstract tile-picture floorplan-check floorplan-check-case

tile-floorplan: $(TILE_DIR)/2_3_pdn.odb

tile-place: $(TILE_DIR)/3_2_place.odb

tile-abstract: $(TILE_DIR)/views/jet_tile.lef $(TILE_DIR)/views/jet_tile_ss.lib

tile-picture: $(TILE_DIR)/jet_tile.png

tile-place-report: $(TILE_DIR)/reports/3_2_func.rpt $(TILE_DIR)/reports/3_2_shift.rpt

floorplan-check: $(TILE_DIR)/placed.odb flow/check_floorplan.tcl
	mkdir -p $(TILE_DIR)/logs
	$(TILE_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init flow/check_floorplan.tcl > $(TILE_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep "^floorplan check" $(TILE_DIR)/logs/check_floorplan.log; exit $$status

# The case moves one east pin off its partner's track, and the check must
# fail on exactly that pin.
floorplan-check-case: $(TILE_DIR)/placed.odb flow/check_floorplan.tcl tests/cases/floorplan_shifted_pin.tcl
	mkdir -p $(TILE_DIR)/cases
	CASE_SOURCE=$< CASE_DB=$(TILE_DIR)/cases/floorplan_shifted_pin.odb \
		$(OPENROAD) -exit -no_init tests/cases/floorplan_shifted_pin.tcl > $(TILE_DIR)/cases/floorplan_shifted_pin.log 2>&1
	$(TILE_ENV) CHECK_DB=$(TILE_DIR)/cases/floorplan_shifted_pin.odb $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
		> $(TILE_DIR)/cases/check_floorplan.log 2>&1; \
	status=$$?; grep "^floorplan check" $(TILE_DIR)/cases/check_floorplan.log; \
	test $$status -ne 0 && grep -q "FAIL pins:abutment: .*tower_out\[5\]" $(TILE_DIR)/cases/check_floorplan.log && \
	grep -q "items, 1 failed" $(TILE_DIR)/cases/check_floorplan.log
