ARRAY_DIR ?= build/jet_array
ARRAY_NETLIST ?= $(ARRAY_DIR)/1_synth.v
ARRAY_SDC ?= constraints/jet_array.sdc
TILE_DIR ?= build/jet_tile
# the routed tile's hand-off views
ARRAY_TILE_VIEWS ?= $(TILE_DIR)/views
ARRAY_TILE_LEF ?= $(ARRAY_TILE_VIEWS)/jet_tile.lef
ARRAY_TILE_LIB ?= $(ARRAY_TILE_VIEWS)/jet_tile_ss.lib
ARRAY_STAGE_TIMEOUT ?= 5400
OPENROAD ?= openroad
OPENROAD_THREADS ?= 4

ARRAY_ENV = QT_QPA_PLATFORM=offscreen TOP_DIR=$(ARRAY_DIR) TOP_NETLIST=$(ARRAY_NETLIST) TOP_SDC=$(ARRAY_SDC) \
	TILE_LEF=$(ARRAY_TILE_LEF) TILE_LIB=$(ARRAY_TILE_LIB)
ARRAY_COMMON = flow/top/settings.tcl flow/top/common.tcl $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIB)
ARRAY_TIMING = $(ARRAY_COMMON) flow/common/constraints.tcl $(ARRAY_SDC) constraints/view_derates.sdc

# stage NAME SCRIPT [VARIABLES]: one OpenROAD session, its log and run time in $(ARRAY_DIR)/logs
array_stage = mkdir -p $(ARRAY_DIR)/logs && \
	$(ARRAY_ENV) $(3) /usr/bin/time -f "$(1) %e s" -o $(ARRAY_DIR)/logs/$(1).time \
	timeout $(ARRAY_STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) $(2) \
	> $(ARRAY_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(ARRAY_DIR)/logs/$(1).log; exit 1; }

$(ARRAY_DIR)/2_1_floorplan.odb: $(ARRAY_NETLIST) flow/top/floorplan.tcl flow/common/pins.tcl $(ARRAY_COMMON)
	$(call array_stage,2_1_floorplan,flow/top/floorplan.tcl)

$(ARRAY_DIR)/2_2_scan.odb: $(ARRAY_DIR)/2_1_floorplan.odb flow/top/scan_swap.tcl $(ARRAY_COMMON)
	$(call array_stage,2_2_scan,flow/top/scan_swap.tcl)

$(ARRAY_DIR)/2_3_pdn.odb: $(ARRAY_DIR)/2_2_scan.odb flow/top/pdn.tcl flow/common/pins.tcl $(ARRAY_COMMON)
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

