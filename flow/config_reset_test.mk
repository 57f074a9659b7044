CONFIG_RESET_RTL ?= rtl
config_reset_dir = build/config_reset
config_reset_case_dir = build/config_reset/case
config_reset_threads = 2
config_reset_lanes = 5 3
config_reset_phases = 0 2.3 5.1 7.7
config_reset_patch = tests/cases/config_reset_without_mend.patch
config_reset_sources = tests/config_reset/config_reset_tb.sv tests/scan/icg_model.v tb/models/fakeram_256x64.v
config_reset_rtl = $(call design_files,jet_array)
config_reset_failure = rank 0 is et 40 em 0 eta 6 phi 29 x[0-9]+, expected empty$$

# config_reset_build RTL LANES WORKDIR
# the lane count is a package constant, so each build reads a copy of the package with it set
config_reset_build = rm -rf $(3) && mkdir -p $(3) && \
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $(2);/" $(1)/jet_pkg.sv > $(3)/jet_pkg.sv && \
  if [ "$$(grep -c "localparam int LANES = $(2);" $(3)/jet_pkg.sv)" != 1 ]; then \
    echo "config-reset-test: no LANES constant to set in $(1)/jet_pkg.sv"; exit 1; \
  fi && \
  verilator --binary --timing -j $(config_reset_threads) --timescale 1ns/1ps --top-module config_reset_tb -Wno-fatal \
    --Mdir $(3)/obj -o config_reset $(3)/jet_pkg.sv \
    $(filter-out $(1)/jet_pkg.sv,$(patsubst rtl/%,$(1)/%,$(config_reset_rtl))) $(config_reset_sources) > $(3)/build.log 2>&1 || \
  { tail -n 20 $(3)/build.log; echo "config-reset-test: the bench did not build on $(1) at LANES $(2)"; exit 1; }

# config_reset_run WORKDIR PHASE: the run's exit status is left in status and its log in log
config_reset_run = log=$(1)/phase_$(2).log; timeout 60 $(1)/obj/config_reset +reg_phase_ns=$(2) > $$log 2>&1; status=$$?; \
  grep -m 5 '^ERROR' $$log; grep -E '^(round|checked|CONFIG RESET)' $$log

.PHONY: config-reset-test config-reset-test-case

config-reset-test: $(config_reset_sources) designs/jet_array.json
	failed=0; \
	for lanes in $(config_reset_lanes); do \
		work=$(config_reset_dir)/run/lanes$$lanes; \
		$(call config_reset_build,$(CONFIG_RESET_RTL),$$lanes,$$work); \
		for phase in $(config_reset_phases); do \
			$(call config_reset_run,$$work,$$phase); \
			if [ $$status -ne 0 ] || ! grep -q '^CONFIG RESET PASS: [0-9]* crossings checked$$' $$log || grep -q '^ERROR' $$log; then \
				echo "config-reset-test: FAIL at LANES $$lanes, reg_clk $$phase ns after clk (exit $$status)"; failed=1; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "config-reset-test: FAIL on $(CONFIG_RESET_RTL)"; exit 1; fi
	@echo "config-reset-test: PASS on $(CONFIG_RESET_RTL) at LANES $(config_reset_lanes), reg_clk $(config_reset_phases) ns after clk"

# The patch takes the register reset out of the configuration transfer again (the reverse of the mend, as git
# diff -R gives it), so that the transfer keeps the word it staged before the reset. The bench must then see
# the probe window in a crossing that must be empty, at every phase.
config-reset-test-case: $(config_reset_sources) designs/jet_array.json $(config_reset_patch)
	rm -rf $(config_reset_case_dir)
	mkdir -p $(config_reset_case_dir)/rtl
	cp $(config_reset_rtl) $(config_reset_case_dir)/rtl/
	patch -s -p1 -d $(config_reset_case_dir) < $(config_reset_patch)
	$(call config_reset_build,$(config_reset_case_dir)/rtl,5,$(config_reset_case_dir)/run)
	missed=0; \
	for phase in $(config_reset_phases); do \
		$(call config_reset_run,$(config_reset_case_dir)/run,$$phase); \
		if [ $$status -eq 0 ] || grep -q '^CONFIG RESET PASS' $$log || ! grep -q '^CONFIG RESET FAIL: [0-9]* errors' $$log || \
			! grep -qE '^ERROR [0-9.]+ ns: crossing [0-9]+ from cycle [0-9]+ \(round [0-9]+, .*\): $(config_reset_failure)' $$log || \
			grep -q '^ERROR [0-9.]* ns: bench:' $$log; then \
			echo "config-reset-test-case: no expected failure at reg_clk $$phase ns after clk (exit $$status)"; missed=1; \
		fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "config-reset-test-case: the bench did not fail on the transfer without the mend as it should"; exit 1; fi
	@echo "config-reset-test-case: PASS, the bench fails on the transfer without the mend at every phase"
