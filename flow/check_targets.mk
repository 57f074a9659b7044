CHECK_DIR ?= build/check
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
STA ?= sta
OPENROAD ?= openroad

# placed databases, until the routed ones exist
CHECK_TILE_PLACED ?= build/jet_tile/3_2_place.odb
CHECK_TOP_PLACED ?= build/jet_array/3_2_place.odb
CHECK_TILE_LAYERS ?= M2-M6 M4-M6
CHECK_TOP_LAYERS ?= M2-M7 M4-M7

# final data of each level, as the flow writes it: database, netlist and
# the one extracted SPEF that serves every corner
CHECK_TILE_FINAL ?= build/jet_tile
CHECK_TOP_FINAL ?= build/jet_array

placed_dir = $(CHECK_DIR)/placed
final_dir = $(CHECK_DIR)/final

# view DATABASE PREFIX SIGNAL_LAYERS CLOCK_LAYERS: netlist and placement parasitics of one level
define placed_view
mkdir -p $(placed_dir)
VIEW_DB=$(1) VIEW_NETLIST=$(2).v VIEW_SPEF=$(2).spef VIEW_SIGNAL_LAYERS=$(3) VIEW_CLOCK_LAYERS=$(4) \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check/placed_views.tcl \
	> $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

$(placed_dir)/jet_tile.v $(placed_dir)/jet_tile.spef &: $(CHECK_TILE_PLACED) flow/check/placed_views.tcl
	$(call placed_view,$<,$(placed_dir)/jet_tile,$(word 1,$(CHECK_TILE_LAYERS)),$(word 2,$(CHECK_TILE_LAYERS)))

$(placed_dir)/jet_array.v $(placed_dir)/jet_array.spef &: $(CHECK_TOP_PLACED) flow/check/placed_views.tcl
	$(call placed_view,$<,$(placed_dir)/jet_array,$(word 1,$(CHECK_TOP_LAYERS)),$(word 2,$(CHECK_TOP_LAYERS)))

# session STAGE TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF ABUTMENTS [FOLDER]: one flat sta session
# for the mode and corner in the shell's loop, with its log, run time and reports in
# FOLDER/MODE_CORNER, by default CHECK_DIR/STAGE/MODE_CORNER
define flat_session
run=$(or $(7),$(CHECK_DIR)/$(1))/$${mode}_$${corner}; mkdir -p $$run; \
FLAT_STAGE=$(1) SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
	FLAT_TOP_NETLIST=$(2) FLAT_TILE_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_TILE_SPEF=$(5) FLAT_ABUTMENTS=$(6) \
	/usr/bin/time -f "flat timing $(1) $$mode $$corner %e s" -o $$run/time \
	timeout $(CHECK_TIMEOUT) $(STA) -no_splash -threads $(CHECK_THREADS) -exit flow/check/flat_timing.tcl \
	> $$run/flat.log 2>&1 || status=1; \
grep "^flat timing [^:]*:" $$run/flat.log; cat $$run/time
endef

flat_inputs = flow/check/flat_timing.tcl constraints/jet_array.sdc constraints/view_derates.sdc

# abutments DATABASE PREFIX: the nets that join two tiles at their shared edge,
# as a SPEF of contacts and a table, from the top's layout
define abutments
mkdir -p $(dir $(2))
ABUTMENT_DB=$(1) ABUTMENT_OUT=$(2) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads 1 flow/check/abutments.tcl \
	> $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }; \
grep "^abutments:" $(2).log | head -n 4
endef

$(final_dir)/abutments.spef $(final_dir)/abutments.txt &: $(CHECK_TOP_FINAL)/6_final.odb flow/check/abutments.tcl
	$(call abutments,$<,$(final_dir)/abutments)

# Each corner is timed in a session of its own, because clock latencies
# mix when several corners are loaded. Every session runs, and the target
# fails if one of them does. The placed estimate has one set of wire
# parasitics for both corners.
.PHONY: flat-timing flat-timing-placed targets targets-placed targets-case abutments-case

flat-timing-placed: $(placed_dir)/jet_tile.v $(placed_dir)/jet_tile.spef $(placed_dir)/jet_array.v $(placed_dir)/jet_array.spef $(flat_inputs)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	$(call flat_session,placed,$(placed_dir)/jet_array.v,$(placed_dir)/jet_tile.v,$(placed_dir)/jet_array.spef,$(placed_dir)/jet_tile.spef); \
	done; done; \
	exit $$status


flat-timing: $(flat_inputs) $(foreach level,$(CHECK_TILE_FINAL) $(CHECK_TOP_FINAL),$(level)/6_final.v $(level)/6_final.spef) \
		$(final_dir)/abutments.spef
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	$(call flat_session,final,$(CHECK_TOP_FINAL)/6_final.v,$(CHECK_TILE_FINAL)/6_final.v,$(CHECK_TOP_FINAL)/6_final.spef,$(CHECK_TILE_FINAL)/6_final.spef,$(final_dir)/abutments.spef); \
	done; done; \
	exit $$status

