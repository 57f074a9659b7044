ECO_SRC_DIR = build/eco/src
ECO_SYNTH_DIR = build/eco/synth
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch

# patched copy of the frozen sources
eco_frozen_files := $(sort $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*'))
eco_patch_options = -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC_DIR)/.applied

# The copy is made beside the old one and renamed at the end, so a patch that
# fails leaves neither a half-patched tree nor a stamp. GNU patch takes an
# empty file without a word, so an empty patch is refused first.
$(ECO_SRC_DIR)/.applied: $(ECO_PATCHES) $(eco_frozen_files)
	rm -rf $(ECO_SRC_DIR).new
	mkdir -p $(ECO_SRC_DIR).new
	cp --parents $(eco_frozen_files) $(ECO_SRC_DIR).new/
	for patch_file in $(abspath $(ECO_PATCHES)); do \
	  test -s $$patch_file || { echo "$$patch_file is empty"; rm -rf $(ECO_SRC_DIR).new; exit 1; }; \
	  patch -d $(ECO_SRC_DIR).new $(eco_patch_options) -i $$patch_file || { rm -rf $(ECO_SRC_DIR).new; exit 1; }; \
	done
	touch $(ECO_SRC_DIR).new/.applied
	rm -rf $(ECO_SRC_DIR)
	mv $(ECO_SRC_DIR).new $(ECO_SRC_DIR)

# synthesis of the patched top
eco-synth: $(ECO_SYNTH_DIR)/1_synth.v

$(ECO_SYNTH_DIR)/1_synth.v $(ECO_SYNTH_DIR)/1_synth.sdc &: $(ECO_SRC_DIR)/.applied eco/synth.mk \
  flow/synth/common.mk flow/synth/jet_array.mk flow/synth/cell_report.tcl constraints/jet_array.sdc designs/jet_array.json
	rm -rf $(ECO_SYNTH_DIR)/orfs
	mkdir -p $(ECO_SYNTH_DIR)
	$(orfs) DESIGN_CONFIG=$(CURDIR)/eco/synth.mk ECO_SRC_DIR=$(abspath $(ECO_SRC_DIR)) WORK_HOME=$(CURDIR)/$(ECO_SYNTH_DIR)/orfs \
	  $(CURDIR)/$(ECO_SYNTH_DIR)/orfs/results/asap7/jet_array/base/1_2_yosys.v
	cp $(ECO_SYNTH_DIR)/orfs/results/asap7/jet_array/base/1_2_yosys.v $(ECO_SYNTH_DIR)/1_synth.v
	cp constraints/jet_array.sdc $(ECO_SYNTH_DIR)/1_synth.sdc
	cp $(ECO_SYNTH_DIR)/orfs/reports/asap7/jet_array/base/synth_stat.txt $(ECO_SYNTH_DIR)/synth_stat.txt
	tclsh flow/synth/cell_report.tcl $(ECO_SYNTH_DIR)/1_synth.v jet_array | tee $(ECO_SYNTH_DIR)/cells.txt
