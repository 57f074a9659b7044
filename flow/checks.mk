SCAN_DIR ?= build/scan_shift
SCAN_TILE_DB ?= build/jet_tile/6_final.odb
SCAN_ARRAY_DB ?= build/jet_array/6_final.odb
FOURSTATE_DIR ?= build/fourstate
OPENROAD ?= openroad
NUM_CORES ?= 4

check_platform = $(FLOW_HOME)/platforms/asap7
check_kit_models = $(check_platform)/verilog/stdcell
check_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(check_platform)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
flop_count = grep -cE '^ *(SDF|DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' $(1)


.PHONY: scan-shift scan-shift-tile scan-shift-array scan-shift-case fourstate fourstate-case

scan-shift: scan-shift-tile scan-shift-array

scan-shift-tile: $(SCAN_DIR)/jet_tile.log

scan-shift-array: $(SCAN_DIR)/jet_array.log

# cell models
# Verilator reads no UDP tables, so neither simulator takes the kit's
# Verilog models: the cells are written from the Liberty, flops on
# nonblocking assignments. The Liberty gives ICG cells no function, so
# their model is tests/scan/icg_model.v. Taps and fillers come from the kit.
$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(check_libraries); write_verilog -noattr $@"

scan_models = $(SCAN_DIR)/cells.v tests/scan/icg_model.v $(check_kit_models)/empty.v

# netlists of the placed databases, with the chains stitched
$(SCAN_DIR)/jet_tile.v: $(SCAN_TILE_DB) flow/check/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -exit -no_init flow/check/scan_netlist.tcl > $(SCAN_DIR)/jet_tile_netlist.log 2>&1

$(SCAN_DIR)/jet_array.v: $(SCAN_ARRAY_DB) flow/check/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -exit -no_init flow/check/scan_netlist.tcl > $(SCAN_DIR)/jet_array_netlist.log 2>&1

# tile: Icarus, four states
scan_tile_bench = rtl/jet_pkg.sv tests/scan/scan_shift_pkg.sv tests/scan/scan_shift_check.sv tests/scan/tile_scan_tb.sv

# scan_tile NETLIST LOG: true when the run passes
scan_tile = iverilog -g2012 -o $(basename $(2)).vvp -s tile_scan_tb $(scan_tile_bench) $(1) $(addprefix -l ,$(scan_models)) && \
  timeout 300 vvp -n $(basename $(2)).vvp +flops=$$($(call flop_count,$(1))) > $(2) && grep -qx 'SCAN PASS' $(2)
scan_lines = grep -E '^(scan|error|after shift|SCAN)' $(1)

$(SCAN_DIR)/jet_tile.log: $(SCAN_DIR)/jet_tile.v $(scan_tile_bench) $(scan_models)
	rm -f $@
	$(call scan_tile,$<,$(SCAN_DIR)/jet_tile.run); status=$$?; $(call scan_lines,$(SCAN_DIR)/jet_tile.run); exit $$status
	mv $(SCAN_DIR)/jet_tile.run $@

# Array: the top netlist with the tile netlist in all 16 places. Icarus
# takes minutes for the shift, so the array runs in Verilator, which has
# two states. The flops start random, and the exit sequence must give zero
# outputs from two seeds, in place of the known check of four states. A
# net with two drivers, which four states would show as unknown, fails
# from the build log.
scan_array_bench = rtl/jet_pkg.sv tests/scan/scan_shift_pkg.sv tests/scan/scan_shift_check.sv tests/scan/array_scan_tb.sv
scan_array_sources = $(scan_array_bench) $(SCAN_DIR)/jet_array.v $(SCAN_DIR)/jet_tile.v \
  tb/models/fakeram_256x64.v $(scan_models)

$(SCAN_DIR)/array_obj/array_scan: $(scan_array_sources)
	rm -rf $(SCAN_DIR)/array_obj
	verilator --binary --timing -j $(NUM_CORES) --top-module array_scan_tb --x-initial unique \
		-Wno-fatal -Wno-lint -Wno-style --Mdir $(SCAN_DIR)/array_obj -o array_scan \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(scan_array_sources) > $(SCAN_DIR)/array_build.log 2>&1 || \
		{ tail -n 20 $(SCAN_DIR)/array_build.log; exit 1; }

