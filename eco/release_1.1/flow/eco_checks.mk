# The checks read the top from ECO_TOP_FINAL. ECO_ARRAY_DIR also names the
# folder that the ECO stage writes, so pointing it at release 1.0's top would
# run the stage into that top's folder.
ECO_ARRAY_DIR ?= build/eco/jet_array
ECO_TOP_FINAL ?= $(ECO_ARRAY_DIR)
ECO_TILE_FINAL ?= build/jet_tile
ECO_SRC_DIR ?= build/eco/src
ECO_CHECK_DIR ?= build/eco/check
ECO_SCAN_DIR ?= build/eco/scan_shift
ECO_FOURSTATE_DIR ?= build/eco/fourstate
ECO_HANDOFF_DIR ?= build/eco/handoff

.PHONY: eco-tile-views eco-flat-timing eco-targets eco-scan-shift eco-fourstate eco-handoff eco-handoff-compare \
	handoff handoff-compare

# tile views against release 1.0
# The tile is rebuilt by the frozen flow and must come out as released. Its
# SPEF and its GDS carry the time of writing, so the GDS is compared with
# the dates of its library and cell records zeroed, and the SPEF only
# through the checks that read it.
ECO_TILE_VIEWS ?= $(ECO_TILE_FINAL)/views
ECO_TILE_GDS ?= $(ECO_TILE_FINAL)/6_final.gds
eco_tile_sums = eco/tile_release_1.0.sha256
eco_tile_gds_digest = eco/tile_release_1.0_gds.digest
eco_tile_files = jet_tile.lef jet_tile_ss.lib jet_tile_tt.lib jet_tile_ff.lib jet_tile.v

eco-tile-views: $(eco_tile_sums) $(eco_tile_gds_digest) flow/eco/gds_digest.py \
		$(addprefix $(ECO_TILE_VIEWS)/,$(eco_tile_files)) $(ECO_TILE_GDS)
	for file in $(eco_tile_files); do \
		grep -qx "[0-9a-f]\{64\}  build/jet_tile/views/$$file" $(eco_tile_sums) || \
			{ echo "eco tile views: FAIL, no release value for $$file"; exit 1; }; \
	done
	grep -v '^#' $(eco_tile_sums) | sed 's|  build/jet_tile/views/|  $(ECO_TILE_VIEWS)/|' | sha256sum --strict -c - || \
		{ echo "eco tile views: FAIL, the views differ from release 1.0"; exit 1; }
	expected=$$(grep -v '^#' $(eco_tile_gds_digest) | cut -c1-64); \
	measured=$$(python3 flow/eco/gds_digest.py $(ECO_TILE_GDS)) || exit 1; \
	echo "$$measured"; \
	test -n "$$expected" && test "$${measured%% *}" = "$$expected" || \
		{ echo "eco tile views: FAIL, $(ECO_TILE_GDS) differs from release 1.0 beyond its dates"; exit 1; }
	@echo "eco tile views: PASS, LEF, Liberty at SS, TT and FF and netlist equal release 1.0, GDS equal but for its dates"

# checks of the ECO's top
# The frozen rules take their folders from variables, so each runs in a
# make of its own with the ECO's top beside release 1.0's tile.
eco_check_variables = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_TILE_FINAL=$(ECO_TILE_FINAL) CHECK_TOP_FINAL=$(ECO_TOP_FINAL)

eco-flat-timing:
	$(MAKE) -j1 flat-timing $(eco_check_variables)

# The clock rows read the flat session at the slow corner in func, so
# eco-flat-timing runs first.
eco-targets:
	$(MAKE) -j1 targets $(eco_check_variables)

# The chains are measured from the shifted patterns, so the six added flops
# need no table.
eco-scan-shift:
	$(MAKE) -j1 scan-shift SCAN_DIR=$(ECO_SCAN_DIR) SCAN_TILE_DB=$(ECO_TILE_FINAL)/6_final.odb \
		SCAN_ARRAY_DB=$(ECO_TOP_FINAL)/6_final.odb

# four-state run of the patched RTL
# The frozen rule reads its file list from the frozen design, so this one
# takes the same list from the patched copy.
eco_fourstate_rtl = $(addprefix $(ECO_SRC_DIR)/,$(fourstate_rtl))

eco-fourstate: $(ECO_FOURSTATE_DIR)/fourstate.log

$(ECO_FOURSTATE_DIR)/fourstate.log: fourstate_models = $(ECO_SRC_DIR)/tb/models/fakeram_256x64.v \
	-l $(check_kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v
$(ECO_FOURSTATE_DIR)/fourstate.log: $(ECO_SRC_DIR)/.applied $(fourstate_bench)
	mkdir -p $(@D)
	rm -f $@
	$(call fourstate,$(eco_fourstate_rtl),$(@D)/fourstate.run); status=$$?; $(call fourstate_lines,$(@D)/fourstate.run); exit $$status
	mv $(@D)/fourstate.run $@

# hand-off views of release 1.1
# The tile's views are release 1.0's, held to it first. The frozen rules
# record each top view as made by make array-final, so the records of views
# copied from the ECO's top are set to the ECO's own target before the
# manifest is written.
ECO_TOP_RUN ?= make eco-final
eco_handoff_variables = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TILE_DIR=$(ECO_TILE_FINAL) HANDOFF_TOP_DIR=$(ECO_TOP_FINAL)
eco_handoff_views = $(patsubst $(HANDOFF_DIR)/%,$(ECO_HANDOFF_DIR)/%,$(HANDOFF_VIEWS))

eco-handoff: eco-tile-views
	$(MAKE) -j1 $(eco_handoff_variables) $(eco_handoff_views)
	for record in $$(grep -l "make array-final: $(ECO_TOP_FINAL)/" $(ECO_HANDOFF_DIR)/records/jet_array*); do \
		sed -i 's|make array-final: $(ECO_TOP_FINAL)/|$(ECO_TOP_RUN): $(ECO_TOP_FINAL)/|' $$record || exit 1; \
		rm -f $(ECO_HANDOFF_DIR)/manifest.csv; \
	done
	$(MAKE) -j1 $(eco_handoff_variables) handoff-write
	cut -d, -f1,3,6 $(ECO_HANDOFF_DIR)/manifest.csv

eco-handoff-compare: eco-handoff
	$(MAKE) -j1 $(eco_handoff_variables) handoff-write-compare

# The ECO's top is the one shipped, so the hand-off targets give its views.
handoff: eco-handoff
handoff-compare: eco-handoff-compare
