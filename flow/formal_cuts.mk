formal_cuts_dir = build/formal/cuts
formal_cuts_case_dir = build/formal/cuts_case
formal_cuts_sby = tests/formal/cuts_adjacent.sby
formal_cuts_sources = $(formal_cuts_sby) tests/formal/cuts_adjacent.sv rtl/jet_pkg.sv rtl/tile_cuts.sv
formal_cuts_lanes = 4 3
formal_cuts_patch = tests/cases/cuts_tie_at_least.patch

# formal_cuts TASK WORKDIR: status is sby's exit code, its verdict lines are printed
formal_cuts = sby -f -j 1 -d $(2) $(formal_cuts_sby) $(1) > $(2).log 2>&1; status=$$?; \
  grep -E 'summary: (engine_0|successful|counterexample|  failed|Elapsed clock)|DONE' $(2).log || tail -n 20 $(2).log

# formal_cuts_verdict WORKDIR: first word of the status that sby wrote
formal_cuts_verdict = $$(cut -d ' ' -f 1 $(1)/status 2>/dev/null)

.PHONY: formal-cuts formal-cuts-case

# committed lane count, then the other accepted ones
# the lane count is a package constant, so each other count reads an edited copy of the package
formal-cuts: $(formal_cuts_sources)
	mkdir -p $(formal_cuts_dir)
	$(call formal_cuts,lanes5,$(formal_cuts_dir)/lanes5); \
	if [ $$status -ne 0 ] || [ "$(call formal_cuts_verdict,$(formal_cuts_dir)/lanes5)" != PASS ]; then \
		echo "formal-cuts: LANES 5 not proven (sby exit $$status)"; exit 1; \
	fi
	for lanes in $(formal_cuts_lanes); do \
		package=$(formal_cuts_dir)/package_lanes$$lanes; \
		mkdir -p $$package; \
		sed 's/localparam int LANES = [0-9]*;/localparam int LANES = '$$lanes';/' rtl/jet_pkg.sv > $$package/jet_pkg.sv; \
		if [ "$$(grep -c "localparam int LANES = $$lanes;" $$package/jet_pkg.sv)" != 1 ]; then \
			echo "formal-cuts: no LANES constant to set in rtl/jet_pkg.sv"; exit 1; \
		fi; \
		$(call formal_cuts,lanes$$lanes,$(formal_cuts_dir)/lanes$$lanes); \
		if [ $$status -ne 0 ] || [ "$(call formal_cuts_verdict,$(formal_cuts_dir)/lanes$$lanes)" != PASS ]; then \
			echo "formal-cuts: LANES $$lanes not proven (sby exit $$status)"; exit 1; \
		fi; \
	done
	@echo "formal-cuts: PASS, no two adjacent lanes of window_pass after the first clock at LANES 5, 4 and 3"

# a tie rule of at least on both sides must give a counterexample
formal-cuts-case: $(formal_cuts_sources) $(formal_cuts_patch)
	rm -rf $(formal_cuts_case_dir)
	mkdir -p $(formal_cuts_case_dir)/rtl
	cp rtl/tile_cuts.sv $(formal_cuts_case_dir)/rtl/
	patch -s -p1 -d $(formal_cuts_case_dir) < $(formal_cuts_patch)
	$(call formal_cuts,tie_case,$(formal_cuts_case_dir)/tie_case); \
	if [ $$status -ne 2 ] || [ "$(call formal_cuts_verdict,$(formal_cuts_case_dir)/tie_case)" != FAIL ] || \
		! grep -q 'Assert failed in cuts_adjacent: pair\[[0-9]*\]\.no_adjacent_pass' $(formal_cuts_case_dir)/tie_case.log; then \
		echo "formal-cuts-case: the tie case was not refuted (sby exit $$status)"; exit 1; \
	fi
	@echo "formal-cuts-case: PASS, the tie case fails the proof with a counterexample"