$(SCAN_DIR)/jet_array.log: $(SCAN_DIR)/array_obj/array_scan $(SCAN_DIR)/jet_tile.log
	rm -f $@
	segments=$$(sed -n 's/^scan chain \([0-7]\): \([0-9]*\) flops.*/+tile_segment\1=\2/p' $(SCAN_DIR)/jet_tile.log); \
	flops=$$(( $$($(call flop_count,$(SCAN_DIR)/jet_array.v)) + \
		$$(grep -c '^ *jet_tile ' $(SCAN_DIR)/jet_array.v) * $$($(call flop_count,$(SCAN_DIR)/jet_tile.v)) )); \
	status=0; \
	for seed in 1 2; do \
		echo "seed $$seed"; \
		timeout 300 $< +flops=$$flops $$segments +verilator+rand+reset+2 +verilator+seed+$$seed > $@.seed$$seed || status=1; \
		$(call scan_lines,$@.seed$$seed); \
		grep -qx 'SCAN PASS' $@.seed$$seed || status=1; \
	done; \
	if grep -A1 'MULTIDRIVEN: $(SCAN_DIR)' $(SCAN_DIR)/array_build.log; then \
		echo "error: the netlist drives a net twice, which two-state Verilator resolves silently"; \
		status=1; \
	fi; \
	exit $$status
	cat $@.seed1 $@.seed2 > $@

# Planted faults on the tile: one flop bypassed, and one link taken from
# the next segment. Each must fail, on its own chain.
scan-shift-case: $(SCAN_TILE_DB) tests/cases/scan_broken_link.tcl $(scan_tile_bench) $(scan_models)
	rm -rf $(SCAN_DIR)/cases
	mkdir -p $(SCAN_DIR)/cases
	for fault in skip cross; do \
		CASE_SOURCE=$(SCAN_TILE_DB) CASE_FAULT=$$fault CASE_NETLIST=$(SCAN_DIR)/cases/$$fault.v \
			$(OPENROAD) -exit -no_init tests/cases/scan_broken_link.tcl > $(SCAN_DIR)/cases/$$fault.netlist.log 2>&1 || exit 1; \
		grep '^case' $(SCAN_DIR)/cases/$$fault.netlist.log; \
		if $(call scan_tile,$(SCAN_DIR)/cases/$$fault.v,$(SCAN_DIR)/cases/$$fault.log); then exit 1; fi; \
		$(call scan_lines,$(SCAN_DIR)/cases/$$fault.log); \
	done
	grep -qx 'SCAN FAIL: 1 errors' $(SCAN_DIR)/cases/skip.log
	grep -q '^error: chains hold [0-9]* flops, the netlist has [0-9]* flops' $(SCAN_DIR)/cases/skip.log
	grep -qx 'SCAN FAIL: 2 errors' $(SCAN_DIR)/cases/cross.log
	grep -q '^error: scan chain 5: its pattern did not come out whole' $(SCAN_DIR)/cases/cross.log

# four-state run of the RTL
fourstate_bench = tests/fourstate/fourstate_tb.sv
fourstate_models = tb/models/fakeram_256x64.v -l $(check_kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# fourstate SOURCES LOG: true when the run passes
fourstate = iverilog -g2012 -gno-specify -o $(basename $(2)).vvp -s fourstate_tb $(1) $(fourstate_models) $(fourstate_bench) && \
  timeout 120 vvp -n $(basename $(2)).vvp > $(2) && grep -qx 'FOURSTATE PASS' $(2)
fourstate_lines = grep -E '^(four-state|FOURSTATE| *[0-9.]+ ns:)' $(1)
fourstate_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/jet_array.json)

fourstate: $(FOURSTATE_DIR)/fourstate.log

$(FOURSTATE_DIR)/fourstate.log: designs/jet_array.json $(fourstate_rtl) $(fourstate_bench)
	mkdir -p $(FOURSTATE_DIR)
	rm -f $@
	$(call fourstate,$(fourstate_rtl),$(FOURSTATE_DIR)/fourstate.run); status=$$?; $(call fourstate_lines,$(FOURSTATE_DIR)/fourstate.run); exit $$status
	mv $(FOURSTATE_DIR)/fourstate.run $@

# Two planted faults each take the reset from one control register. The
# crossing counter then reads unknown. The readout's pending flag holds an
# unknown value that the RTL's if statements read as false, so no output
# goes unknown, but the accept is never sent, which the run also checks.
fourstate_cases = counter_no_reset pending_no_reset

