HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_DIR ?= build/jet_tile
HANDOFF_TOP_DIR ?= build/jet_array
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_DIR)/views
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE_DIR)/6_final.gds
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_DIR)/6_final.gds
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 3600
OPENROAD ?= openroad
STA ?= sta

handoff_tile = $(HANDOFF_DIR)/jet_tile
handoff_top = $(HANDOFF_DIR)/jet_array
handoff_corners = ss tt ff
handoff_modes = func shift
handoff_upper = $(shell echo $(1) | tr a-z A-Z)

handoff_env = QT_QPA_PLATFORM=offscreen TILE_DIR=$(HANDOFF_TILE_DIR) TILE_SDC=constraints/jet_tile.sdc \
	TILE_DRIVE_SDC=constraints/jet_tile_drive.sdc TOP_DIR=$(HANDOFF_TOP_DIR) TOP_SDC=constraints/jet_array.sdc \
	TILE_LIB=$(HANDOFF_TILE_VIEWS)/jet_tile_ss.lib
handoff_tile_scripts = flow/handoff/common.tcl flow/tile/settings.tcl flow/tile/timing.tcl flow/common/constraints.tcl \
	constraints/jet_tile.sdc constraints/jet_tile_drive.sdc
# the early derates that a parent gives each level's view
handoff_view_sdc = constraints/view_derates.sdc
handoff_top_scripts = flow/handoff/common.tcl flow/top/settings.tcl flow/top/common.tcl flow/common/constraints.tcl \
	constraints/jet_array.sdc $(handoff_view_sdc)

# session NAME SCRIPT [VARIABLES]: one OpenROAD session, its log and run time in $(HANDOFF_DIR)/logs
handoff_session = mkdir -p $(HANDOFF_DIR)/logs && \
	$(handoff_env) $(3) /usr/bin/time -f "$(1) %e s" -o $(HANDOFF_DIR)/logs/$(1).time \
	timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(2) \
	> $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

# record FILE VIEW SOURCE: what a view is, the run it came from and the
# checkout that built it, for the manifest
handoff_record = mkdir -p $(HANDOFF_DIR)/records && \
	printf '%s\t%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" "$$(git rev-parse HEAD)" \
	"$$(test -z "$$(git status --porcelain)" && echo clean || echo dirty)" > $(HANDOFF_DIR)/records/$(notdir $(1))

# copy FROM VIEW RUN: a view as the level's own flow wrote it
handoff_copy = mkdir -p $(@D) && cp $(1) $@ && $(call handoff_record,$@,$(2),$(3) $(1))

# tile
$(handoff_tile)/jet_tile.gds: $(HANDOFF_TILE_GDS)
	$(call handoff_copy,$<,GDS,make tile-final:)

$(handoff_tile)/jet_tile.lef: $(HANDOFF_TILE_VIEWS)/jet_tile.lef
	$(call handoff_copy,$<,LEF abstract,make tile-views:)

$(handoff_tile)/jet_tile_%.lib: $(HANDOFF_TILE_VIEWS)/jet_tile_%.lib
	$(call handoff_copy,$<,Liberty $(call handoff_upper,$*),make tile-views:)

$(handoff_tile)/jet_tile.v: $(HANDOFF_TILE_VIEWS)/jet_tile.v
	$(call handoff_copy,$<,netlist without physical cells,make tile-final:)

$(handoff_tile)/jet_tile_physical.v: $(HANDOFF_TILE_DIR)/6_final.odb flow/handoff/netlist.tcl
	$(call handoff_session,jet_tile_physical,flow/handoff/netlist.tcl,NETLIST_DB=$< NETLIST_OUT=$@)
	$(call handoff_record,$@,netlist with physical cells and supplies,make handoff: flow/handoff/netlist.tcl on $<)

# The kit has one set of extraction rules, so each corner gets the same
# extraction.
$(handoff_tile)/jet_tile_%.spef: $(HANDOFF_TILE_VIEWS)/jet_tile.spef
	$(call handoff_copy,$<,SPEF $(call handoff_upper,$*),make tile-final:)

$(handoff_tile)/jet_tile_%.sdc: $(HANDOFF_TILE_DIR)/6_final.odb $(HANDOFF_TILE_DIR)/6_final.spef flow/handoff/mode_sdc.tcl \
		$(handoff_tile_scripts)
	$(call handoff_session,jet_tile_$*_sdc,flow/handoff/mode_sdc.tcl,SDC_LEVEL=jet_tile SIGNOFF_MODE=$* SDC_OUT=$@)
	$(call handoff_record,$@,SDC $*,make handoff: flow/handoff/mode_sdc.tcl on $<)

# top
$(handoff_top)/jet_array.gds: $(HANDOFF_TOP_GDS)
	$(call handoff_copy,$<,GDS,make array-final:)

