ECO_ARRAY_DIR ?= build/eco/jet_array
ECO_START_DB ?= $(ARRAY_DIR)/6_final.odb
ECO_START_SPEF ?= $(ARRAY_DIR)/6_final.spef
ECO_STAGE_TIMEOUT ?= 7200
ECO_THREADS ?= 8

ECO_ENV = QT_QPA_PLATFORM=offscreen TOP_DIR=$(ECO_ARRAY_DIR) TOP_NETLIST=$(ARRAY_NETLIST) TOP_SDC=$(ARRAY_SDC) \
	TILE_LEF=$(ARRAY_TILE_LEF) TILE_LIB=$(ARRAY_TILE_LIB) TOP_THREADS=$(ECO_THREADS) ROUTE_THREADS=$(ECO_THREADS)

# stage NAME SCRIPT [VARIABLES]: one OpenROAD session, its log and run time in $(ECO_ARRAY_DIR)/logs
eco_stage = mkdir -p $(ECO_ARRAY_DIR)/logs $(ECO_ARRAY_DIR)/reports && \
	$(ECO_ENV) $(3) /usr/bin/time -f "$(1) %e s" -o $(ECO_ARRAY_DIR)/logs/$(1).time \
	timeout $(ECO_STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(2) \
	> $(ECO_ARRAY_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(ECO_ARRAY_DIR)/logs/$(1).log; exit 1; }

# readout parity on release 1.0's routed top, placed and routed globally
$(ECO_ARRAY_DIR)/5_2_parity_grt.odb: $(ECO_START_DB) $(ECO_START_SPEF) flow/eco/readout_parity.tcl flow/eco/parity_common.tcl \
		$(ARRAY_FINISH)
	$(call eco_stage,5_2_parity,flow/eco/readout_parity.tcl,ECO_START=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_OUT=$@)

# The detailed route starts again from the global route, with the wires of
# the net that it names taken up, each time that it stops with DRT-1231
# (exit status 3), up to ECO_ROUTE_ATTEMPTS sessions.
ECO_ROUTE_ATTEMPTS ?= 4
eco_access_nets = $(ECO_ARRAY_DIR)/reports/5_2_parity_access.txt
$(ECO_ARRAY_DIR)/5_2_parity.odb: $(ECO_ARRAY_DIR)/5_2_parity_grt.odb flow/eco/readout_parity_route.tcl flow/top/settings.tcl
	mkdir -p $(ECO_ARRAY_DIR)/logs $(ECO_ARRAY_DIR)/reports
	rm -f $(eco_access_nets) $(ECO_ARRAY_DIR)/logs/5_2_parity_route_*
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
		log=$(ECO_ARRAY_DIR)/logs/5_2_parity_route_$$attempt.log; \
		$(ECO_ENV) ROUTE_SOURCE=$< ROUTE_OUT=$@ ROUTE_ACCESS_NETS=$(eco_access_nets) \
			ROUTE_DRC=$(ECO_ARRAY_DIR)/reports/5_2_parity_drc.rpt \
			/usr/bin/time -f "5_2_parity_route_$$attempt %e s" -o $(ECO_ARRAY_DIR)/logs/5_2_parity_route_$$attempt.time \
			timeout $(ECO_STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco/readout_parity_route.tcl \
			> $$log 2>&1; \
		status=$$?; \
		test $$status -eq 0 && exit 0; \
		test $$status -eq 3 || { tail -n 20 $$log; exit 1; }; \
	done; \
	echo "eco route: still stopped by DRT-1231 after $(ECO_ROUTE_ATTEMPTS) sessions"; exit 1

$(ECO_ARRAY_DIR)/reports/5_2_parity.spef: $(ECO_ARRAY_DIR)/5_2_parity.odb flow/top/extract.tcl
	$(call eco_stage,5_2_parity_extract,flow/top/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

$(ECO_ARRAY_DIR)/5_3_fill.odb: $(ECO_ARRAY_DIR)/5_2_parity.odb flow/eco/fill.tcl flow/top/settings.tcl
	$(call eco_stage,5_3_fill,flow/eco/fill.tcl,FILL_SOURCE=$<)

$(ECO_ARRAY_DIR)/6_final.odb $(ECO_ARRAY_DIR)/6_final.def $(ECO_ARRAY_DIR)/6_final.v $(ECO_ARRAY_DIR)/6_final.spef &: \
		$(ECO_ARRAY_DIR)/5_3_fill.odb flow/top/final.tcl flow/top/settings.tcl
	$(call eco_stage,6_final,flow/top/final.tcl)

# the recipe of the frozen top's GDS, on the ECO's folder
$(ECO_ARRAY_DIR)/6_final.gds: $(ECO_ARRAY_DIR)/6_final.def $(ARRAY_TILE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ARRAY_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_ARRAY_DIR)/klayout.lyt --reference-dir $(ECO_ARRAY_DIR) \
		--lef-files $(ARRAY_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ARRAY_CELL_LEFS) \
		$(ARRAY_PLATFORM)/lef/fakeram_256x64.lef $(ARRAY_TILE_LEF)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=jet_array -rd in_def=$< \
		-rd in_files="$(ARRAY_CELL_GDS) $(ARRAY_TILE_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ECO_ARRAY_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_ARRAY_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(ECO_ARRAY_DIR)/logs/6_gds.log; exit 1; }
	! grep -v "GDS_ALLOW_EMPTY\|fakeram_256x64" $(ECO_ARRAY_DIR)/logs/6_gds.log | grep -q "ERROR\|WARNING" || \
		{ grep "ERROR\|WARNING" $(ECO_ARRAY_DIR)/logs/6_gds.log | head; rm -f $@; exit 1; }

# timing before and after, one mode and corner a session: release 1.0's
# final top, and the ECO's routed top with its extraction
eco_report_variables = SIGNOFF_MODE=$(word 1,$(subst _, ,$(1))) REPORT_CORNER=$(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)
ECO_REPORTS = $(foreach mode,func shift,$(foreach corner,ss tt ff, \
	$(ECO_ARRAY_DIR)/reports/release_$(mode)_$(corner).log $(ECO_ARRAY_DIR)/reports/5_2_parity_$(mode)_$(corner).log))

$(ECO_ARRAY_DIR)/reports/release_%.log: $(ECO_START_DB) $(ECO_START_SPEF) flow/eco/readout_parity_report.tcl flow/eco/parity_common.tcl \
		$(ARRAY_FINISH)
	$(call eco_stage,release_report_$*,flow/eco/readout_parity_report.tcl,$(call eco_report_variables,$*) \
		REPORT_DB=$(ECO_START_DB) REPORT_SPEF=$(ECO_START_SPEF))
	cp $(ECO_ARRAY_DIR)/logs/release_report_$*.log $@

$(ECO_ARRAY_DIR)/reports/5_2_parity_%.log: $(ECO_ARRAY_DIR)/5_2_parity.odb $(ECO_ARRAY_DIR)/reports/5_2_parity.spef \
		flow/eco/readout_parity_report.tcl flow/eco/parity_common.tcl $(ARRAY_FINISH)
	$(call eco_stage,5_2_parity_report_$*,flow/eco/readout_parity_report.tcl,$(call eco_report_variables,$*) \
		REPORT_DB=$< REPORT_SPEF=$(ECO_ARRAY_DIR)/reports/5_2_parity.spef)
	cp $(ECO_ARRAY_DIR)/logs/5_2_parity_report_$*.log $@

.PHONY: eco-stage eco-report eco-final
eco-stage: $(ECO_ARRAY_DIR)/5_2_parity.odb
eco-report: $(ECO_REPORTS)
eco-final: $(ECO_ARRAY_DIR)/6_final.odb $(ECO_ARRAY_DIR)/6_final.gds $(ECO_ARRAY_DIR)/6_final.v $(ECO_ARRAY_DIR)/6_final.spef \
	$(ECO_REPORTS)

# the ECO's routed top with the added cells in red, 2 pixels a micron
$(ECO_ARRAY_DIR)/reports/start_names.txt: $(ECO_START_DB) flow/eco/cell_names.tcl
	$(call eco_stage,start_names,flow/eco/cell_names.tcl,NAMES_DB=$< NAMES_OUT=$@)

$(ECO_ARRAY_DIR)/jet_array_eco_routed.png: $(ECO_ARRAY_DIR)/6_final.odb $(ECO_ARRAY_DIR)/reports/start_names.txt \
		flow/eco/picture.tcl
	$(call eco_stage,picture,flow/eco/picture.tcl,PICTURE_DB=$< PICTURE_START_NAMES=$(ECO_ARRAY_DIR)/reports/start_names.txt \
		PICTURE_OUT=$(ECO_ARRAY_DIR)/jet_array_eco_routed.svg PICTURE_PIXELS_PER_UM=2)
	convert $(ECO_ARRAY_DIR)/jet_array_eco_routed.svg -colors 32 $@

.PHONY: eco-picture
eco-picture: $(ECO_ARRAY_DIR)/jet_array_eco_routed.png