fourstate-case: designs/jet_array.json $(fourstate_rtl) $(fourstate_bench) $(patsubst %,tests/cases/fourstate_%.patch,$(fourstate_cases))
	rm -rf $(FOURSTATE_DIR)/cases
	for case in $(fourstate_cases); do \
		mkdir -p $(FOURSTATE_DIR)/cases/$$case/rtl; \
		cp $(fourstate_rtl) $(FOURSTATE_DIR)/cases/$$case/rtl/; \
		patch -s -p1 -d $(FOURSTATE_DIR)/cases/$$case < tests/cases/fourstate_$$case.patch || exit 1; \
		echo "case $$case"; \
		if $(call fourstate,$(addprefix $(FOURSTATE_DIR)/cases/$$case/,$(fourstate_rtl)),$(FOURSTATE_DIR)/cases/$$case.log); then exit 1; fi; \
		$(call fourstate_lines,$(FOURSTATE_DIR)/cases/$$case.log); \
	done
	grep -q '^FOURSTATE FAIL: 0 errors, [1-9][0-9]* unknown' $(FOURSTATE_DIR)/cases/counter_no_reset.log
	grep -q 'csr_rdata is unknown (counter read)' $(FOURSTATE_DIR)/cases/counter_no_reset.log
	grep -q '^FOURSTATE FAIL: 2 errors, 0 unknown' $(FOURSTATE_DIR)/cases/pending_no_reset.log
	grep -q 'error: readout sent 0 words' $(FOURSTATE_DIR)/cases/pending_no_reset.log

# utilisation window of the targets table
OUTLINE_TILE_DB ?= build/jet_tile/6_final.odb
OUTLINE_TOP_DB ?= build/jet_array/6_final.odb
outline_dir = $(CHECK_DIR)/outline

# outline NAME TILE_PERCENT BAND_PERCENT: both levels redrawn to those
# utilisations, and the targets table on them with its exit code at the end
# of its log
define outline
CASE_SOURCE=$(OUTLINE_TILE_DB) CASE_DB=$(outline_dir)/$(1)_tile.odb CASE_UTILISATION=$(2) \
	$(OPENROAD) -exit -no_init tests/cases/targets_outline.tcl > $(outline_dir)/$(1)_tile.log 2>&1
CASE_SOURCE=$(OUTLINE_TOP_DB) CASE_DB=$(outline_dir)/$(1)_top.odb CASE_UTILISATION=$(3) \
	$(OPENROAD) -exit -no_init tests/cases/targets_outline.tcl > $(outline_dir)/$(1)_top.log 2>&1
grep -h '^case' $(outline_dir)/$(1)_tile.log $(outline_dir)/$(1)_top.log
TARGET_STAGE=case TARGET_TILE_DB=$(outline_dir)/$(1)_tile.odb TARGET_TOP_DB=$(outline_dir)/$(1)_top.odb \
	TARGET_CLOCK=$(final_dir)/func_SS/clock.txt \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check/targets.tcl > $(outline_dir)/$(1).log 2>&1; \
	echo "targets exit $$?" >> $(outline_dir)/$(1).log; grep -E '^(tile|band) utilisation' $(outline_dir)/$(1).log
endef

# The tile is redrawn 0.5 points over its window and the band 0.5 under it,
# and both rows must fail. Redrawn to the middle of each window, both pass.
.PHONY: targets-outline-case
targets-outline-case: $(OUTLINE_TILE_DB) $(OUTLINE_TOP_DB) flow/check/targets.tcl tests/cases/targets_outline.tcl
	rm -rf $(outline_dir)
	mkdir -p $(outline_dir)
	$(call outline,wrong,58.5,50.5)
	$(call outline,right,57.5,51.5)
	grep -q '^tile utilisation .* FAIL *58\.5% ' $(outline_dir)/wrong.log
	grep -q '^band utilisation .* FAIL *50\.5% ' $(outline_dir)/wrong.log
	! grep -qx 'targets exit 0' $(outline_dir)/wrong.log
	grep -q '^tile utilisation .* PASS *57\.5% ' $(outline_dir)/right.log
	grep -q '^band utilisation .* PASS *51\.5% ' $(outline_dir)/right.log