$(handoff_top)/jet_array_%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
		$(HANDOFF_TILE_VIEWS)/jet_tile_%.lib flow/handoff/top_views.tcl $(handoff_top_scripts)
	$(call handoff_session,jet_array_$*,flow/handoff/top_views.tcl,VIEW_CORNER=$(call handoff_upper,$*) VIEW_OUT=$(@D) \
		VIEW_SDC=$(handoff_view_sdc))
	$(call handoff_record,$@,Liberty $(call handoff_upper,$*),make handoff: flow/handoff/top_views.tcl on $<)

$(handoff_top)/jet_array.lef: $(handoff_top)/jet_array_ss.lib
	test -f $@
	$(call handoff_record,$@,LEF abstract,make handoff: flow/handoff/top_views.tcl on $(HANDOFF_TOP_DIR)/6_final.odb)

$(handoff_top)/jet_array.v: $(HANDOFF_TOP_DIR)/6_final.v
	$(call handoff_copy,$<,netlist without physical cells,make array-final:)

$(handoff_top)/jet_array_physical.v: $(HANDOFF_TOP_DIR)/6_final.odb flow/handoff/netlist.tcl
	$(call handoff_session,jet_array_physical,flow/handoff/netlist.tcl,NETLIST_DB=$< NETLIST_OUT=$@)
	$(call handoff_record,$@,netlist with physical cells and supplies,make handoff: flow/handoff/netlist.tcl on $<)

$(handoff_top)/jet_array_%.spef: $(HANDOFF_TOP_DIR)/6_final.spef
	$(call handoff_copy,$<,SPEF $(call handoff_upper,$*),make array-final:)

$(handoff_top)/jet_array_%.sdc: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
		$(HANDOFF_TILE_VIEWS)/jet_tile_ss.lib flow/handoff/mode_sdc.tcl $(handoff_top_scripts)
	$(call handoff_session,jet_array_$*_sdc,flow/handoff/mode_sdc.tcl,SDC_LEVEL=jet_array SIGNOFF_MODE=$* SDC_OUT=$@)
	$(call handoff_record,$@,SDC $*,make handoff: flow/handoff/mode_sdc.tcl on $<)

# Each level's views go out with the derates that its parent must give the
# Liberty views.
$(handoff_tile)/jet_tile_view_derates.sdc $(handoff_top)/jet_array_view_derates.sdc: $(handoff_view_sdc)
	$(call handoff_copy,$<,early derates of the Liberty views in a parent,checkout:)

# views of each level
handoff_views_of = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v \
	$(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc) \
	_view_derates.sdc)
HANDOFF_VIEWS = $(call handoff_views_of,jet_tile) $(call handoff_views_of,jet_array)

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_VIEWS) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_VIEWS) > $@.part
	mv $@.part $@

.PHONY: handoff handoff-compare handoff-readback handoff-write handoff-write-compare handoff-compare-case handoff-views-case
handoff-write: $(HANDOFF_DIR)/manifest.csv
handoff: handoff-write
	cut -d, -f1,3,6 $(HANDOFF_DIR)/manifest.csv
handoff-compare: handoff-write-compare
handoff-readback: handoff-write-readback

# pin tables of the integration notes, on one thread
.PHONY: integration-pins
integration-pins: $(HANDOFF_DIR)/pin_tables.rst

$(HANDOFF_DIR)/pin_tables.rst: HANDOFF_THREADS = 1
$(HANDOFF_DIR)/pin_tables.rst: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TILE_DIR)/6_final.odb flow/handoff/pin_table.tcl
	$(call handoff_session,pin_tables,flow/handoff/pin_table.tcl,PIN_TOP_DB=$(HANDOFF_TOP_DIR)/6_final.odb \
		PIN_TILE_DB=$(HANDOFF_TILE_DIR)/6_final.odb PIN_OUT=$@.part)
	mv $@.part $@

# compare LEVEL VIEW NETLIST SPEF SDC MACROS REPORT: one sta session at the
# corner in the shell's loop, with its log and run time beside the report
define handoff_compare
rm -f $(7).txt; \
COMPARE_LEVEL=$(1) COMPARE_CORNER=$$corner SIGNOFF_MODE=func COMPARE_VIEW=$(2) COMPARE_NETLIST=$(3) \
	COMPARE_SPEF=$(4) COMPARE_SDC="$(5)" COMPARE_VIEW_SDC=$(HANDOFF_DIR)/$(1)/$(1)_view_derates.sdc COMPARE_MACROS="$(6)" \
	COMPARE_REPORT=$(7).txt \
	/usr/bin/time -f "compare views $(1) $$corner %e s" -o $(7).time \
	timeout $(HANDOFF_TIMEOUT) $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/compare_views.tcl \
	> $(7).log 2>&1 || status=1; \
{ cat $(7).txt && grep "^compare views [^:]*: [0-9P]" $(7).log; } || tail -n 5 $(7).log; cat $(7).time
endef