# The case moves tile (0, 3) east by one site, so that its pins no longer
# touch those of tile (0, 2). Those nets are then no abutments, and one flat
# session must fail on them for want of parasitics, and on nothing else.
abutments-case: $(CHECK_TOP_FINAL)/6_final.odb flow/check/abutments.tcl tests/cases/abutment_gap.tcl $(flat_inputs) \
		$(foreach level,$(CHECK_TILE_FINAL) $(CHECK_TOP_FINAL),$(level)/6_final.v $(level)/6_final.spef)
	mkdir -p $(CHECK_DIR)/case
	CASE_SOURCE=$< CASE_DB=$(CHECK_DIR)/case/abutment_gap.odb \
		$(OPENROAD) -exit -no_init tests/cases/abutment_gap.tcl > $(CHECK_DIR)/case/abutment_gap.log 2>&1
	$(call abutments,$(CHECK_DIR)/case/abutment_gap.odb,$(CHECK_DIR)/case/abutments)
	grep -q "^abutments: [0-9]* nets between 22 tile pairs" $(CHECK_DIR)/case/abutments.log
	mode=func; corner=FF; status=0; \
	$(call flat_session,final,$(CHECK_TOP_FINAL)/6_final.v,$(CHECK_TILE_FINAL)/6_final.v,$(CHECK_TOP_FINAL)/6_final.spef,$(CHECK_TILE_FINAL)/6_final.spef,$(CHECK_DIR)/case/abutments.spef,$(CHECK_DIR)/case); \
	failures=$(CHECK_DIR)/case/func_FF/failures.txt; \
	test $$status -ne 0 && \
	grep -q "^no parasitics on u_tile_0_3/" $$failures && \
	grep -q "^no parasitics on u_tile_0_2/" $$failures && \
	! grep "^no parasitics" $$failures | grep -qv "^no parasitics on u_tile_0_[23]/"

# targets STAGE TILE_DB TOP_DB LOG: the table of targets that signoff does not measure
define target_table
mkdir -p $(CHECK_DIR)/$(1)
TARGET_STAGE=$(1) TARGET_TILE_DB=$(2) TARGET_TOP_DB=$(3) TARGET_CLOCK=$(CHECK_DIR)/$(1)/func_SS/clock.txt \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check/targets.tcl > $(4) 2>&1; \
status=$$?; sed -n '/^targets on/,$$p' $(4); exit $$status
endef

# The clock rows read what the flat session at the slow corner in func
# wrote, so flat timing of the same stage runs first. Placed data has no
# tree, and those two rows then fail as not measured.
targets-placed: $(CHECK_TILE_PLACED) $(CHECK_TOP_PLACED) flow/check/targets.tcl
	$(call target_table,placed,$(CHECK_TILE_PLACED),$(CHECK_TOP_PLACED),$(placed_dir)/targets.log)

# The clock rows read the flat session at the slow corner in func, so
# make signoff runs flat-timing first; a missing file fails the rows.
targets: flow/check/targets.tcl $(CHECK_TILE_FINAL)/6_final.odb $(CHECK_TOP_FINAL)/6_final.odb
	$(call target_table,final,$(CHECK_TILE_FINAL)/6_final.odb,$(CHECK_TOP_FINAL)/6_final.odb,$(final_dir)/targets.log)

# The case raises tile (3, 1) by 6.48 um, and the table must fail on the
# channel below it and on the pins of its row neighbours.
targets-case: $(CHECK_TILE_PLACED) $(CHECK_TOP_PLACED) flow/check/targets.tcl tests/cases/targets_moved_tile.tcl
	mkdir -p $(CHECK_DIR)/case
	CASE_SOURCE=$(CHECK_TOP_PLACED) CASE_DB=$(CHECK_DIR)/case/moved_tile.odb \
		$(OPENROAD) -exit -no_init tests/cases/targets_moved_tile.tcl > $(CHECK_DIR)/case/moved_tile.log 2>&1
	TARGET_STAGE=case TARGET_TILE_DB=$(CHECK_TILE_PLACED) TARGET_TOP_DB=$(CHECK_DIR)/case/moved_tile.odb \
		TARGET_CLOCK=$(placed_dir)/func_SS/clock.txt \
		$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check/targets.tcl > $(CHECK_DIR)/case/targets.log 2>&1; \
	status=$$?; grep -E "^(channel height|inter-tile|targets:)" $(CHECK_DIR)/case/targets.log; \
	test $$status -ne 0 && \
	grep -q "^channel height .* FAIL .* at column 1 below row 3" $(CHECK_DIR)/case/targets.log && \
	grep -q "^inter-tile pins .* FAIL .*u_tile_3_0/.* misses u_tile_3_1/" $(CHECK_DIR)/case/targets.log