# clock tree to GDS
ARRAY_TILE_REPORT ?= $(TILE_DIR)/logs/report_func_ss.log
ARRAY_FINISH = $(ARRAY_TIMING) $(foreach corner,ss ff,$(ARRAY_TILE_VIEWS)/jet_tile_$(corner).lib)
ARRAY_PLATFORM = $(FLOW_HOME)/platforms/asap7
ARRAY_CELL_LEFS = $(foreach flavour,R L SL,$(ARRAY_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ARRAY_CELL_GDS = $(foreach flavour,R L SL,$(ARRAY_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ARRAY_TILE_GDS ?= $(TILE_DIR)/6_final.gds

# The tile's insertion delay comes from the log of its slow-corner report.
$(ARRAY_TILE_REPORT): $(TILE_DIR)/reports/6_final_func_ss.rpt

$(ARRAY_DIR)/4_1_cts.odb: $(ARRAY_DIR)/3_2_place.odb flow/top/clock_tree.tcl $(ARRAY_TIMING) $(TILE_DIR)/reports/6_final_func_ss.rpt
	$(call array_stage,4_1_cts,flow/top/clock_tree.tcl,TILE_REPORT=$(ARRAY_TILE_REPORT))

$(ARRAY_DIR)/4_2_repair.odb: $(ARRAY_DIR)/4_1_cts.odb flow/top/repair.tcl flow/top/stream_fanout.tcl $(ARRAY_FINISH)
	$(call array_stage,4_2_repair,flow/top/repair.tcl)

$(ARRAY_DIR)/5_1_grt.odb: $(ARRAY_DIR)/4_2_repair.odb flow/top/global_route.tcl $(ARRAY_FINISH)
	mkdir -p $(ARRAY_DIR)/reports
	$(call array_stage,5_1_grt,flow/top/global_route.tcl)

$(ARRAY_DIR)/5_2_route.odb: $(ARRAY_DIR)/5_1_grt.odb flow/top/route.tcl flow/top/settings.tcl
	$(call array_stage,5_2_route,flow/top/route.tcl)

# the routed top's parasitics, extracted in a session that writes no database
$(ARRAY_DIR)/reports/5_2_route.spef: $(ARRAY_DIR)/5_2_route.odb flow/top/extract.tcl
	$(call array_stage,5_2_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

# timing and electrical repair on the routed, extracted top, in three rounds
# The first routes the whole top again from its guides, which moves the
# wires of untouched nets too (one net's slew rose from 276 to 389 ps). The
# later rounds mend what the round before moved and route only their own
# nets around the kept wires. After the second, 7 pins were still over the
# slew limit, on the second round's hold buffers and on inverters at it.
$(ARRAY_DIR)/5_2_eco.odb: $(ARRAY_DIR)/5_2_route.odb $(ARRAY_DIR)/reports/5_2_route.spef flow/top/eco.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_eco,flow/top/eco.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_route.spef)

$(ARRAY_DIR)/reports/5_2_eco.spef: $(ARRAY_DIR)/5_2_eco.odb flow/top/extract.tcl
	$(call array_stage,5_2_eco_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

$(ARRAY_DIR)/5_2_eco2.odb: $(ARRAY_DIR)/5_2_eco.odb $(ARRAY_DIR)/reports/5_2_eco.spef flow/top/eco.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_eco2,flow/top/eco.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_eco.spef \
		ECO_SOURCE=$(ARRAY_DIR)/5_2_eco.odb ECO_OUT=$@ ECO_REROUTE_ALL=0)

$(ARRAY_DIR)/reports/5_2_eco2.spef: $(ARRAY_DIR)/5_2_eco2.odb flow/top/extract.tcl
	$(call array_stage,5_2_eco2_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

$(ARRAY_DIR)/5_2_eco3.odb: $(ARRAY_DIR)/5_2_eco2.odb $(ARRAY_DIR)/reports/5_2_eco2.spef flow/top/eco.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_eco3,flow/top/eco.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_eco2.spef \
		ECO_SOURCE=$(ARRAY_DIR)/5_2_eco2.odb ECO_OUT=$@ ECO_REROUTE_ALL=0)

$(ARRAY_DIR)/reports/5_2_eco3.spef: $(ARRAY_DIR)/5_2_eco3.odb flow/top/extract.tcl
	$(call array_stage,5_2_eco3_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

# The routed tree's spread, trimmed in whole delay buffers: a plan from the
# third round's extraction at the slow corner alone, which the fourth round
# carries out ahead of its repairs. A fifth round mends what the fourth
# moved.
$(ARRAY_DIR)/reports/5_2_clock_trim.txt: $(ARRAY_DIR)/5_2_eco3.odb $(ARRAY_DIR)/reports/5_2_eco3.spef flow/top/clock_trim.tcl \
		$(ARRAY_TIMING) $(ARRAY_TILE_REPORT)
	$(call array_stage,5_2_clock_trim,flow/top/clock_trim.tcl,TRIM_DB=$(ARRAY_DIR)/5_2_eco3.odb \
		TRIM_SPEF=$(ARRAY_DIR)/reports/5_2_eco3.spef TRIM_PLAN=$@.tmp TILE_REPORT=$(ARRAY_TILE_REPORT))
	mv $@.tmp $@

$(ARRAY_DIR)/5_2_eco4.odb: $(ARRAY_DIR)/5_2_eco3.odb $(ARRAY_DIR)/reports/5_2_eco3.spef $(ARRAY_DIR)/reports/5_2_clock_trim.txt \
		flow/top/eco.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_eco4,flow/top/eco.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_eco3.spef \
		ECO_SOURCE=$(ARRAY_DIR)/5_2_eco3.odb ECO_OUT=$@ ECO_REROUTE_ALL=0 ECO_CLOCK_TRIM=$(ARRAY_DIR)/reports/5_2_clock_trim.txt)

$(ARRAY_DIR)/reports/5_2_eco4.spef: $(ARRAY_DIR)/5_2_eco4.odb flow/top/extract.tcl
	$(call array_stage,5_2_eco4_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

$(ARRAY_DIR)/5_2_eco5.odb: $(ARRAY_DIR)/5_2_eco4.odb $(ARRAY_DIR)/reports/5_2_eco4.spef flow/top/eco.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_eco5,flow/top/eco.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_eco4.spef \
		ECO_SOURCE=$(ARRAY_DIR)/5_2_eco4.odb ECO_OUT=$@ ECO_REROUTE_ALL=0)

$(ARRAY_DIR)/reports/5_2_eco5.spef: $(ARRAY_DIR)/5_2_eco5.odb flow/top/extract.tcl
	$(call array_stage,5_2_eco5_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

# register clock pins over 60 ps at the slow corner on the extracted top:
# their buffer moves to the middle of its long wire, and only its nets are
# routed again
$(ARRAY_DIR)/5_2_clock_slew.odb: $(ARRAY_DIR)/5_2_eco5.odb $(ARRAY_DIR)/reports/5_2_eco5.spef flow/top/clock_slew.tcl $(ARRAY_FINISH)
	$(call array_stage,5_2_clock_slew,flow/top/clock_slew.tcl,ROUTE_SPEF=$(ARRAY_DIR)/reports/5_2_eco5.spef \
		ECO_SOURCE=$(ARRAY_DIR)/5_2_eco5.odb ECO_OUT=$@)

$(ARRAY_DIR)/5_3_fill.odb: $(ARRAY_DIR)/5_2_clock_slew.odb flow/top/fill.tcl flow/top/settings.tcl
	$(call array_stage,5_3_fill,flow/top/fill.tcl)

$(ARRAY_DIR)/6_final.odb $(ARRAY_DIR)/6_final.def $(ARRAY_DIR)/6_final.v $(ARRAY_DIR)/6_final.spef &: \
		$(ARRAY_DIR)/5_3_fill.odb flow/top/final.tcl flow/top/settings.tcl
	$(call array_stage,6_final,flow/top/final.tcl)

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. Cells and tiles stay instances of their GDS; the
# SRAM has no layout in the kit and stays an empty cell.
$(ARRAY_DIR)/6_final.gds: $(ARRAY_DIR)/6_final.def $(ARRAY_TILE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ARRAY_PLATFORM)/KLayout/asap7.lyt \
		--output $(ARRAY_DIR)/klayout.lyt --reference-dir $(ARRAY_DIR) \
		--lef-files $(ARRAY_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ARRAY_CELL_LEFS) \
		$(ARRAY_PLATFORM)/lef/fakeram_256x64.lef $(ARRAY_TILE_LEF)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=jet_array -rd in_def=$< \
		-rd in_files="$(ARRAY_CELL_GDS) $(ARRAY_TILE_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ARRAY_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ARRAY_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(ARRAY_DIR)/logs/6_gds.log; exit 1; }
	! grep -v "GDS_ALLOW_EMPTY\|fakeram_256x64" $(ARRAY_DIR)/logs/6_gds.log | grep -q "ERROR\|WARNING" || \
		{ grep "ERROR\|WARNING" $(ARRAY_DIR)/logs/6_gds.log | head; rm -f $@; exit 1; }

# final timing with the extracted parasitics, one mode and corner a session
ARRAY_FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(ARRAY_DIR)/reports/6_final_$(mode)_$(corner).rpt))
$(ARRAY_DIR)/reports/6_final_%.rpt: $(ARRAY_DIR)/6_final.odb $(ARRAY_DIR)/6_final.spef flow/top/final_report.tcl $(ARRAY_FINISH)
	$(call array_stage,report_$*,flow/top/final_report.tcl,SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) TILE_REPORT=$(ARRAY_TILE_REPORT))

.PHONY: array-final-report
array-final-report: $(ARRAY_FINAL_REPORTS)

# routed top, drawn large and averaged down to 500 pixels, 32 colours
$(ARRAY_DIR)/jet_array_routed.png: $(ARRAY_DIR)/6_final.odb flow/top/routed_picture.tcl
	$(call array_stage,routed_picture,flow/top/routed_picture.tcl)
	convert $(ARRAY_DIR)/jet_array_routed_full.png -filter box -resize 500x -colors 32 $@
	rm $(ARRAY_DIR)/jet_array_routed_full.png

# bump feed points for sign-off's drop
$(ARRAY_DIR)/power_sources.toml: $(ARRAY_DIR)/2_3_pdn.odb flow/top/power_sources.tcl flow/top/settings.tcl
	$(call array_stage,power_sources,flow/top/power_sources.tcl)

# the top's M7 straps over the tiles' M6 supply pins, which feed the tile's
# drop
$(ARRAY_DIR)/tile_power_sources.toml: $(ARRAY_DIR)/2_3_pdn.odb flow/top/tile_power_sources.tcl flow/top/settings.tcl
	$(call array_stage,tile_power_sources,flow/top/tile_power_sources.tcl)

# The [power] sources of both configurations are copies of these files, and
# the top's flow fails while a copy differs.
array-power-sources: $(ARRAY_DIR)/power_sources.toml $(ARRAY_DIR)/tile_power_sources.toml flow/check/power_sources.py \
		signoff/jet_array.flow.toml signoff/jet_tile.flow.toml
	status=0; \
	python3 flow/check/power_sources.py signoff/jet_array.flow.toml $(ARRAY_DIR)/power_sources.toml || status=1; \
	python3 flow/check/power_sources.py signoff/jet_tile.flow.toml $(ARRAY_DIR)/tile_power_sources.toml || status=1; \
	exit $$status

.PHONY: array-cts array-repair array-grt array-route array-eco array-final array-power-sources
array-cts: $(ARRAY_DIR)/4_1_cts.odb
array-repair: $(ARRAY_DIR)/4_2_repair.odb
array-grt: $(ARRAY_DIR)/5_1_grt.odb
array-route: $(ARRAY_DIR)/5_2_route.odb
array-eco: $(ARRAY_DIR)/5_2_clock_slew.odb
array-final: $(ARRAY_DIR)/6_final.odb $(ARRAY_DIR)/6_final.gds $(ARRAY_DIR)/6_final.v $(ARRAY_DIR)/6_final.spef \
	array-power-sources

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