handoff_compare_dir = $(HANDOFF_DIR)/compare
handoff_tile_sdc = constraints/jet_tile.sdc constraints/jet_tile_drive.sdc


# Every session runs, and the target fails if one of them does.
handoff-write-compare: $(HANDOFF_VIEWS) flow/handoff/compare_views.tcl $(handoff_tile_sdc) constraints/jet_array.sdc
	mkdir -p $(handoff_compare_dir)
	status=0; \
	for corner in $(handoff_corners); do \
	$(call handoff_compare,jet_tile,$(handoff_tile)/jet_tile_$$corner.lib,$(handoff_tile)/jet_tile.v,$(handoff_tile)/jet_tile_$$corner.spef,$(handoff_tile_sdc),,$(handoff_compare_dir)/jet_tile_$$corner); \
	$(call handoff_compare,jet_array,$(handoff_top)/jet_array_$$corner.lib,$(handoff_top)/jet_array.v,$(handoff_top)/jet_array_$$corner.spef,constraints/jet_array.sdc,$(handoff_tile)/jet_tile_$$corner.lib,$(handoff_compare_dir)/jet_array_$$corner); \
	done; \
	exit $$status

# read-back of the SDC files: each level's netlist, SPEF and mode SDC in sta
# at SS and FF, one session each; a report, whose figures are set beside the
# sign-off's by hand. The target fails if a session does.
handoff_readback_dir = $(HANDOFF_DIR)/readback
.PHONY: handoff-write-readback
handoff-write-readback: $(HANDOFF_VIEWS) flow/handoff/readback.tcl
	mkdir -p $(handoff_readback_dir)
	status=0; \
	for level in jet_tile jet_array; do for mode in $(handoff_modes); do for corner in ss ff; do \
		log=$(handoff_readback_dir)/$${level}_$${mode}_$$corner.log; \
		READBACK_DIR=$(HANDOFF_DIR) READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner \
		timeout $(HANDOFF_TIMEOUT) $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback.tcl > $$log 2>&1 || status=1; \
		grep "^sdc read-back" $$log || { status=1; echo "sdc read-back $$level $$mode $$corner: no result, see $$log"; }; \
	done; done; done; \
	exit $$status

# The case halves the setup of one halo input in a copy of the tile's slow
# view, and the comparison must fail on that pin.
handoff_case_dir = $(handoff_compare_dir)/case
handoff-compare-case: $(handoff_tile)/jet_tile_ss.lib $(handoff_tile)/jet_tile.v $(handoff_tile)/jet_tile_ss.spef \
		$(handoff_tile)/jet_tile_view_derates.sdc flow/handoff/compare_views.tcl tests/cases/compare_scaled_arc.tcl $(handoff_tile_sdc)
	rm -rf $(handoff_case_dir)
	mkdir -p $(handoff_case_dir)
	CASE_SOURCE=$(handoff_tile)/jet_tile_ss.lib CASE_LIB=$(handoff_case_dir)/jet_tile_ss.lib CASE_PIN='halo_south_in[5]' \
		CASE_SCALE=0.5 tclsh tests/cases/compare_scaled_arc.tcl
	corner=ss; status=0; \
	$(call handoff_compare,jet_tile,$(handoff_case_dir)/jet_tile_ss.lib,$(handoff_tile)/jet_tile.v,$(handoff_tile)/jet_tile_ss.spef,$(handoff_tile_sdc),,$(handoff_case_dir)/jet_tile_ss); \
	test $$status -ne 0 && \
	grep -E "FAIL halo south: input setup halo_south_in\[5\], the view is kinder than the layout by [0-9]{2,}\.[0-9] ps" \
		$(handoff_case_dir)/jet_tile_ss.log

# The case gives the top's view a parent's early derate of 0.95, above the
# earliest arrival at some output, and the writer must stop on it.
handoff_views_case_dir = $(HANDOFF_DIR)/views_case
handoff-views-case: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_TILE_VIEWS)/jet_tile_ss.lib \
		flow/handoff/top_views.tcl $(handoff_top_scripts)
	rm -rf $(handoff_views_case_dir)
	mkdir -p $(handoff_views_case_dir)
	sed 's/jet_array [0-9.]*}/jet_array 0.95}/' $(handoff_view_sdc) > $(handoff_views_case_dir)/view_derates.sdc
	grep -q "jet_array 0.95}" $(handoff_views_case_dir)/view_derates.sdc
	! $(handoff_env) VIEW_CORNER=SS VIEW_OUT=$(handoff_views_case_dir) VIEW_SDC=$(handoff_views_case_dir)/view_derates.sdc \
		timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/top_views.tcl \
		> $(handoff_views_case_dir)/views.log 2>&1
	grep -E "views: hold from .+ needs an early derate of at most 0\.[0-9]{3}, and the parent gives 0\.95$$" \
		$(handoff_views_case_dir)/views.log
