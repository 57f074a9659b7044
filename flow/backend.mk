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

$(TILE_DIR)/2_3_pdn.odb: $(TILE_DIR)/2_2_scan.odb flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/pins.tcl flow/tile/settings.tcl
	$(call tile_stage,2_3_pdn,flow/tile/pdn.tcl)

$(TILE_DIR)/3_1_gpl.odb: $(TILE_DIR)/2_3_pdn.odb flow/tile/global_place.tcl flow/common/port_registers.tcl $(TILE_COMMON)
	$(call tile_stage,3_1_gpl,flow/tile/global_place.tcl)

$(TILE_DIR)/3_2_place.odb: $(TILE_DIR)/3_1_gpl.odb flow/tile/place.tcl flow/common/scan_chains.tcl $(TILE_COMMON)
	$(call tile_stage,3_2_place,flow/tile/place.tcl)

# abstract of the placed tile, for trial runs of the top before the tile is
# routed; the hand-off views are written from the routed tile
$(TILE_DIR)/abstract/jet_tile.lef $(TILE_DIR)/abstract/jet_tile_ss.lib &: $(TILE_DIR)/3_2_place.odb flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,abstract,flow/tile/abstract.tcl)

# placed timing in each mode of the SDC, slow corner, estimated parasitics
$(TILE_DIR)/reports/3_2_%.rpt: $(TILE_DIR)/3_2_place.odb flow/tile/report.tcl $(TILE_COMMON)
	$(call tile_stage,report_$*,flow/tile/report.tcl,SIGNOFF_MODE=$*)

$(TILE_DIR)/jet_tile.png: $(TILE_DIR)/3_2_place.odb flow/tile/picture.tcl
	$(call tile_stage,picture,flow/tile/picture.tcl)

# the placed tile that CI holds to its early sign-off and floorplan checks
$(TILE_DIR)/placed.odb: $(TILE_DIR)/3_2_place.odb
	cp $< $@

.PHONY: tile-floorplan tile-place tile-place-report tile-abstract tile-picture floorplan-check floorplan-check-case \
	floorplan-check-strap-case

tile-floorplan: $(TILE_DIR)/2_3_pdn.odb

tile-place: $(TILE_DIR)/3_2_place.odb

tile-abstract: $(TILE_DIR)/abstract/jet_tile.lef $(TILE_DIR)/abstract/jet_tile_ss.lib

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

# The case puts cfg_in[0] on the first M6 track beside a VDD strap, and the
# check must fail on that pin's keep-out.
floorplan-check-strap-case: $(TILE_DIR)/placed.odb flow/check_floorplan.tcl tests/cases/floorplan_pin_beside_strap.tcl
	mkdir -p $(TILE_DIR)/cases
	CASE_SOURCE=$< CASE_DB=$(TILE_DIR)/cases/floorplan_pin_beside_strap.odb \
		$(OPENROAD) -exit -no_init tests/cases/floorplan_pin_beside_strap.tcl > $(TILE_DIR)/cases/floorplan_pin_beside_strap.log 2>&1
	$(TILE_ENV) CHECK_DB=$(TILE_DIR)/cases/floorplan_pin_beside_strap.odb $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
		> $(TILE_DIR)/cases/check_floorplan_strap.log 2>&1; \
	status=$$?; grep "^floorplan check" $(TILE_DIR)/cases/check_floorplan_strap.log; \
	test $$status -ne 0 && grep -q "FAIL keepout:straps: .*cfg_in\[0\]" $(TILE_DIR)/cases/check_floorplan_strap.log

# clock tree to GDS and hand-off views
TILE_FINISH = flow/tile/settings.tcl flow/tile/timing.tcl flow/common/constraints.tcl $(TILE_SDC) $(TILE_DRIVE_SDC)
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_CELL_LEFS = $(foreach flavour,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach flavour,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_CORNERS = SS TT FF
TILE_MODES = func shift
TILE_VIEWS = $(TILE_DIR)/views/jet_tile.lef $(foreach corner,ss tt ff,$(TILE_DIR)/views/jet_tile_$(corner).lib) \
	$(TILE_DIR)/views/jet_tile.v $(TILE_DIR)/views/jet_tile.spef
TILE_FINAL_REPORTS = $(foreach mode,$(TILE_MODES),$(foreach corner,ss tt ff,$(TILE_DIR)/reports/6_final_$(mode)_$(corner).rpt))

$(TILE_DIR)/4_1_cts.odb: $(TILE_DIR)/3_2_place.odb flow/tile/clock_tree.tcl flow/tile/platform.tcl $(TILE_FINISH)
	$(call tile_stage,4_1_cts,flow/tile/clock_tree.tcl)

$(TILE_DIR)/4_2_repair.odb: $(TILE_DIR)/4_1_cts.odb flow/tile/repair.tcl $(TILE_FINISH)
	$(call tile_stage,4_2_repair,flow/tile/repair.tcl)

$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/4_2_repair.odb flow/tile/global_route.tcl $(TILE_FINISH)
	mkdir -p $(TILE_DIR)/reports
	$(call tile_stage,5_1_grt,flow/tile/global_route.tcl)

$(TILE_DIR)/5_2_route.odb: $(TILE_DIR)/5_1_grt.odb flow/tile/route.tcl flow/tile/settings.tcl
	$(call tile_stage,5_2_route,flow/tile/route.tcl)

$(TILE_DIR)/5_3_fill.odb: $(TILE_DIR)/5_2_route.odb flow/tile/fill.tcl flow/tile/settings.tcl
	$(call tile_stage,5_3_fill,flow/tile/fill.tcl)

$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef &: \
		$(TILE_DIR)/5_3_fill.odb flow/tile/final.tcl flow/tile/settings.tcl
	$(call tile_stage,6_final,flow/tile/final.tcl)

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. Cells stay instances of the kit's GDS.
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
		--output $(TILE_DIR)/klayout.lyt --reference-dir $(TILE_DIR) \
		--lef-files $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)
	klayout -zz -rd design_name=jet_tile -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/6_gds.log; exit 1; }
	! grep -q "ERROR\|WARNING" $(TILE_DIR)/logs/6_gds.log || { grep "ERROR\|WARNING" $(TILE_DIR)/logs/6_gds.log | head; rm -f $@; exit 1; }

# final timing with the extracted parasitics, one mode and corner a session
$(TILE_DIR)/reports/6_final_%.rpt: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef flow/tile/final_report.tcl $(TILE_FINISH)
	$(call tile_stage,report_$*,flow/tile/final_report.tcl,SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z))

# views, each Liberty file in a session with its corner alone
$(TILE_DIR)/views/jet_tile_%.lib: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef flow/tile/views.tcl $(TILE_FINISH) \
		constraints/view_derates.sdc
	$(call tile_stage,views_$*,flow/tile/views.tcl,VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SDC=constraints/view_derates.sdc)

$(TILE_DIR)/views/jet_tile.lef: $(TILE_DIR)/views/jet_tile_ss.lib

# Under make -j these two may run before the Liberty stages have made the
# folder.
$(TILE_DIR)/views/jet_tile.v: $(TILE_DIR)/6_final.v
	mkdir -p $(@D) && cp $< $@

$(TILE_DIR)/views/jet_tile.spef: $(TILE_DIR)/6_final.spef
	mkdir -p $(@D) && cp $< $@

# The case moves the first VDD point 1.088 um east in a copy of the table,
# and the comparison must fail on exactly that point.
power_sources_case = $(TILE_DIR)/cases/power_sources_moved_point
power-sources-case: flow/check/power_sources.py tests/cases/power_sources_moved_point.tcl signoff/jet_tile.flow.toml
	mkdir -p $(TILE_DIR)/cases
	CASE_SOURCE=signoff/jet_tile.flow.toml CASE_TABLE=$(power_sources_case).toml CASE_EXPECTED=$(power_sources_case).expected \
		CASE_NET=VDD CASE_POINT=0 CASE_SHIFT=1.088 tclsh tests/cases/power_sources_moved_point.tcl
	python3 flow/check/power_sources.py signoff/jet_tile.flow.toml $(power_sources_case).toml > $(power_sources_case).log 2>&1; \
	status=$$?; cat $(power_sources_case).log; \
	test $$status -eq 1 && grep '^[-+]  \[' $(power_sources_case).log | diff - $(power_sources_case).expected

# cell area by class at each stage against the synthesis netlist, with the
# hold buffers of the routed tile by endpoint class
tile_growth_stages = 2_2_scan 3_1_gpl 3_2_place 4_1_cts 4_2_repair 5_1_grt 6_final
$(TILE_DIR)/reports/growth.txt: $(TILE_NETLIST) $(addprefix $(TILE_DIR)/,$(addsuffix .odb,$(tile_growth_stages))) flow/check/growth.tcl
	mkdir -p $(@D)
	GROWTH_NETLIST=$(TILE_NETLIST) GROWTH_DBS="$(addprefix $(TILE_DIR)/,$(addsuffix .odb,$(tile_growth_stages)))" \
		$(OPENROAD) -exit -no_init -threads 2 flow/check/growth.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q "^growth: .* 0 unclassified cells" $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

# a palette of 32 colours keeps the picture under 100 kB
$(TILE_DIR)/jet_tile_routed.png: $(TILE_DIR)/6_final.odb flow/tile/routed_picture.tcl
	$(call tile_stage,routed_picture,flow/tile/routed_picture.tcl)
	convert $@ -colors 32 $@

.PHONY: tile-cts tile-route tile-final tile-final-report tile-views tile-growth power-sources-case

tile-cts: $(TILE_DIR)/4_1_cts.odb

tile-route: $(TILE_DIR)/5_2_route.odb

tile-final: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final.v $(TILE_VIEWS)

tile-final-report: $(TILE_FINAL_REPORTS)

tile-growth: $(TILE_DIR)/reports/growth.txt

tile-views: $(TILE_VIEWS)
